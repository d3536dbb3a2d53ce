Photon frame compressor channel: specification
==============================================

The photon frame compressor channel (``photon_compressor``) compresses the photon
counts of one detector tile of 256 rows by 512 columns. It takes one 16-bit
calibrated pixel per core cycle at 75 MHz, converts it to an 8-bit photon count,
and codes each bit plane of each four-row stripe with its own adaptive binary
arithmetic coder, the MQ coder of JPEG 2000. Coded stripes leave on a 32-bit
valid/ready stream to the link framer. The concentrator places four channels side
by side, so the block is long and narrow and has pins on its west and east edges
only.

The block is built in sky130hd with the approved cell list (see `Approved cell
list`_) and seven SRAM macros. It is implemented flat, as one level.

The ports, registers and stream formats are given in the interface
specification (``doc/interface.rst``). This document gives the function, the
pipeline, the derived sizes, the floorplan and the clocking.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8 (4 allowed)
     - Coder lanes. Lane ``l`` codes planes ``l``, ``l + LANES``, ... so a stripe
       takes ``8 / LANES`` passes. Values 5 to 7 are not supported.
   * - Tile
     - 256 rows, 512 columns
     - Fixed. A stripe is four rows, so a frame has 64 stripes.

Throughput is ``LANES / 8`` pixels per core cycle, sustained.

Data flow
---------

Pixels enter on the west edge, are rounded to counts, and are written row by row
into the stripe buffer. Once enough of a stripe is written, the context window
reads it back in stripe-column order and gives every lane, each cycle, one
decision of its plane: the bit to code and its 6-bit context label. Each lane codes
its plane of the stripe into a segment of at most 256 bytes in the segment
buffer. The packer then sends a header and the segments east. Stripes are
double-buffered at both memories, so ingest, coding and packing work on three
consecutive stripes at once.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pixel_ingest``
     - input port registers, frame and row checks, padding, row and column counters,
       four counts to one word, per-stripe plane occupancy flags
   * - ``photon_round``
     - count = clamp(floor(pixel x reciprocal + offset), 0, 255), three stages
   * - ``stripe_buffer``
     - four row macros in two slots, the north-row macro, write holding registers
   * - ``context_window``
     - block reads, west and north context, north-row copy, labels for all planes
   * - ``coder_lane``
     - context states, MQ coder, budget rule, raw fallback, word packer, output FIFO,
       clock gate
   * - ``mq_coder``
     - interval and code register update, byte output with bit stuffing, flush
   * - ``segment_buffer``
     - round-robin write arbiter for the lanes, two segment macros
   * - ``stripe_packer``
     - header and segments on the output stream
   * - ``control_regs``
     - register port on ``ctl_clk``, configuration and counter crossings
   * - wrappers
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``reset_sync``,
       ``sync_bit``, ``cdc_handshake``

Photon rounding
---------------

The rounding register (``ROUND``) holds an unsigned reciprocal ``R`` (bits 15:0,
photons per unit of pixel value, scaled by 2^16) and a signed offset ``O``
(bits 31:16, photons, scaled by 2^8). For a pixel value ``P``::

    t     = P * R + O * 256          (signed, 34 bits)
    count = clamp(floor(t / 65536), 0, 255)

``floor`` rounds toward minus infinity, so a negative ``t`` gives 0. The reset
value ``0x0080_0222`` is an offset of +0.5 photon and a reciprocal of 1/120.

Both fields cross from the register port in one transfer. The core takes the
value that it holds when it accepts a start-of-frame pixel and uses it for the
whole frame, so a frame never mixes two settings.

Ingest and frame checks
-----------------------

A frame starts with a pixel that has ``pix_sof`` set and has 256 rows of 512
pixels. ``pix_eor`` marks the last pixel of each row. The ingest keeps a row
counter (0 to 255) and a column counter (0 to 511) and acts on irregular input as
follows. Padding writes counts of zero at one count per cycle, with ``pix_ready``
low.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - ``pix_eor`` at a column below 511 (short row)
     - The rest of the row is padded. The next pixel starts the next row.
     - ``ROW_ERRORS``
   * - No ``pix_eor`` at column 511 (long row)
     - The row ends at column 511. Later pixels are dropped up to and including
       the next one with ``pix_eor``.
     - ``ROW_ERRORS`` once, ``DROPPED`` per pixel
   * - ``pix_sof`` inside a frame (short frame)
     - If at least one pixel of the current stripe has been written, the rest of the
       stripe is padded and the stripe is coded and sent. Missing stripes are not
       sent. The pixel with ``pix_sof`` then starts a new frame.
     - ``FRAME_ERRORS``
   * - A pixel without ``pix_sof`` between frames
     - Dropped.
     - ``DROPPED``
   * - A pixel with ``pix_sof`` and ``pix_eor``
     - Starts a frame, then is a short row.
     - ``ROW_ERRORS``

A ``pix_sof`` during a dropped run of a long row starts a new frame as above, and
counts in ``FRAME_ERRORS`` if the frame had not ended. A frame ends once row 255
ends, so a long last row ends the frame at column 511 and the pixels after it,
the one with ``pix_eor`` included, are dropped as pixels between frames. A stripe
that holds a padded pixel (short row or short frame) has its padded flag set. A
long row does not set it.

While ``CTRL.ENABLE`` is 0 and no frame is in progress, ``pix_ready`` is low, so
no new frame starts. A start-of-frame pixel that arrives inside a frame while
``CTRL.ENABLE`` is 0 is taken, because the port cannot see ``pix_sof`` before the
transfer. It ends the current frame as above and is then held, with
``pix_ready`` low, until ``CTRL.ENABLE`` is 1 again, when it starts the new
frame.

The ingest sets occupancy flag ``p`` of a stripe when any count of the stripe has
bit ``p`` set. A plane whose flag is clear is empty for that stripe.

Each stripe carries its metadata to the packer: the stripe index within its frame
(0 to 63), the frame number (16 bits, counting accepted start-of-frame pixels
from 0 after reset, modulo 65536), the padded flag and the occupancy flags.

Stripe buffer
-------------

Four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (``u_stripe_row0`` to
``u_stripe_row3``) hold rows 0 to 3 of a stripe. Word ``w`` of a row holds the
counts of columns ``4w`` to ``4w + 3``, column ``4w + k`` in bits ``8k + 7:8k``.
Address bit 7 selects the slot (two slots, used alternately), bits 6:0 the word.

The fifth macro (``u_stripe_north``) holds the bottom row of the previous stripe
of the same frame, at word addresses 0 to 127.

Only port 0 of each macro is used. A row macro sees at most one write per four
cycles from ingest and one read per 16 cycles from the context window. A read
wins a collision, and the write waits in a one-word holding register.

Slot rules:

* Ingest fills a slot, then the other. It may start writing a slot only once the
  context window has finished the last pass over the stripe that the slot held.
* The context window may read block ``w`` (word ``w`` of all four rows) of a stripe
  once word ``w`` of row 3 of that stripe is written, so coding starts before the
  stripe is complete. This keeps ingest and coding in step without a gap at stripe
  boundaries.

North row rule: the north macro is written only by the context window. In the
last pass over stripe ``n``, the window copies each row-3 word ``k`` that it reads
into north word ``k``, after it has read north word ``k + 1`` for stripe ``n``
itself. For the first stripe of a frame the north row reads as zero, whatever the
macro holds.

Read data is registered next to each macro. The macros' timing view is typical
only, with data after the falling edge, so every timing figure at a macro pin is
an estimate.

Context window and decision order
---------------------------------

A stripe is coded in stripe-column order: column ``x`` from 0 to 511, and within a
column row ``y`` from 0 to 3. The decision index of sample ``(y, x)`` is
``i = 4x + y``, from 0 to 2047. The window reads a block of 4 by 4 counts every 16
cycles and gives every lane one decision per cycle, with no gap between stripes
or passes.

For plane ``p`` and sample ``s``, ``bit(s) = (count(s) >> p) & 1`` and
``high(s) = (count(s) >> (p + 1)) != 0`` (always 0 for plane 7). The neighbours
of sample ``(y, x)`` are:

.. list-table::
   :header-rows: 1

   * - Name
     - Row 0
     - Rows 1 and 2
     - Row 3
   * - W
     - ``(0, x-1)``
     - ``(y, x-1)``
     - ``(3, x-1)``
   * - N
     - north ``x``
     - ``(y-1, x)``
     - ``(2, x)``
   * - NW
     - north ``x-1``
     - ``(y-1, x-1)``
     - ``(2, x-1)``
   * - X
     - north ``x+1`` (NE)
     - ``(y+1, x-1)`` (SW)
     - zero

"north ``c``" is column ``c`` of the north row. A neighbour outside the tile
(``x - 1 < 0``, ``x + 1 > 511``, or the north row of a frame's first stripe) reads
as a count of zero. The south-west sample of row 3 lies in the next stripe, which
is not yet coded, so X is zero there.

The context label is::

    label[0] = bit(W)
    label[1] = bit(N)
    label[2] = bit(NW)
    label[3] = bit(X)
    label[4] = high(s)
    label[5] = high(W) | high(N)

A decoder that holds the previous stripe's bottom row can form every label from
samples it has already decoded, because all planes above ``p`` of a sample and all
planes of its causal neighbours are decoded before plane ``p`` of the sample when
planes are decoded from 7 down to 0.

MQ coder
--------

Each lane is the MQ encoder of ITU-T T.800 | ISO/IEC 15444-1 (JPEG 2000 image
coding system: core coding system), Annex C, section C.2: the 47-state probability
table (Table C.2), ENCODE, CODEMPS and CODELPS with conditional exchange, RENORME,
BYTEOUT with bit stuffing after a 0xFF byte, and FLUSH with SETBITS. The encoder is
initialised (INITENC) at the start of every pass: ``A = 0x8000``, ``C = 0``,
``CT = 12``, and all 64 contexts at state 0 with MPS 0. The byte before the first
output byte is not part of the codeword. After FLUSH the codeword is the bytes
from the first output byte up to and including the last one, where a final 0xFF
is not included, as the standard's FLUSH gives. Raw bits, not a marker, follow the
codeword in a segment, so a decoder must read every byte at or past the codeword
length as 0xFF.

Pipeline. The interval update with renormalisation and the context-state
read-modify-write close in one cycle, because the next decision may use the same
context:

* The label of decision ``i + 1`` is known one cycle ahead. Its state is read from
  the flop array ahead of time and replaced by the state just written when the
  labels are equal.
* The table is extended for each state with the normalised Qe, its shift count,
  and the Qe of both successor states, so no table lookup follows the subtraction.
  The new interval is either Qe shifted by its stored count, or ``A - Qe`` shifted
  by 0 to 2 places, because ``A - Qe`` is at least 0x29FF.
* The code register, carry, byte output and bit stuffing run one or more stages
  later in a loop of their own. One decision can produce two bytes.
* On the first decision of a pass the pre-read state is forced to state 0, MPS 0,
  the bypass is blocked, and the clear of all 64 states wins over the last write
  of the previous pass.

The flush of stripe ``k`` runs in the back stages while the first decisions of
stripe ``k + 1`` enter the front.

Budget rule and raw fallback
----------------------------

A segment is the terminated codeword followed by the remaining samples as raw
bits, MSB first, from a byte boundary. No segment exceeds 256 bytes.

Let ``S(i)`` be the total renormalisation shift of decisions 0 to ``i - 1`` of the
pass (``S(0) = 0``; one decision shifts by 0 to 15). After decisions 0 to
``j - 1`` the terminated codeword has at most ``floor(S(j) / 7) + 2`` bytes,
because the first BYTEOUT needs 12 shifts, each later one at least 7, and FLUSH
adds two. The lane codes decision ``i`` only if::

    floor((S(i - 1) + 30) / 7) + 2 + ceil((2047 - i) / 8)  <=  256

for ``i >= 256``, at every decision until the test first fails. ``S`` counts the
shifts of RENORME only, not those of FLUSH. ``S(i - 1)`` is one cycle older than the decision, so the test
is a registered compare outside the interval loop, and 30 allows for two decisions
of at most 15 shifts. For ``i < 256`` the lane always codes.

* At ``i = 256``, if the test fails, the lane drops its codeword and sends the
  whole plane raw: codeword length 0, first raw sample 0.
* At ``i > 256``, if the test fails, the lane flushes the codeword after decision
  ``i - 1`` and sends samples ``i`` to 2047 raw.
* If every decision passes, the codeword is flushed after decision 2047 and no
  raw bits follow (first raw sample 2048).

The lane keeps the raw bits of samples 0 to 255 until the decision at 256. They
are stored in words 56 to 63 of the plane's own segment share, which a codeword
kept at 256 cannot reach (the test bounds it at 30 bytes after a flush), and codeword words
at 56 and above are not written before the decision. A plane sent whole is read
out with words 56 to 63 first. This storage is inside the block. The stream
carries the segment in byte order.

A plane kept at 256 can be cut at 257. The unused low bits of the last raw byte
are zero.

Segment length is ``L + ceil((2048 - r) / 8)`` bytes for codeword length ``L`` and
first raw sample ``r``. Bytes past the segment length in its last word are zero.
An empty plane codes nothing: ``L = 0``, ``r = 2048``, its empty flag set, and a
segment of length zero. Its lane is clock-gated for the pass unless it still
holds data of an earlier pass.

Segment buffer
--------------

Two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (``u_segment0``,
``u_segment1``) hold the segments of two stripes, used alternately. Plane ``p``
owns words ``64p`` to ``64p + 63``, at every value of ``LANES``. Lane words go
through a round-robin arbiter, one word per cycle. A lane holds up to eight words
in its output FIFO. When any lane FIFO is full, all lanes and the context window
stall together, so no data is lost.

A full stripe writes at most 512 words (plus eight raw-store words a plane) in
2048 cycles. Each lane is granted at least one word in eight cycles, and the
budget rule limits a segment to one word per 32 decisions on average, so a FIFO
fills only in a burst of more than eight words within a few dozen decisions at the
start of a noisy pass. The sustained workload does not stall on the FIFOs: its
throughput figure is exactly 1 pixel per cycle (see `Verification`_).

The context window starts a pass over stripe ``k`` only once the segment macro
for stripe ``k`` is free, that is, once the packer has sent stripe ``k - 2``.

Packer and output stream
------------------------

Once every plane of a stripe has reported its codeword length, first raw sample
and empty flag, and all its words are written, the packer sends the stripe packet:
nine header words, then the segments of planes 0 to 7 in order, each in
``ceil(length / 4)`` words. ``out_last`` marks the last word of each stripe packet.
The formats are in the interface specification. After the packet, the segment
macro is free.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchroniser (``reset_sync``). ``test_mode`` bypasses the
synchroniser. A reset must stay asserted for at least 160 ns (four ``ctl_clk``
cycles), so that a crossing word that the other domain is capturing stays
stable.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Register port and configuration
   * - ``rst_n`` alone
     - All core state is cleared. A frame in progress is lost, and so are the stripes
       in the buffers. A packet half sent stops with ``out_valid`` low and no
       ``out_last``. ``pix_ready`` and ``out_valid`` are low during reset. The frame
       number restarts at 0. The first packet after the reset is the first stripe of
       the next frame, with its first-stripe flag set.
     - The registers keep their values. The core receives them again within 64 core
       cycles of its reset release, before it can accept a start of frame. Counter
       registers read the core's cleared counters after the next refresh.
   * - ``ctl_rst_n`` alone
     - Unaffected, except that the configuration returns to its reset values, which
       the core applies at the next start of frame.
     - Registers return to their reset values. ``ctl_ack`` is low during reset.
       A request that is high when the reset ends is taken as a new request.

Crossings
---------

``clk`` and ``ctl_clk`` are asynchronous. Configuration (``ROUND`` and
``CTRL.ENABLE``, 33 bits) crosses from ``ctl_clk`` to ``clk``, and the counters
(96 bits) cross back, each through a four-phase request/acknowledge handshake
(``cdc_handshake``) that repeats continuously. The sender loads a holding
register, which has no reset, only while its request and the synchronised
acknowledge are both low. The receiver captures the holding register one cycle
after it sees the synchronised request rise. The request and acknowledge flops
are reset, the holding and capture registers are not, so a reset of either
domain cannot change a word while it is captured.

A configuration write reaches the core within 64 core cycles of ``ctl_ack``, or
within 64 core cycles of the end of a core reset. The counters seen at the
register port are at most 64 core cycles old.

Clocks, scan and modes
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift and capture
     - Domain
   * - ``clk``
     - ``clk``
     - 75 MHz (13.333 ns)
     - 25 MHz (40 ns)
     - everything except the register port
   * - ``ctl_clk``
     - ``ctl_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - register port and its registers

The sign-off modes are ``func``, ``shift`` and ``capture``. Every flop is a scan
flop in one of eight chains. Chains 0 to 6 hold the core flops, balanced to within
one flop, and chain 7 holds the ``ctl_clk`` flops, so no chain mixes clock
domains. No chain ends on the first stage of a synchroniser. In shift mode
``scan_en`` and ``test_mode`` are 1, in capture mode ``scan_en`` is 0 and
``test_mode`` is 1. ``test_mode`` bypasses both reset synchronisers and opens
every lane clock gate (the gate's test enable).

Each lane clock goes through one ``clock_gate`` wrapper around
``sky130_fd_sc_hd__sdlclkp``. The gate is enabled while the lane's plane is not
empty for the current pass, or while its back stages, word packer or output FIFO
still hold data of an earlier pass, so the flush of an earlier stripe always
completes.

A plane is known to be empty only once its stripe is complete. A pass that starts
while its stripe is still being written codes every plane, and the packer still
marks an empty plane empty from the occupancy flags, so the stream is the same.
At four lanes the second pass of a stripe always knows, so its empty planes are
gated. The first pass knows only when ingest is ahead of coding, as it is under
sustained input.

Approved cell list
------------------

The program's reliability and yield review approved only part of
sky130_fd_sc_hd. ``flow/cell_list.py`` derives the list from the installed kit at
build time, by removal only:

* every cell of drive 12 or 16 (the number after the last underscore);
* every AOI or OAI cell with five or more inputs, counted from Liberty;
* every latch except the integrated clock gates;
* for the clock tree, everything except ``clkbuf_1`` to ``clkbuf_8``,
  ``clkinv_1`` to ``clkinv_8`` and the integrated clock gates.

Synthesis, repair, tree building, tie, tap, fill and hold insertion all take
their cells from it. ``flow/offlist_count.py`` counts instances off the list in a
netlist or a layout and must report zero.

Verification
------------

The Python reference model (``model/``) is bit exact against this document. It
encodes, decodes its own output back to the counts, and writes the testbench's
stimulus and expected streams into ``tests/cases/``. The self-checking testbench
(``tb/``) compares every output word with the model's stream. The sustained
workload run sends 16 stripes with ``pix_valid`` and ``out_ready`` held high and
prints ``FIGURE pixels_per_cycle``, the accepted pixels divided by the cycles from
the first to the last accepted pixel inclusive, and ``FIGURE lanes``.
