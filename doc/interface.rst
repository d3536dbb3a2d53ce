Photon frame compressor channel: interface
==========================================

This page gives what is seen at the ports and registers of ``photon_compressor``.
The function behind them is in the specification (``doc/specification.rst``).

Ports
-----

Budgets count from the mean clock arrival at the block's registers. The external
driver is ``sky130_fd_sc_hd__buf_2`` and the load is 30 fF. Every port is
registered next to its pin. Pins are on met3. West-edge pins are listed north to
south, then east-edge pins north to south. Buses run in ascending bit order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
   * - ``ctl_req``
     - in
     - 1
     - ``ctl_clk``
     - west
     - 20 ns
   * - ``ctl_write``
     - in
     - 1
     - ``ctl_clk``
     - west
     - 20 ns
   * - ``ctl_addr``
     - in
     - 8
     - ``ctl_clk``
     - west
     - 20 ns
   * - ``ctl_wdata``
     - in
     - 32
     - ``ctl_clk``
     - west
     - 20 ns
   * - ``ctl_ack``
     - out
     - 1
     - ``ctl_clk``
     - west
     - 20 ns
   * - ``ctl_rdata``
     - out
     - 32
     - ``ctl_clk``
     - west
     - 20 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 20 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - 20 ns
   * - ``scan_in``
     - in
     - 8
     - ``clk`` (bit 7: ``ctl_clk``)
     - west
     - 20 ns
   * - ``scan_out``
     - out
     - 8
     - ``clk`` (bit 7: ``ctl_clk``)
     - west
     - 20 ns
   * - ``ctl_clk``
     - in
     - 1
     -
     - west
     -
   * - ``ctl_rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
   * - ``clk``
     - in
     - 1
     -
     - west, middle
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west, middle
     -
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - west
     - 5.3 ns
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - west
     - 6.0 ns
   * - ``pix_data``
     - in
     - 16
     - ``clk``
     - west
     - 5.3 ns
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - west
     - 5.3 ns
   * - ``pix_eor``
     - in
     - 1
     - ``clk``
     - west
     - 5.3 ns
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 6.0 ns
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - 5.3 ns
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - 6.0 ns
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - east
     - 6.0 ns

In the scan modes every port has a budget of 20 ns. ``scan_in`` and ``scan_out``
are unconnected in the RTL (``scan_out`` is low) and are joined to the chains
in the layout. Each chain reaches its ``scan_out`` through an AND gate with
``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low, in functional
operation and in capture mode alike.

Pixel input stream
------------------

A pixel transfers on a rising edge of ``clk`` where ``pix_valid`` and
``pix_ready`` are both high. The source holds ``pix_data``, ``pix_sof`` and
``pix_eor`` while ``pix_valid`` is high and ``pix_ready`` is low. ``pix_ready``
may fall at any cycle, with no relation to ``pix_valid``. Gaps in ``pix_valid``
are allowed anywhere, and the output is the same for any pattern of gaps on
either stream.

``pix_ready`` is low while ``rst_n`` is asserted and until the reset synchroniser
releases the core, after a core reset until the registers have crossed again,
while the ingest pads a row or stripe, while the stripe buffer has no free slot,
and between frames while ``CTRL.ENABLE`` is 0.

Output stream
-------------

A word transfers on a rising edge of ``clk`` where ``out_valid`` and ``out_ready``
are both high. While ``out_valid`` is high and ``out_ready`` is low, the block
holds ``out_data`` and ``out_last``. ``out_valid`` never falls before a transfer,
except by a core reset. ``out_last`` is high on the last word of each stripe
packet. Back-pressure of any length loses no data: the block stops accepting
pixels once its buffers are full.

A stripe packet is nine header words followed by the segments of planes 0 to 7
in order. A segment of ``n`` bytes takes ``ceil(n / 4)`` words. Byte ``j`` of a
segment is in word ``j / 4``, bits ``8 (j mod 4) + 7`` down to ``8 (j mod 4)``.
Bytes past the segment's length in its last word are zero.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Stripe index within the frame, 0 to 63
   * - 6
     - First stripe of a frame (stripe index 0)
   * - 7
     - Padded: the stripe was completed with zero counts (short row or short frame)
   * - 15:8
     - Zero
   * - 31:16
     - Frame number: start-of-frame pixels accepted since the core reset, minus 1,
       modulo 65536

.. list-table:: Header words 1 to 8, plane 0 to 7
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Codeword length ``L`` in bytes, 0 to 256
   * - 11:9
     - Zero
   * - 23:12
     - First raw sample ``r``, 0 to 2048
   * - 30:24
     - Zero
   * - 31
     - Empty: no count of the stripe has this plane's bit set

The segment holds ``L`` codeword bytes, then the bits of samples ``r`` to 2047
in decision order, MSB first in each byte. Its length is
``L + ceil((2048 - r) / 8)`` bytes. An empty plane has ``L = 0``, ``r = 2048``
and no words.

The format is the same in both releases, so a decoder of release 1.0 reads the
stream of release 1.1. Only the values that ``r`` can take differ, because the
lane decides whether to keep a plane's codeword at a different sample.

.. list-table::
   :header-rows: 1

   * - Release
     - Values of ``r``
     - ``L`` when ``r = 0``
   * - 1.0
     - 0, 257 to 2048
     - 0
   * - 1.1
     - 0, 513 to 2048
     - 0

``r = 0`` means the whole plane is sent raw in 256 bytes. ``r = 2048`` with
``L > 0`` means the whole plane is coded. The ``ID`` register reads the same in
both releases.

A decoder finds each frame from the stream alone: a packet with the first-stripe
flag starts a frame, the stripe index gives its place, and the north row of the
first stripe is zero. A frame that was cut short by a start of frame or a core
reset leaves stripes missing, which the stripe index and frame number show.

Register port
-------------

The register port runs on ``ctl_clk``. An access is a four-phase handshake. The
host raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` valid,
and holds them until ``ctl_ack`` is high. The block performs the access once and
raises ``ctl_ack``, with ``ctl_rdata`` valid for a read, within three ``ctl_clk``
cycles of ``ctl_req`` rising at the pin. The host then lowers ``ctl_req``, and
the block lowers ``ctl_ack`` within three cycles. A new access starts once
``ctl_ack`` is low. ``ctl_rdata`` is zero after a write, and holds its value
until the next access, however long the host holds ``ctl_req``. An access to an address
with no register acknowledges normally, reads zero and writes nothing. The low
two address bits are part of the address, so only the listed addresses decode.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x5043_0100`` in releases 1.0 to 1.3, ``0x5043_0101`` in release
       1.3.1, ``0x5043_0200`` in releases 1.4 and 1.5
     - block identifier and version; bits 15:8 are the major version, 02 for
       the 90 MHz speed grade; bits 7:0 are the minor revision, which a metal
       revision of the eight-lane releases sets
   * - 0x04
     - ``CTRL``
     - RW
     - ``0x0000_0001``
     - bit 0 ``ENABLE``: accept start-of-frame pixels. Other bits read zero.
   * - 0x08
     - ``ROUND``
     - RW
     - ``0x0080_0222``
     - bits 15:0 reciprocal ``R``, bits 31:16 offset ``O`` (signed)
   * - 0x0C
     - ``STATUS``
     - RO, W1C
     - ``0x0000_0000``
     - bit 0 ``ROW_ERROR``, bit 1 ``FRAME_ERROR``, bit 2 ``DROP`` (sticky, W1C);
       bit 8 ``CONFIG_PENDING`` (RO)
   * - 0x10
     - ``BYTES``
     - RO
     - 0
     - bytes of stripe packets sent, header included, modulo 2^32
   * - 0x14
     - ``COUNTS``
     - RO
     - 0
     - bits 15:0 stripe packets sent, each counted at its last word; bits 31:16
       frames started (a held start of frame counts when its frame starts)
   * - 0x18
     - ``ERRORS``
     - RO
     - 0
     - bits 7:0 ``ROW_ERRORS``, bits 15:8 ``FRAME_ERRORS``, bits 31:16 ``DROPPED``;
       from release 1.3.1 each field saturates at all ones

Counters live in the core domain, are cleared only by ``rst_n``, wrap at their
width, and are copied to the register port at least every 64 core cycles. From
release 1.3.1 the three fields of ``ERRORS`` stop at all ones (``0xFF``,
``0xFF`` and ``0xFFFF``) instead of wrapping, so a storm of errors never reads
as a few, while ``BYTES`` and ``COUNTS`` still wrap. A field held at all ones no
longer changes from copy to copy, so it sets no new ``STATUS`` bit once software
has cleared its bit. After
``ctl_rst_n`` the counter registers read zero until the first copy arrives. The
first copy after ``ctl_rst_n`` holds the counters as they were between 64 core
cycles before the reset was asserted and four core cycles after it. The next
one, within 16 ``ctl_clk`` cycles of the reset's end, is at most 64 core cycles
old, and sets the ``STATUS`` bits of the fields that
changed during the reset. After
``rst_n`` the counter registers keep the last copy until the next one, which
holds the cleared counters. ``BYTES`` counts four bytes for each word sent.

``STATUS`` bits 0 to 2 are set in the register-port domain when a new copy of
``ERRORS`` differs from the previous copy in the matching field, so a core reset
that clears a non-zero field also sets its bit. The first copy after
``ctl_rst_n`` sets nothing. ``CONFIG_PENDING`` is 1 from a write of ``CTRL`` or
``ROUND`` until the core has captured a crossing word loaded after that write,
which takes at most 64 core cycles, and is cleared by ``ctl_rst_n``.

A start of frame that arrives inside a frame while ``ENABLE`` is 0 is held with at
most four pixels behind it, which wait with it. The pixel input queue holds four
pixels, so ``pix_ready`` falls at most two cycles after the ingest stops taking
them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of 1 to a ``STATUS`` bit in the same cycle as a new copy sets it
     - The set wins: the bit reads 1 afterwards.
   * - A ``ROUND`` write while an earlier value is crossing
     - The value in flight is taken by the core first, then the new one. Each frame
       uses exactly one of the two, the one held at its start of frame. The last
       value written is applied within 64 core cycles.
   * - Two ``ROUND`` writes within one crossing
     - The first may never reach the core. The core ends with the last value.
   * - A ``ROUND`` write while a frame is in progress
     - The frame keeps its setting. The next frame uses the new one.
   * - Any register access while ``rst_n`` is asserted
     - Acknowledged normally. Writes are kept and reach the core after its reset.
       Counter registers return the last copy taken before the reset until the
       next copy after it.
   * - A register access while ``ctl_rst_n`` is asserted
     - Not acknowledged. A request that is high when the reset ends is taken as a
       new request once the reset synchroniser releases the port, two
       ``ctl_clk`` cycles after ``ctl_rst_n`` rises, and is acknowledged within
       three cycles of that. It is performed once.
   * - ``ctl_rst_n`` while a configuration word crosses
     - The core captures either the whole old word or nothing. After the reset the
       reset values cross and apply at the next start of frame.
   * - ``rst_n`` while a counter copy crosses
     - The register port captures either the whole previous copy or nothing.
   * - ``out_ready`` low for any time
     - The packer holds its word. Coding stops when both segment slots are full,
       ingest stops when both stripe slots are full, then ``pix_ready`` falls.
       Nothing is lost, and the output after the pause is unchanged.
   * - ``pix_valid`` low for any time
     - Coding of a stripe waits for its pixels. Stripes already complete are coded
       and sent.
   * - ``CTRL.ENABLE`` cleared during a frame
     - The frame completes. The next start of frame waits until it is set again.
       A start-of-frame pixel that arrives before the frame completes is taken,
       ends the frame early and is held until ``ENABLE`` is set. The new frame
       uses the ``ROUND`` value held when ``ENABLE`` is set.
