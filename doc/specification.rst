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
     - 4 (8 allowed)
     - Coder lanes. Lane ``l`` codes planes ``l``, ``l + LANES``, ... so a stripe
       takes ``8 / LANES`` passes. Values 5 to 7 are not supported. The value is
       the one whose first synthesis came nearest the planned 37,000 cells (32,789
       cells at 4 lanes, 58,847 at 8). The define ``PHOTON_COMPRESSOR_LANES``
       selects 8.
   * - Tile
     - 256 rows, 512 columns
     - Fixed. A stripe is four rows, so a frame has 64 stripes.

Throughput is ``LANES / 8`` pixels per core cycle, sustained, so half a pixel
per cycle at four lanes.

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
value that it holds when a start-of-frame pixel starts its frame (for one held
while ``ENABLE`` is 0, when ``ENABLE`` is set) and uses it for the whole frame,
so a frame never mixes two settings.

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

This section gives the rule of release 1.0. Release 1.1 changes the keep test
and the raw store, as `Budget rule of release 1.1`_ describes.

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

Budget rule of release 1.1
--------------------------

Release 1.1 replaces the keep test of `Budget rule and raw fallback`_ with a
count of codeword bytes by decision index, and moves the keep decision from
sample 256 to sample 512. The segment, its length, the stream format and the
header fields are unchanged, so a release 1.0 decoder reads a release 1.1
stream. Only the values that the first raw sample ``r`` can take differ.

.. list-table::
   :header-rows: 1

   * - Release
     - Keep decision
     - Values of ``r``
     - Raw store
   * - 1.0
     - 256
     - 0, or 257 to 2048
     - samples 0 to 255 in words 56 to 63
   * - 1.1
     - 512
     - 0, or 513 to 2048
     - samples 0 to 511 in words 48 to 63

Byte count
~~~~~~~~~~

``E(k)`` is the number of BYTEOUT operations of decisions 0 to ``k`` of the
pass. It counts the finished bytes and the pending byte once that byte is real,
which is what the flush will send for those decisions. The first BYTEOUT of a
pass makes the pending byte real without finishing one. A carry into the
pending byte or a stuffed bit after 0xFF never changes the count.

Keep test
~~~~~~~~~

The lane codes every decision ``j`` below 512. From ``j = 512`` on it codes
decision ``j`` only if::

    E(j - 2) + 6 + ceil((2047 - j) / 8)  <=  256

and it applies the test at every decision until the test first fails.

* If the test fails at ``j = 512``, the lane drops its codeword and sends the
  whole plane raw (``L = 0``, ``r = 0``, 256 bytes).
* If it fails at ``j > 512``, the lane flushes the codeword after decision
  ``j - 1`` and sends samples ``j`` to 2047 raw (``r = j``).
* If it never fails, the codeword is flushed after decision 2047 (``r = 2048``).

The lane evaluates the test for decision ``j`` while decision ``j - 1`` is in
the coding stage. The count register holds the bytes of the decisions that
have left the coder's register stage. The decision in the register stage, if
any, is ``j - 2``, and its ``byte_step`` (0 to 2) is added to the count before
the compare. After a gap, decision ``j - 2`` has already left the register
stage and is in the count. The sum is therefore ``E(j - 2)`` for any pattern of
gaps in ``pix_valid`` or window holds, and the output does not depend on them.
The count is cleared when the first decision of a pass enters the coding stage.
Bytes of the previous pass that are then in the register stage are not
counted, and neither are the bytes of any flush.

Bound of 256 bytes
~~~~~~~~~~~~~~~~~~

The reserve of 6 bytes bounds every segment to 256 bytes for any input:

1. One decision makes at most two BYTEOUTs. It shifts at most 15 times
   (an LPS at Qe = 0x0001). A BYTEOUT follows every 8 shifts, or 7 when the
   byte it finishes is 0xFF (a stuffed byte follows), and the first one within
   the decision comes after at least one shift. A carry into a pending 0xFE
   also makes it 0xFF, and that BYTEOUT is then the stuffed one. The stuffed
   byte takes only seven new bits and is at most 0x8F, so it is never 0xFF
   itself and the BYTEOUT after it is a plain one of 8 shifts. Three BYTEOUTs
   would need at least 1 + 7 + 8 = 16 shifts.
2. Hence ``E(m) <= E(m - 2) + 4`` for any decision ``m``.
3. The flush makes two more BYTEOUTs and drops a final 0xFF, so the codeword
   after decision ``m`` has ``L <= E(m) + 2`` bytes.
4. Let ``m >= 512`` be the last coded decision. The test passed at ``m``, and
   the segment is ``L + ceil((2047 - m) / 8) <= E(m - 2) + 6 +
   ceil((2047 - m) / 8) <= 256`` bytes. A plane dropped at 512 is 256 bytes
   of raw bits.

The bound is exact. The test case ``limit`` holds a plane whose test sums to
256 at its last coded decision, whose last two decisions make two BYTEOUTs
each, and whose flush sends two bytes, so its segment is 256 bytes. With a
reserve of 5 the plane of the case ``reserve`` would take 257 bytes. The model
check ``limit`` (``python3 model/review_checks.py limit``) drives planes to the
limit by search and fails on a segment above 256 bytes, and it must find one
of 257 bytes when the reserve is 5.

Raw store
~~~~~~~~~

The lane writes the raw bits of samples 0 to 511 as they pass, one word for
each 32 samples, into words 48 to 63 of the plane's segment share. A codeword
that is kept at 512 has ``E(510) <= 58``, so at most 60 of its bytes are
written before the decision, and it never reaches word 48 (byte 192). Codeword
words at 48 and above are not written before decision 512. Flush bytes are
never held back, because they belong to a codeword that was kept. They can
meet the first decision of the lane's next pass in the word packer, and the
word they complete must still be written. A plane sent whole raw (``r = 0``)
is read out starting at word 48, then words 0 to 47.

The rule decides as the decisions pass, without looking ahead. A plane whose
first 511 decisions cost more than 58 bytes is sent raw, even where the rest of
the plane is so sparse that its whole codeword would fit (for example 64 bytes
for a plane of random bits at 0.3 up to sample 511 and zeros after it). The
loss table below counts such planes where the workload has them.

Compression loss
~~~~~~~~~~~~~~~~

The table gives the segment bytes of release 1.1 over 16 stripes of the
model's workload, as in `Known limitations`_, for two workload seeds. The
first seed was used to choose the rule, the second was not. You get it with
``python3 model/budget_loss.py``, and ``--check`` fails when it no longer
matches.

.. list-table:: Loss of release 1.1 against the unbounded coder
   :header-rows: 1

   * - Seed
     - Photons per pixel
     - Planes not coded whole
     - Channel bytes
     - Unbounded bytes
     - Loss (%)
   * - 2026
     - 0.1
     - 0
     - 2,215
     - 2,215
     - 0.0
   * - 2026
     - 0.2
     - 0
     - 3,522
     - 3,522
     - 0.0
   * - 2026
     - 0.3
     - 1
     - 4,561
     - 4,523
     - 0.8
   * - 4051
     - 0.1
     - 0
     - 2,336
     - 2,336
     - 0.0
   * - 4051
     - 0.2
     - 0
     - 3,504
     - 3,504
     - 0.0
   * - 4051
     - 0.3
     - 1
     - 4,526
     - 4,485
     - 0.9

The loss target is at most 5% at each density. With a keep decision of 256
the loss at 0.3 photons per pixel is 12.3% or more for any reserve from 6 to 9.
A keep decision of 384 meets the target with a reserve of 6 (1.9% at most) but
not with 7 (5.3% and 5.8%). At 512 the loss stays at 3.8% or less for reserves of 6 to
9, on both seeds. ``python3 model/budget_loss.py --sweep`` prints these
figures.

Segment buffer
--------------

Two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (``u_segment0``,
``u_segment1``) hold the segments of two stripes, used alternately. Plane ``p``
owns words ``64p`` to ``64p + 63``, at every value of ``LANES``. Lane words go
through a round-robin arbiter, one word per cycle. A lane holds up to eight words
in its output FIFO. The window hold described below stops the context window
before any lane FIFO can fill, so no data is lost, and assertions in
``coder_lane`` check that no word is pushed into a full FIFO.

A full stripe writes at most 512 words (plus eight raw-store words a plane,
sixteen in release 1.1) in 2048 cycles. In release 1.1 a plane dropped at
sample 512 can write up to 48 codeword words before the drop, 16 raw-store
words and 48 raw words after it, 112 words in all, and eight such planes write
896 words in 2048 cycles. Each lane is granted at least one word in ``LANES`` cycles, and the
budget rule limits a segment to one word per 32 decisions on average. The
sustained workload does not stall on the FIFOs: its throughput figure is exactly
1 pixel per cycle (see `Verification`_).

The context window starts a pass over stripe ``k`` only once the segment macro
for stripe ``k`` is free, that is, once the packer has sent stripe ``k - 2``.

Only the coders fill the lane FIFOs. The packer reads the other segment macro,
so a long stop of ``out_ready`` holds the context window before its next pass
and never keeps a lane word waiting. The lanes of a pass write in step, so a
requesting lane waits up to ``LANES - 1`` cycles for each grant. The window hold
is raised when a lane's count of queued and coming bytes exceeds 32. The count
takes 4 bytes for each FIFO word, for the spare word and ahead of a raw-store
word, 3 near the end of a pass, the bytes in the accumulator and the pipeline
stages, 2 for each decision in the input and coding stages, and a margin of 13,
so a coding lane starts at 17. A large burst needs contexts in states of small
Qe, which a context reaches only through runs of its MPS, each LPS lowers its
context's state, and all contexts restart in every pass. The test case ``fifo``
makes seven lanes burst together just before their flush, where the closing
words of all lanes meet. At eight lanes this raises the hold for one cycle. At
four lanes it brings the count to 30, and no stimulus is known that raises the
hold or fills a FIFO there, so the assertions in ``coder_lane`` that no word is
pushed into a full FIFO stand for a case that simulation does not show.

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
       cycles of its reset release, before it can accept a start of frame. While
       ``ctl_rst_n`` is asserted the core waits, with ``pix_ready`` low, until the
       registers cross after it. Counter registers read the core's cleared
       counters after the next refresh.
   * - ``ctl_rst_n`` alone
     - Unaffected, except that the configuration returns to its reset values, which
       the core applies at the next start of frame.
     - Registers return to their reset values. ``ctl_ack`` is low during reset.
       A request that is high when the reset ends is taken as a new request once
       the reset synchroniser releases the port, two ``ctl_clk`` cycles after
       ``ctl_rst_n`` rises, and is acknowledged within three cycles of that.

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
register port are at most 64 core cycles old, except the first copy after
``ctl_rst_n``, which holds the counters from between 64 core cycles before that
reset was asserted and four core cycles after it. The core's holding register
loads only while request and acknowledge are low, and the reset clears the
acknowledge, so a core whose request is low loads it as soon as its
synchroniser shows that and then keeps its request high through the reset: the
acknowledge's two synchroniser flops show it low at the second core edge after
the assertion, or the third if the first edge misses it, and the holding
register loads at the next edge, within four core cycles. A core whose request
is high at the assertion keeps the word that it loaded before, at most 64 core
cycles old. The port captures
the held word four ``ctl_clk`` edges after its reset synchroniser releases it,
which is two edges after ``ctl_rst_n`` rises. The acknowledge's round trip and
the next request then take nine more edges at most at 75 MHz (seven at 90 MHz,
where three core cycles are shorter than one ``ctl_clk`` cycle), so the next
copy, which is current, arrives within 15 ``ctl_clk`` cycles of the reset's
end, or 16 if the release misses its first edge.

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
domains. Each chain ends on a register that reset sets or clears, and never on
the first stage of a synchroniser, so no output port is unknown after reset.
Each chain reaches its ``scan_out`` through an AND gate with ``scan_en``. In shift mode
``scan_en`` and ``test_mode`` are 1, in capture mode ``scan_en`` is 0 and
``test_mode`` is 1. ``test_mode`` bypasses both reset synchronisers and opens
every lane clock gate (the gate's test enable).

Each lane has four clock gates, each a ``clock_gate`` wrapper around
``sky130_fd_sc_hd__sdlclkp``, one for each register group: the context table
(``context_clk``), the MQ coder with its coding stage and budget rule
(``coder_clk``), the raw store and word packer (``packer_clk``), and the spare
word, output FIFO and pass result (``fifo_clk``). The four gates share one
enable, so the groups always run together. A gate per group keeps the tree below
it to a few levels near its registers. The enable is high while the lane's plane
is not empty for the current pass, or while its back stages, word packer or
output FIFO still hold data of an earlier pass, so the flush of an earlier stripe
always completes. The lane's input stage and its ``hold`` register run on the
free-running clock.

A plane is known to be empty only once its stripe is complete. A pass that starts
while its stripe is still being written codes every plane, and the packer still
marks an empty plane empty from the occupancy flags, so the stream is the same.
At four lanes the second pass of a stripe always knows, so its empty planes are
gated. The first pass knows only when ingest is ahead of coding, as it is under
sustained input.

Floorplan
---------

The outline was derived from the scan netlist's cell area at 45% utilisation,
counted as standard cells and macros over the core, at an aspect ratio of about
3.5:1. The cell area of 388,809 um2 (50,684 of it added by scan flops, for 32,580
cells and 8,095 flops) and the macro area of 1,522,640 um2 need a core of
4,247,664 um2, or 3,856 by 1,102 um.
Snapped to whole sites and rows this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 3,875.96
     - 1,128.80
     - 4.375
   * - Core
     - 3,855.72
     - 1,096.16
     - 4.226

The core starts at (10.12, 16.32) and holds 403 rows of 8,382 sites. These
figures are frozen with the RTL (see `RTL freeze`_), and the flow takes the cell
area from its settings rather than from a new netlist.

The macros sit in two rows, flush with the north and south core edges, with
port 0 facing the central channel (R0 in the north row, MX in the south row).
Every top edge lies 0.80 um above a multiple of 6.9 um, which moves some
macros up to 2.64 um off the core edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_stripe_row0``
     - R0
     - 210.22, 714.20
     - 690.00, 1111.70
   * - ``u_stripe_row1``
     - R0
     - 750.26, 714.20
     - 1230.04, 1111.70
   * - ``u_stripe_row2``
     - R0
     - 1290.30, 714.20
     - 1770.08, 1111.70
   * - ``u_segment0``
     - R0
     - 3182.74, 695.16
     - 3865.84, 1111.70
   * - ``u_stripe_row3``
     - MX
     - 210.22, 17.30
     - 690.00, 414.80
   * - ``u_stripe_north``
     - MX
     - 750.26, 17.30
     - 1230.04, 414.80
   * - ``u_segment1``
     - MX
     - 3182.74, 18.96
     - 3865.84, 435.50

A 200 um column at the west end holds the pixel input, the rounding and the
register port next to their pins. The stripe macros stand 60.26 um apart (60 um
on the site grid), and those channels carry soft blockages so that logic does not
crowd their mouths. The keep-out on each macro edge is 10 um plus 0.34 um for each
connected pin on that edge, which gives 25.2 um on the channel side of a stripe
macro and 24.5 um for a segment macro. The central channel between the rows is
about 300 um high at the stripe macros, so the context window and the lanes sit
between the macro pin clusters. The segment macros and the packer fill the east
end.

Pins are on met3 only, at a 5.44 um pitch. The west edge carries 117 pins, north
to south: the register port, the test port, ``ctl_clk`` and ``ctl_rst_n``,
``clk`` and ``rst_n`` at the middle of the edge, then the pixel input. The east
edge carries the 35 output-stream pins, centred on the channel between the
segment macros. The north and south edges carry no pins.

Power grid
----------

The grid has met1 rails and met4 straps (1.6 um wide, 27.14 um pitch), and the
met4 straps are the block's supply pins. The block puts no shape on met5, where
the chip's straps run east-west every 180 um for each rail. The IR-drop analysis
feeds each rail only where those straps cross the block's met4 straps, at
``y = 45 + 180 k`` um for VDD and ``y = 135 + 180 k`` um for VSS.

Note that the SRAM abstracts seal the supply rings (met3 and met4 bars just inside
each macro edge) with 0.14 um obstruction strips, so only met5 could reach them.
The macro layouts hold no metal in those strips. The flow's run-time copies of the
abstracts cut the strips where the ring bars meet the channel-facing edge, and
a met4 stub joins each bar to the nearest strap of its net. The SRAMs are then
fed from the block grid with nothing on met5, and the DRC and LVS of the merged
layout check the joint.

Clock tree
----------

The core clock must reach every register within 3.5 ns at the slow corner across
about 3.8 mm. A chain of ``clkbuf_8`` stages costs about 0.4 ns a stage there, so
the tree starts with a trunk of ``clkinv_8`` repeaters on met3 from the west pin
along the central channel, and the tree builder works below its taps. Only
``clkbuf_1`` to ``clkbuf_8``, ``clkinv_1`` to ``clkinv_8`` and the lane clock
gates are used, but the spine does not keep to the list's drive limit of 8 for
a clock net, as the next paragraph says.

The trunk is a spine that runs east from the pin along the central channel, in
about four segments of equal length (``CLOCK_REPEATER_SPACING``, 950 um at most).
Each stage after the first is two ``clkinv_8`` in parallel
(``CLOCK_SPINE_WIDTH``), which nearly halves the delay of the long segment behind
it. The first stage is single, so the clk port's driver sees one input load.
Each of these stages drives its net with a drive of 16, on a net that switches
every cycle, where the reliability and yield review allows the clock tree drive
8 at most, and nothing checks the current of the parallel drivers in the spine's
wires over the detector's service life. Every release has this miss (three
in parallel, a drive of 24, in the eight-lane releases, and 16 on each of
their lane feeds). It is listed in ``tb/pending`` for each sign-off
configuration, and ``flow/clock_drivers.py`` lists every net with several
drivers and its drive after each sign-off. The
data flows west to east, as the clock does, so a register takes the clock as the
spine brings it and the tree is not balanced across the core. Branches leave the
spine through one ``clkinv_8`` that sits on the spine at an inverted segment, so
every register sees the rising edge and the spine carries no branch wire:

* four taps, one for each segment's stretch of the core, each register going to
  the tap of the stretch that holds it;
* one feed for each lane, which drives that lane's four clock gates;
* one port tap for each third of the core that holds port registers, which
  drives them. Port registers start or end a timed path at a data port in
  functional mode: those of ``pix_*`` on the west edge, of ``out_*`` on the east
  edge, the reset synchroniser of ``rst_n``, and the first flop of each scan
  chain. The stitch starts every chain on a flop of the free-running clock near
  its ``scan_in``, because a flop behind a lane clock gate takes its clock well
  after the mean arrival.

The tree builder builds only below the taps, the lane clock gates and the port
taps, from drive 4 and drive 8 cells with a slew aim of 0.21 ns at the slow
corner. The port taps start early. The timing repair stage then adds
``clkbuf_2`` stages ahead of each port tap's inverter until its registers lie
within about half a stage (0.12 ns) of the mean arrival of the whole tree. The
spine and its branches are routed on met3 and met4 at triple spacing, since
their stages are slowed by the wire's capacitance rather than its resistance.
The derivative routes them at the layers' own spacing instead, for the reason
given in its section on placement and clock tree.

The plan's budget of 1.6 ns from the pin to the farthest tap is met by the spine
(about 1.5 ns to the last segment at the slow corner), and the limit is applied
as a whole: at most 3.5 ns from the pin to every register at the slow corner, and
the mean arrival at most 3.5 ns. Port registers on both edges must lie within 300 ps
of the mean arrival. ``flow/clock_report.tcl`` reports the insertion delay and the
port-register spread per clock and corner and fails above either limit.

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` in the constraints), because the chip balances the block's
insertion delay against its siblings. In functional mode the pixel input and
output stream have 5.3 ns on inputs and 6.0 ns on outputs, which leaves 8.0 ns
and 7.3 ns of the 13.333 ns period inside the block, less 0.4 ns of uncertainty.
Every port is registered next to its pin, so those paths are one wire and one
flop. The register port has 20 ns each way on the 40 ns ``ctl_clk``. In the scan
modes every port has 20 ns on the 40 ns clock.

Approved cell list
------------------

The program's reliability and yield review approved only part of
sky130_fd_sc_hd. ``flow/cell_list.py`` derives the list from the installed kit at
build time, by removal only:

* every cell of drive 12 or 16 (the number after the last underscore);
* every AOI or OAI cell with five or more inputs, counted from Liberty (the
  inverting ``a...oi`` and ``o...ai`` cells; the non-inverting AND-OR and OR-AND
  cells such as ``a2111o`` are not AOI or OAI cells and stay on the list);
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
prints ``FIGURE lanes`` and ``FIGURE pixels_per_cycle``, the sustained rate once
both stripe slots are full: the 26,624 pixels from pixel 16 of stripe 2 to pixel
16 of stripe 15 divided by the cycles between their acceptance. Stripes 0 and 1
enter the empty slots at one pixel a cycle, and the first 16 pixels of a stripe
can wait in the input queue, so neither counts. The four-lane channel reads
0.500 and the eight-lane releases 1.000, and a coder that takes longer than
``8 / LANES`` cycles a pixel fails the run.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The outline in
`Floorplan`_ is fixed from then on. A later change to the RTL needs a reason from
a sign-off report, a review finding or a failing test, named in its commit.

One such change followed. The clock report of the routed layout found the trees
below the lane clock gates six levels deep and the latest register at 4.17 ns, so
each lane's one gate became four with the same enable (commit ``ee75b9d``). The
behaviour is unchanged, the testbench passes and the netlist is proved equal to
the RTL.

Release 1.1 changes the RTL only through the functional ECO ``budget``. Its RTL,
model, cases and testbench changes are one patch, ``eco/budget/budget.patch``,
which ``make`` applies to a copy in the build folder, so ``rtl/`` stays that of
release 1.0 and ``make`` still rebuilds release 1.0.

Full-rate derivative
--------------------

The full-rate derivative (``photon_compressor_full_rate``) is the channel of
release 1.1 at eight lanes. It has the function of release 1.1, codes every
plane of a stripe in one pass and sustains one pixel per cycle, the rate of
ingest and of the calibration block. It is laid out anew in the frozen outline
of release 1.0, so that the concentrator can take it in place of a four-lane
channel without a change to its floorplan. It is a sign-off level of its own,
configured by ``signoff/photon_compressor_full_rate.toml``, which includes the
locked ``signoff/photon_compressor_full_rate.limits.toml``. Releases 1.0 and
1.1 stay as they are.

Sources and build
~~~~~~~~~~~~~~~~~

The derivative is built from a copy, as release 1.1 is. ``make`` copies the
design into ``build/full_rate/src``, applies ``eco/budget/budget.patch`` and
then any derivative patch in ``eco/full_rate/``, and adds the define
``PHOTON_COMPRESSOR_LANES=8`` to the copy's design and bench, so that
synthesis, simulation and equivalence all see eight lanes. Up to release
1.2.1 no derivative patch existed, so the RTL was release 1.1's. From release
1.3 the one derivative patch, ``eco/full_rate/revision.patch``, reads the minor
revision byte of ``ID`` from tie cells (see `Revision bits`_). ``rtl/``,
``tb/`` and ``eco/budget/`` are not edited for the derivative, and releases 1.0
and 1.1 still rebuild from the same checkout.

Every build product of the derivative is under ``build/full_rate``. Its layout
takes the channel's settings with the changes in ``flow/config_full_rate.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make full-rate-copy``
     - builds the patched copy with the define
   * - ``make full-rate-TARGET``
     - runs the channel's make target ``TARGET`` (for example ``synth``,
       ``place``, ``clock-report``, ``equiv-placed``) on the derivative
   * - ``make full-rate-signoff``
     - builds the layout to GDS and runs the full sign-off
   * - ``make full-rate-checks``
     - runs the project's checks on the routed layout: clock report, floorplan
       and scan check, off-list count, scan shift of every chain and the
       four-state reset run
   * - ``make full-rate-dense-ir``
     - runs sign-off's power and IR checks with the dense run's activity (see
       `Dense run`_)
   * - ``make ci-full-rate``
     - the derivative's part of ``make ci``: the dense case check and its
       self-test, sign-off's lock, design and bench checks, the flow through
       global placement with the floorplan and scan check, equivalence of the
       placed netlist to the RTL and sign-off's early checks

``make signoff`` runs ``full-rate-signoff``, ``full-rate-checks`` and
``full-rate-dense-ir`` beside releases 1.0 and 1.1, then the ECO ``saturate``'s
``saturate-signoff``, ``saturate-checks`` and ``saturate-dense-ir`` (see
`Metal-only ECO saturate`_).

Size
~~~~

The first synthesis of the copy at eight lanes gave 58,433 cells, of which
13,682 are registers. (The 58,847 cells in `Parameters`_ are from the first
synthesis of the channel's RTL, before the freeze.) The locked configuration
allows at most 130,000 cells, twice the 65,000 that are planned as placed.

Utilization
~~~~~~~~~~~

The core is frozen, so the cell area sets the utilization rather than the
outline. With every flop counted as its scan twin, the cells take 671,909 um2,
of which scan adds 85,651 um2. With the 1,522,640 um2 of the seven macros this
gives:

.. code-block:: text

   (671,909 + 1,522,640) / (3855.72 x 1096.16) = 2,194,549 / 4,226,490 = 51.9%

At the channel's 45% the frozen core would leave only about 379,000 um2 for
standard cells, which the four-lane channel already fills (388,809 um2). The
floorplan and scan check therefore holds the derivative to 52%
(``FLOORPLAN_UTILIZATION``) with its usual margin of 5 points below and 10
above, and the frozen outline is the reason for the higher figure.

Outline
~~~~~~~

The die is 3875.96 by 1128.80 um and the core runs from (10.12, 16.32) to
(3865.84, 1112.48), as in `Floorplan`_. The layout takes the core as given
through ``FLOORPLAN_FROZEN_CORE`` and fails unless it is a whole number of rows
and sites (403 rows of 8,382 sites). The pins keep their layer, places, order
and sides, and the seven macros keep their places and orientations. The
sign-off ``[frozen]`` table holds the ports, pins, pin order and outline to
release 1.0's routed DEF (``build/final/photon_compressor.def``).

Eight lanes in step
~~~~~~~~~~~~~~~~~~~

At eight lanes every lane codes one plane of a stripe in one pass, and the
context window gives all eight lanes the same decision index in the same
cycle. The lanes therefore reach their raw-store words together, whatever
their counts, and eight words meet at the segment arbiter, which writes one
word per cycle.

Word rate
^^^^^^^^^

A lane writes three kinds of words into its plane's segment share: codeword
words, the 16 raw-store words of samples 0 to 511 (one for each 32 samples)
and the raw words after a drop or a cut. One lane writes in one pass:

.. list-table::
   :header-rows: 1

   * - Plane
     - Codeword words
     - Raw-store words
     - Raw words
     - Total
   * - Coded whole
     - up to 64
     - 16
     - 0
     - up to 80
   * - Cut at sample ``r``
     - ``ceil(L / 4)``
     - 16
     - about ``(2048 - r) / 32``
     - up to 80
   * - Dropped at sample 512, bound
     - up to 48
     - 16
     - 48
     - 112
   * - Dropped at sample 512, longest found
     - 19
     - 16
     - 48
     - 83

The bound of 48 codeword words is the storage below the raw store. The model
check ``early`` of the patched copy (``python3 model/review_checks.py early``,
run by ``make budget-model``) finds no codeword longer than 73 bytes before
decision 512 by random, greedy and hill-climb search, so 19 words is the
longest known.

Eight planes write at most 896 words in the 2,048 cycles of a stripe, 0.44 of
the arbiter's rate, and the longest known case writes 664 (0.32). The average
rate is therefore not the limit. The bursts are, because the lanes write in
step.

Bursts and FIFO depth
^^^^^^^^^^^^^^^^^^^^^

Up to sample 511, every 32 samples, all eight lanes push their raw-store words
in the same cycle. The arbiter is round-robin, so the last lane is granted 7
cycles later, and every requesting lane is granted at least once in 8 cycles.
One decision makes at most two bytes, so while a lane waits for its grant it
forms at most 14 codeword bytes, which fill at most four words. Its FIFO then
holds at most:

.. code-block:: text

   1 raw-store word + 4 codeword words + 1 spare word = 6 words <= 8

The 8-word FIFO takes the in-step burst with any coding. Up to sample 511 the
sustained load at the bound is one raw-store word and three codeword words per
lane in 32 cycles, which is 32 words in 32 cycles for eight lanes, the
arbiter's full rate. At the longest known codeword (19 words in 512 decisions)
it is 0.55 of the rate. After sample 512 a lane writes at most one raw word per
32 samples, or a kept codeword at one word per 32 decisions on average.

The window hold is raised before a FIFO is full. A coding lane counts 17 bytes
of margin and look-ahead (see `Segment buffer`_), so its hold is raised at the
latest with four words queued, or with three when a raw-store word is due. The
hold threshold, and not the FIFO depth, therefore sets when eight lanes in step
stall. A deeper FIFO would remove a hold only together with a higher threshold,
4 bytes more for each added word. The deepest lane FIFO of the dense run holds
two words, below both limits, so the derivative needs neither.

Dense run
~~~~~~~~~

The main testbench's workload leaves most lanes gated at eight lanes (planes 3
to 7 are almost always empty at 0.1 to 0.3 photons per pixel), so it shows
neither the word rate nor the current of eight lanes coding at once. The dense
case does. It holds 16 stripes of one frame in ``tests/cases/dense.*``, written
by ``tests/dense/gen_dense.py`` from release 1.1's model in the patched copy,
four stripes of each kind:

.. list-table::
   :header-rows: 1

   * - Stripes
     - Counts
     - Planes
     - Packet words
   * - 0 to 3
     - bit 7 set and bits 0 to 6 equal; up to sample 511 each bit is the one
       that makes the coder shift more, then noise
     - 0 to 6 coded alike in every lane and dropped at 512, 7 coded whole
     - 458 to 459
   * - 4 to 7
     - uniform over 0 to 255
     - all dropped at 512
     - 521
   * - 8 to 11
     - each bit set with a probability of 0.20 (plane 0) down to 0.06 (plane 7)
     - all coded whole
     - 312 to 328
   * - 12 to 15
     - zero for the first 28 columns (30 in stripe 12), then uniform
     - all kept at 512 and cut later
     - 513

The generator asserts, from the model's own segments, that every plane of every
stripe is set and is coded whole, cut or dropped as its kind requires. The
pixels carry 60 units a photon, so the case writes ``ROUND = 0x0080_0444``.
``make dense-case-check`` regenerates the case in memory and fails on any
difference from the files, and ``make dense-case-selftest`` shows that the
check fails on a copy with one expected word changed. Both run in CI.

The dense testbench (``tests/dense/photon_compressor_dense_tb.sv``) programs
``ROUND`` and ``CTRL``, feeds one pixel a cycle whenever ``pix_ready`` is high,
holds ``out_ready`` high and compares every output word with the expected
stream. It prints ``FIGURE dense_pixels_per_cycle``, the accepted pixels
divided by the cycles from the first to the last accepted pixel, which counts
the two stripes that fill the empty slots, so it is not a sustained rate. ``make dense-run`` runs it on the patched copy
at eight lanes, wrapped in a probe (``tests/dense/photon_compressor_dense_probe.sv``)
that counts the window-hold cycles and the deepest level of each lane FIFO.
``DENSE_LANES=4`` runs it at release 1.1's four lanes. A wrong word fails the
run, and a stall is reported as a figure. With ``+pix_gap=PCT``, ``+out_gap=PCT``
and ``+seed=N`` it draws random idle input cycles and low ``out_ready`` cycles
instead, and prints its figures as ``dense_gaps_*``. The derivative's sign-off
runs it both ways, the second as ``+seed=5 +pix_gap=80 +out_gap=20``. Decisions
stop inside a pass only when row 3 of a stripe arrives slower than the window
codes it (a word of four pixels per 16 decisions), which takes more than 75% idle
input cycles.

.. list-table:: Dense run (``make dense-run``, 16 stripes, 13.333 ns)
   :header-rows: 1

   * - Figure
     - Eight lanes
     - Four lanes
   * - Pixels per cycle
     - 1.000000 (32,768 in 32,768 cycles)
     - 0.537956
   * - Cycles with ``pix_ready`` low
     - 0
     - 28,144, in 14 runs of up to 2,048
   * - Window hold cycles
     - 0
     - 0
   * - Deepest lane FIFO (words)
     - 2 in every lane
     - 2 in every lane
   * - Words compared
     - 7,253
     - 7,253

The dense run does not stall at eight lanes, and it reaches neither the window
hold nor the full-FIFO assertions, which only the ``fifo`` case reaches. At four
lanes every stripe takes two passes, so ``pix_ready`` falls while both stripe
slots are full. That is the rate of release 1.1, not a stall of the lanes.

The dense testbench is an extra bench of the derivative's sign-off
configuration (``+test=dense``), so the full sign-off runs it beside the main
testbench. It is also the workload of a second sign-off run: the copy's
``design_dense.json`` names it as the only bench, and
``make full-rate-dense-ir`` runs sign-off's power and IR checks with its
activity, in which all eight lanes code, against the same limit of 3% per rail.
Its report is in ``build/signoff/full_rate_dense``.

Scan
~~~~

The derivative has the channel's eight chains, stitched by the same rules.
Chains 0 to 6 hold the core flops, 1,913 or 1,914 each, and chain 7 holds the
287 flops of ``ctl_clk``, as in the channel.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The placer places the derivative without regions, with the channel's density
of 0.5. It puts the lanes in the middle third between the context window and the
segment macros, with the segment arbiter among them, but not in plane order.
Regions that kept each lane's registers and fan-in logic in a slot of its own,
in plane order, were tried in one row and in two (``flow/lane_guide.tcl``,
``flow/config_full_rate_guided.mk``). They met timing after repair, but every
guided placement reached the clock tree later than the free one, and the single
row overflowed at global route where eight lanes' buses meet the arbiter
(``runs/full_rate_layout.rst``). The order of the lanes is therefore left open.
The window-to-lane paths, the long ones of eight lanes, have about 10 ns to
spare at placement, so no decision register is duplicated.

The clock tree is the channel's spine with four changes, set in
``flow/config_full_rate.mk``. Each spine stage after the first is three
``clkinv_8`` in parallel, and each lane feed two, because all eight lanes' feeds
hang on the spine segment over the lanes. Their drives of 24 and 16 exceed the
clock tree's limit of 8, a listed miss (`Clock tree`_). Each lane clock gate is moved to the
middle of its registers before the tree is built (``CLOCK_GATES_TO_SINKS``),
because the placer leaves a gate beside its enable logic, up to 400 um away. The
spine and the lane feeds are routed at the layers' own spacing
(``CLOCK_SPINE_SPACING``). At triple spacing, as in the channel, no met3 track
between two rails clears the via stacks of both supplies, so the wire changes
track at every strap through two vias. That doubled the extracted resistance of
each 850 um segment and put the latest register 0.18 ns later routed than
estimated. The port taps are delayed to the mean arrival as in the channel. The
clock report's figures are in the README, and the cause and the attempts are
recorded in ``runs/clock_closure.rst``.

Mutants at eight lanes
~~~~~~~~~~~~~~~~~~~~~~

The mutant run on the main testbench at eight lanes catches 28 of 30 mutants
(93.3%) and 17 of 20 in control (85.0%), above the bars. Five survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Logic
     - Also in release 1.1
   * - bit 5 of the write address of the context states inverted
     - ``g_lane[4].u_lane.u_mq_coder.context_state``
     - no
   * - ``packer_position[2]`` stuck at 0 in the sum that gives the flush
       length
     - ``g_lane[6].u_lane.flush_length``
     - no
   * - ``raw_take`` stuck at 1
     - ``g_lane[4].u_lane.raw_bits``
     - no
   * - ``reg_valid`` stuck at 1 as the condition of ``if (reg_last)``
     - ``g_lane[1].u_lane.u_mq_coder.b_reg``
     - yes
   * - ``issue_head && !header_count[3]`` stuck at 1
     - ``u_packer.last_word``
     - yes

The three new survivors are in lanes 4 and 6, whose planes the workload leaves
nearly empty. The dense testbench, an extra bench of the derivative's sign-off
configuration, codes every plane. With its full-rate run alone, a sign-off
run of the derivative caught 30 of 30 mutants and 17 of 20 in control: the
context states' write address and the flush length are caught, and
``raw_take`` stuck at 1 in lane 4 survives. That mutant loads the raw bits on
every tick of the lane's clock, which matters only when decisions stop inside a
pass, and the full-rate dense run never stops them. The gap run of the dense
testbench (see `Dense run`_) catches it, and with both runs the sign-off run of
release 1.2 catches 30 of 30 and 18 of 20 in control
(``runs/full_rate_signoff.rst``). The other two survivors are those of releases
1.0 and 1.1. A proof on the coder shows that its mutated ``b_reg`` always loads
the value it holds after reset, so no output changes. A proof on the packer shows
that its mutated ``last_word`` loads only values that the packer holds or rewrites
before the body reads them, as long as no descriptor or lane result reaches the
slot being sent. A simulation monitor checks that condition, but no proof covers
it (``runs/mutant_tests.rst``).

Spare cells and revision bits
-----------------------------

Release 1.3 puts spare cells and a settable minor revision into the
derivative's base layers, so that a fix after tape-out needs only new metal and
via masks. Its function, outline, pins, macro places, clocks, modes and limits
are those of release 1.2.1, and ``ID`` still reads ``0x5043_0100``.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds 16 cells of a generic mix, chosen before any change was known,
and its own tie cell. Every spare input is on the tie cell's LO output, so that
each output is static, and every spare output is left open. The flip-flops are
the scan twin of the design's registers, with their clock, reset and data tied
low. They are not clocked and are on no chain, so the clock tree gets no new sink
and the chains no new member.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sdfrtp_1``
     - 2
     - 62.56
   * - ``inv_2``, ``buf_2``
     - 2 each
     - 17.52
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - 15.02
   * - ``nand3_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 20.02
   * - ``mux2_1``, ``xor2_1``
     - 1 each
     - 20.02
   * - ``conb_1`` (the cluster's tie cell)
     - 1
     - 3.75
   * - Cluster
     - 17
     - 138.88

A cluster is laid out on two rows, about 28 um wide, and its tie cell keeps a
free site on each side (npc.2). The stage ``flow/spares.tcl`` places the
clusters after global placement and before repair and detailed placement, as
fixed instances that legalization and every repair leave in place.

The clusters lie on a staggered grid. With a Manhattan reach ``r`` each
cluster covers a diamond, and diamonds tile the plane when the points of a row
are ``2r`` apart and alternate rows, ``r`` apart, are shifted by ``r``. Each
point then serves ``2r^2`` of core. The standard-cell area of the core outside
the macros is about 2.7 mm2, so for a worst case near 110 um:

.. code-block:: text

   r = 108.8 um (40 rows), points 217.6 um apart in a row
   area per point = 2 x 108.8^2 = 23,675 um2
   2.7 mm2 / 23,675 um2 = 114 clusters over the free core

The grid over the whole core has 198 points. A point over a macro takes the
nearest room for a cluster within ``r / 2``, and is dropped where there is none,
which leaves 134. The stage then samples every fifth row every 10 um and adds a
cluster at the worst site while any lies beyond 140 um (``SPARE_MAX_DISTANCE``),
which added four at the west end, beside the macros of segment 0. The layout
has 138 clusters, 2,346 spare cells and 19,166 um2 of spare area:

.. code-block:: text

   cell area (1.2.1)          671,909 um2, every flop as its scan twin
   spare area                  19,166 um2 (138 x 138.88)
   (691,075 + 1,522,640) / 4,226,490 = 52.4% against 51.9%

so utilization rises by half a point. The check ``flow/spare_check.py``
(``make spare-check``) counts the clusters by cell and measures every standard
cell's Manhattan distance from its centre to the box of the nearest complete
cluster. It fails on a cell beyond 150 um, on an incomplete cluster and on a
spare that is not fixed. On the routed layout of release 1.3 the worst cell is
117.9 um from a cluster, with 33 um of margin. CI runs it on the placed layout,
and ``make signoff`` on the routed one.

Revision bits
~~~~~~~~~~~~~

Bits 7:0 of ``ID`` come from eight ``revision_bit`` cells
(``u_control.g_revision[i].u_revision_bit.u_tie``), each one ``conb_1`` that
synthesis and layout keep (``dont_touch``). A bit reads the cell's LO output for
a 0 and its HI output for a 1, so a metal revision sets a bit by moving one
connection. The equivalence check sees a constant either way. The revision
patch changes no function: ``make revision-equiv`` proves the placed netlist of
release 1.3 equal to release 1.2.1's RTL.

Synthesis could still fold a known LO value into the read logic and leave the
pin driving nothing, which no equivalence check or bench would see. Two checks
guard against that, and both run in ``make signoff`` on the routed netlist:

* ``make revision-check`` traces each bit's tie output through the read logic
  and fails unless it reaches the read data register of its own bit
  (``ctl_rdata[i]``) and no other.
* ``make revision-runs`` simulates nine copies of the routed netlist: one with
  each bit moved from LO to HI, which must read ``0x5043_0100`` with exactly
  that bit set, and the copy as routed, which must read ``0x5043_0100``.

Base fingerprint
~~~~~~~~~~~~~~~~

The base layers of release 1.3 go to the wafers, and a later metal revision must
start from exactly that base. Routed databases and GDS are not committed, so the
release commits ``runs/base_fingerprint.txt``, which ``make base-fingerprint``
writes with ``flow/base_fingerprint.py`` from the routed DEF and GDS. It holds
the count of instances by class, a hash of the sorted list of every instance
with master, location and orientation (fill, taps and spares included), and for
each base layer the number and a hash of the merged polygons of the flattened
layout. The base layers are every layer of the GDS below mcon, li1 included.
The router's mcon vias draw an li1 pad the size of the cut on a cell's li1 pin,
inside the pin, so a metal revision that adds vias on spare pins leaves the
merged li1 as it is. ``make base-fingerprint-check`` compares a rebuilt layout
with the file in ``make signoff``, and the ECO stage runs the same comparison
and does not start on a base that differs.

Metal-only ECO saturate
-----------------------

Release 1.3.1 is the functional change ``saturate`` made on the routed layout of
release 1.3 in the metal and via layers alone. The three error fields of
``ERRORS`` (``ROW_ERRORS``, ``FRAME_ERRORS`` and ``DROPPED``) stop at all ones
instead of wrapping, and ``ID`` reads ``0x5043_0101``. The interface gives the
register behaviour.

Patch and bench
~~~~~~~~~~~~~~~

``eco/saturate/saturate.patch`` holds the RTL change and the bench's, and
``make saturate-copy`` applies it to a copy of the derivative's sources in
``build/saturate/src``. The RTL gates each count's increment with the inverse
of its all-ones state and sets ``REVISION`` bit 0. The bench models the
saturation and reads the new ID, and two runs drive the fields past all ones:

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Core cycles
   * - ``+test=saturate``
     - ``DROPPED`` to 65,530, 65,535 and 40 past it, ``ROW_ERRORS`` to 252,
       255 and 5 past it, three frame errors with the other two fields held,
       then a core reset in the middle of a padded stripe and counting again.
       ``STATUS`` is checked at each step, and is set again by no field held at
       all ones.
     - 234,444
   * - ``+test=saturate_frames``
     - ``FRAME_ERRORS`` to 252, 255 and 5 past it, a row error with the frame
       count held, a core reset and counting again
     - 558,736

A frame error costs at least one padded stripe, 2,048 cycles, so the second
run is too long for the sign-off command, which repeats every run at gate level
and for mutants. It runs in the simulator (``make saturate-long-run``, about 7
seconds) in CI and in ``make signoff``, and its self-test must fail on release
1.3's RTL, which wraps. The first run is an extra bench of the ECO's sign-off
configuration. Every run of the derivative's benches also passes on the copy.

Gate plan and stage
~~~~~~~~~~~~~~~~~~~

No tool computes a metal-only patch, so ``eco/saturate/saturate.plan`` names
the change by count and ``flow/eco_spares.py`` builds each count's gates in the
nearest clusters that still hold the cells they need. A cluster holds one NAND3
and one NOR3, so each gate group is laid out to fit one cluster:

* An 8-bit count takes one cluster. A NAND3, two NAND2 and a NOR3 detect bits
  0 to 6 all ones, and an AOI21 with the inverted event gives
  ``E and not (ones and b7)``.
* ``DROPPED`` takes three clusters: the same group for bits 0 to 6 and for bits
  7 to 13, two inverters and a NOR2 for bits 14 and 15, and a NAND3, two
  inverters and a NOR2 that gate the event.
* Every net that leaves a cluster is driven by one of the cluster's buffers,
  since the nearest clusters lie up to 230 um apart and a NOR3 of drive 1 may
  load only 29 fF at the slow corner.

Every pin that read the event, but the scan data pin of the next chain flop,
moves to the gated event. The stage
``flow/eco_saturate.tcl`` (``make saturate-gds``) first compares the base with
its fingerprint, then reconnects the spare pins, moves revision bit 0 from LO to
HI, takes the wires of every touched net off and routes them again, and stops if
any cell was added, removed, moved or resized. It adds no cell for timing, hold
or antennas: a fault there would be mended with spare cells or wiring alone.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/photon_compressor_saturate.toml`` includes the derivative's locked
limits. Its ``[frozen]`` table keeps release 1.3's base layers, clock tree,
ports, pins, pin order and outline, and its goals hold cells added, removed,
moved and resized to zero and record the nets rerouted. Equivalence compares the
ECO's netlist with the synthesized patched RTL. ``make saturate-checks`` reruns
the clock report, the floorplan and scan check with the off-list count, the
scan shift, the four-state reset run with the ECO's bench, the revision check
(``0x01``), the spare check and the long run on the ECO's layout, and
``make saturate-dense-ir`` the IR drop on the dense run.

Using a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~

``saturate`` needs no register, so this method has not been exercised. A later
metal ECO that needs one takes a spare flip-flop near the logic that it joins and:

#. clocks it from a leaf net of the clock gate that clocks that logic, and
   names the new sink under ``except`` of the ``[frozen]`` table, with the
   reason, since the clock tree gains a sink;
#. connects its reset to the domain's synchronized reset and its data as the
   change needs;
#. stitches it into the nearest chain of its clock domain by metal, between two
   flops of that chain, and connects its scan enable to that chain's enable net;
#. reruns the clock report (insertion delay and port registers), hold at both
   corners and the scan shift simulation, since the leaf's load and the chain's
   length have changed.

90 MHz speed grade
------------------

The speed grade ``photon_compressor_90mhz`` (release 1.4) is the derivative of
release 1.3.1 at 90 MHz (11.111 ns): the eight-lane channel with release
1.3.1's function, laid out anew in the frozen outline with the pins of release
1.0. A concentrator whose calibration block and link framer run at 90 MHz takes
20% more pixels per second from the same channel. It is a sign-off level of its
own, configured by ``signoff/photon_compressor_90mhz.toml``, which includes the
locked ``signoff/photon_compressor_90mhz.limits.toml``. Releases 1.0, 1.1, 1.3
and 1.3.1 stay as they are and still sign off from the same checkout.

Sources and build
~~~~~~~~~~~~~~~~~

``make speed-copy`` copies the design into ``build/speed_90mhz/src`` and
applies, in order, ``eco/budget/budget.patch``, ``eco/full_rate/revision.patch``,
``eco/saturate/saturate.patch`` and the grade's own
``eco/speed_90mhz/speed_90mhz.patch``, with the define
``PHOTON_COMPRESSOR_LANES=8``. The grade's patch changes ``BLOCK_ID`` to
``0x5043_0200`` in the RTL and the expected ID in the copies of the main, dense
and four-state reset benches, and nothing else: the placement below left no
endpoint that needed an RTL change. The output stream is therefore release
1.3.1's for every input, word for word, and the reference model is unchanged.
``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``tests/dense/`` and the
patches of the earlier releases are not edited.

The constraints of the three modes are in ``constraints/speed_90mhz/``: the
channel's, with ``clk`` at 11.111 ns in functional mode and the reset and
crossing bounds at one core period of 11.111 ns. The pixel and stream ports
keep 5.3 ns of input and 6.0 ns of output delay, which leaves the block 5.8 and
5.1 ns; the scan modes and ``ctl_clk`` stay at 40 ns. The layout takes the
derivative's settings unchanged (``flow/config_90mhz.mk``): the same macro
places, spine, lane feeds, port taps, eight chains and spare grid.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make speed-TARGET``
     - runs the channel's make target ``TARGET`` (for example ``synth``,
       ``place``, ``gds``, ``clock-report``) on the grade
   * - ``make speed-baseline``
     - places release 1.3.1's sources at 11.111 ns with the grade's
       constraints and lists the endpoints within 1 ns of missing by unit
   * - ``make speed-release13-endpoints``
     - times release 1.3's routed layout at 11.111 ns and lists the endpoints
       that miss by unit
   * - ``make speed-endpoints``
     - lists the grade's endpoints within 1 ns of missing, placed and routed
   * - ``make speed-signoff``, ``speed-checks``, ``speed-dense-ir``,
       ``speed-equiv``, ``speed-handoff``
     - sign-off, the project's checks on the routed layout, power and IR of
       the dense run, equivalence of the synthesized and placed netlists to
       the grade's RTL (sign-off's ``equiv`` proves the routed one), and the
       hand-off views
   * - ``make ci-speed``
     - the grade's part of ``make ci``: sign-off's lock, design and bench
       checks, the flow through detailed placement with the floorplan and scan
       check, sign-off's early checks, the spare check and the revision checks
       on the placed netlist

Paths by unit
~~~~~~~~~~~~~

At 11.111 ns every full-period path has 2.222 ns less than at 13.333 ns.
Release 1.3, laid out at 13.333 ns, misses by up to 0.53 ns when its routed
layout is timed at 11.111 ns (``make speed-release13-endpoints``, slow corner,
extracted parasitics, 234 endpoints):

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Endpoints
     - Worst slack (ns)
   * - ``scan_in`` ports to the chain heads in ``u_ingest``
     - 7
     - -0.530
   * - ``u_ingest`` to the multiplier of ``u_round`` (``product``)
     - 13
     - -0.505
   * - inside the MQ coder of each lane
     - 156
     - -0.407
   * - coder register stage to the lane's ``coded_bytes`` and ``hold``
     - 25
     - -0.374
   * - ``u_round`` offset to its sum
     - 5
     - -0.303
   * - lane FIFO count to the lane's own count and ``hold``
     - 5
     - -0.210
   * - lane ``coded_bytes`` to the coder's keep test (``final_interval``)
     - 10
     - -0.125
   * - lane FIFO count to the segment write word (arbiter)
     - 5
     - -0.114
   * - ``u_packer`` slot to its last word
     - 8
     - -0.044

The same sources synthesized, placed and repaired at 11.111 ns close all of
them. Release 1.3.1's sources placed with the grade's constraints
(``make speed-baseline``, placement estimate, ideal clocks) had no endpoint
with negative setup slack; the worst was +0.348 ns, and 102 endpoints lay
within 1 ns, in the groups that the plan names:

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Endpoints
     - Worst slack (ns)
     - Cause
   * - lane FIFO count to the segment write word (arbiter)
     - 41
     - +0.348
     - the round-robin grant decodes eight FIFO counts and selects one lane's
       word for the write register, across the lanes' span
   * - core reset synchronizer to ``u_packer``
     - 1
     - +0.435
     - the reset release fans out to the packer's registers
   * - lane FIFO count to the lane's own count and ``hold``
     - 18
     - +0.503
     - the grant returns to each lane's FIFO pointer and hold threshold
   * - coder register stage to the lane's ``hold``
     - 5
     - +0.571
     - the shift count of the decision in the register stage feeds the hold
       threshold
   * - ``u_ingest`` to the multiplier of ``u_round``
     - 12
     - +0.780
     - a 16 by 16 multiplication in one stage
   * - lane ``coded_bytes`` to the coder's keep test
     - 18
     - +0.911
     - the budget rule's sum of the finished bytes and the register stage's
       step against 256
   * - ``scan_in`` ports to the chain heads
     - 7
     - +0.959
     - the ports' wires to the first scan flop of each chain

The RTL fixes that the plan held ready (a registered grant that still moves one
word every cycle, a fourth multiplier stage and a ``hold`` computed one cycle
early) were therefore not needed, and none was made: each would change latency
and add registers for no reported miss. The grade's own placement had a worst
slack of +0.290 ns (coder register stage to ``hold``), within the 5% bound of
-0.556 ns, and the tree and routing were built on it.

Routed, the grade has 8 endpoints within 1 ns of missing at the slow corner
(``make speed-endpoints``, OpenROAD's extraction, propagated clocks): the seven
chain heads behind ``scan_in`` (+0.334 ns, after the hold buffers of `Port
taps at 90 MHz`_) and one arbiter path (+0.921 ns). The other groups have more
than 1 ns.

Coder loop and budget rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The MQ coder loop (interval update, renormalization and the context
read-modify-write) stays one cycle, because the next decision may use the same
context. On the routed grade its worst path, inside each lane's coder, has
+1.343 ns at the slow corner, so the state table needs no further extension.
The budget rule's keep test for decision j adds the bytes of decision j - 2,
which is in the register stage; its path from the lane's ``coded_bytes`` to the
coder's keep test has +1.242 ns, and the path from the register stage's step to
``coded_bytes`` +1.191 ns. No stage was added, and the rule, its reserve of 6
and its proof are release 1.1's (`Budget rule of release 1.1`_).

Arbiter burst bound
~~~~~~~~~~~~~~~~~~~

The segment arbiter is release 1.3.1's: a round-robin grant that writes one
word every cycle and moves to the next requesting lane with no idle cycle. Up
to sample 511 the sustained load at the bound is 32 words in 32 cycles for
eight lanes, the arbiter's full rate (`Bursts and FIFO depth`_), so a grant
that idled a cycle on a change of lane would fall below it. Its path from the
lane FIFO counts to the segment write word has +0.921 ns on the routed grade.
The ``fifo`` case of the main bench and the dense run with its full-FIFO
assertions run on the grade in sign-off's ``bench`` check.

Port taps at 90 MHz
~~~~~~~~~~~~~~~~~~~

Release 1.3 put the pixel-input registers 242 ps before the mean clock arrival
at the slow corner, where release 1.2.1 had 69 ps. The grade's first layout
showed the cause in its clock reports: after the tree, on the placement
estimate, the west port tap's registers were 79 ps or less from the mean; on
the routed layout ``pix_valid``'s register was 235 ps before it, while the mean
moved by 2 ps. The clock path of that register read 2.972 ns on the estimate
and 2.796 ns extracted: the spine inverter, the tap's clkbuf_2 stages and the
tap's tree each came out faster once routed, and the lane trees did not. The
tree stage balances the port taps on the estimate, so the cause lay in the
scripts.

The grade's routed repair (``flow/eco.tcl``, enabled by
``ECO_PORT_TAP_WINDOW``) therefore times the port taps again on the extracted
parasitics and puts a clkbuf_2 ahead of a tap whose registers are more than
90 ps before the mean: one stage on the west tap, from 2.649 to 2.807 ns
against a mean of 2.854 ns in that session. The later registers capture the
chain heads' ``scan_in`` inputs, which have no earliest input delay, with less
hold margin; each tap register input whose hold slack is under 100 ps there
gets one buf_1 where its setup slack is at least 0.35 ns (seven chain-head
inputs). On the routed grade the port registers lie within 81 ps of the mean at
the slow corner (the first layout had 235), and the scan and reset port
registers within 112 ps (283). Releases 1.3 and 1.3.1 keep their layouts and
figures.

ID
~~

``ID`` reads ``0x5043_0200``. The major byte 02 names the grade, so firmware
tells it from the 75 MHz part, and the revision byte 00 comes from the eight
revision cells with every bit on LO (`Revision bits`_). ``BYTES``, ``ERRORS``,
``COUNTS`` and ``STATUS`` behave as in release 1.3.1.

Spares, revision cells and base fingerprint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a new base, so its layout carries its own spare clusters (the
stage and mix of `Spare clusters`_), its eight revision cells, and its own base
fingerprint, ``runs/base_fingerprint_90mhz.txt``, written by ``make
speed-fingerprint`` and compared in ``make signoff``. A metal-only ECO of the
grade starts from that fingerprint.

Power recovery of the 90 MHz grade
----------------------------------

Release 1.5 is the 90 MHz grade with its power recovered: release 1.4's
function, speed, outline, pins, macro places and spine, laid out anew at the
level ``photon_compressor_90mhz``, which it takes over from release 1.4.
Release 1.4 builds from its tag ``v1.4``. The power recovery's record is
``runs/power_recovery.rst``.

Sources
~~~~~~~

``make speed-copy`` applies ``eco/power/power.patch`` after the grade's patch,
so the grade's sources are release 1.4's plus the power recovery. ``rtl/``,
``tb/``, ``model/``, ``tests/cases/``, ``tests/dense/`` and the earlier patches
are not edited. The stream is release 1.3.1's for every input, word for word;
the benches need no change and the reference model is unchanged. ``ID`` stays
``0x5043_0200``, which releases 1.4 and 1.5 share (`ID`_).

Breakdown
~~~~~~~~~

Release 1.4 draws 137.3 mW on the workload and 143.4 mW on the dense run at
11.111 ns (sign-off's power check, typical corner, with the locked macro
estimates of 46.8 mW over the SRAMs' Liberty power). The standard cells take
76.8 and 82.9 mW, the eight lanes 60.3 and 64.4 mW of that, and the lanes'
registers 38.9 and 39.5 mW. Every lane's gates were open 92.6% of the cycles on
the workload, also in the lanes of the planes that are empty: a pass starts
when row 3's first word is written, about 500 cycles before the stripe is
complete, and the window uses a plane's emptiness only when a pass starts.

Gates by group
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Group
     - Gate
     - Enable
     - Test enable and clock
   * - Lane context, coder and packer registers
     - the lane's three gates (release 1.4)
     - lane live: a decision in the input stage, the lane busy, or the cycle
       after a stop
     - ``test_mode``; the lane feed
   * - Lane FIFO storage (8 entries of 43 flops)
     - the lane's FIFO gate (release 1.4)
     - a push into the FIFO (release 1.4: lane live)
     - ``test_mode``; the lane feed. The FIFO's pointers, spare word and
       result registers move to the packer gate.
   * - Each of the 64 context words of a lane (7 flops)
     - a word gate, ``clock_gate`` (sdlclkp_4), below the context gate
     - the clear at a pass's first decision, or the registered write valid
       with the registered write label equal to the word
     - ``scan_en``; the lane feed through the context gate or one of its five
       copies, one for each group of at most 11 word gates

Each word takes the cleared or the written value, with no hold multiplexer.
The context read-modify-write stays one cycle: the read of a context for the
next decision takes the write register's value when the labels match (the
bypass), as before; the word gates change only when a written value lands in
its word, one cycle after it leaves the coding stage. The word gate's enable is
decoded from the write register, which is launched on the coder gate's clock,
and meets the gate's setup at the gate's own clock edge, which comes from the
lane feed through the context gate or a copy of it, one word-gate delay before
the word registers' edge; sign-off times it in the functional and capture
modes with the coder loop.

The layout splits each lane's 64 word gates by x into six groups of at most 11
and drives each group from a copy of the context gate at its middle, with the
context gate's clock, enable and test enable (the context gate itself drives
the first group). A copy is the same cell on the same inputs, so its clock is
the context gate's; sign-off's equivalence check proves the routed netlist
equal to the synthesized one. No buffer or tree builder sits between the lane
feed and the word gates.

Empty planes
~~~~~~~~~~~~

The top registers, each cycle, the planes of each stripe buffer slot that are
empty once its stripe is complete (row 3's count has reached 128 words and the
slot's occupancy flags are final). A lane that is coding a pass whose plane is
flagged stops taking decisions for the rest of the pass and reports its pass
result with no codeword and no raw samples, so the packer, which never reads an
empty plane's segment, need not wait for it. The result goes out two cycles
after the stop is registered (``stopped``), or, while the lane still owes the
result of the pass before (its closing word not yet formed, flushed or granted),
two cycles after that result, since both use the lane's one set of result
registers. A two-bit count of the passes that the lane has started and not
reported decides this, and the lane's gates stay open while the result waits.
Its pipeline drains the decisions already taken, its FIFO writes what it holds
into the empty plane's segment, and its gates close. The coding register returns
to INITENC when the next pass's first decision enters the coding stage with no
decision behind it. A slot's flags clear when a new stripe claims it, and a
stripe takes at least 8,192 cycles to fill, so a flag never meets a later pass.
The decision registers of a lane take only its own decisions, so an idle lane's
coder inputs hold still.

Timing and latency
~~~~~~~~~~~~~~~~~~

The stream is unchanged, and no output word comes later than in release 1.4:
a stopped lane no longer writes its segment or closing word, so the other
lanes wait less at the segment buffer and packets start up to a few cycles
earlier on the workload (the record gives each run). The context words arrive
by 3.410 ns routed at the slow corner; the latest registers are lane 5's
coding registers below its coder gate's tree, at 3.534 ns, over the 3.5 ns aim
(`Known limitations`_).

Figures
~~~~~~~

98.77 mW on the workload and 117.44 mW on the dense run (release 1.4: 137.3 and
143.4 mW); the lanes 21.1 and 37.8 mW. The rest of release 1.5's figures are in
the README and the sign-off record.

Known limitations
-----------------

The first two paragraphs and the table below give release 1.0. Release 1.1's
loss is in `Budget rule of release 1.1`_.

The budget rule costs compression on planes that are dense but not noise. The
keep test counts seven shifts for every byte and reserves 30 shifts ahead, so a
plane is kept at sample 256 only while ``S(255)`` is at most 186, about 0.73
shifts a sample. A denser plane is sent raw in 256 bytes even where its whole
codeword would fit in fewer.

The table gives the segment bytes that the channel sends over 16 stripes of the
model's workload (Poisson counts at a constant mean and, in each stripe with a
probability of 0.4, one Gaussian spot of 10 to 150 photons in all, with a
standard deviation of 0.7 to 2.0 pixels, at a random place) against the bytes of the same MQ coder without a
segment budget, so that no plane falls back to raw. Headers and word padding are
not counted. Planes that are missing from the table are empty in every stripe
and send nothing. The loss is the extra bytes sent as a percentage of the
unbounded bytes. You get the table with ``python3 model/budget_loss.py``, and
``--check`` fails when it no longer matches the one below.

.. list-table::
   :header-rows: 1

   * - Photons per pixel
     - Plane
     - Channel bytes
     - Unbounded bytes
     - Loss (%)
   * - 0.1
     - 0
     - 1,961
     - 1,961
     - 0.0
   * - 0.1
     - 1
     - 228
     - 228
     - 0.0
   * - 0.1
     - 2
     - 11
     - 11
     - 0.0
   * - 0.1
     - 3
     - 8
     - 8
     - 0.0
   * - 0.1
     - 4
     - 7
     - 7
     - 0.0
   * - 0.1
     - all
     - 2,215
     - 2,215
     - 0.0
   * - 0.2
     - 0
     - 3,694
     - 2,872
     - 28.6
   * - 0.2
     - 1
     - 598
     - 598
     - 0.0
   * - 0.2
     - 2
     - 35
     - 35
     - 0.0
   * - 0.2
     - 3
     - 17
     - 17
     - 0.0
   * - 0.2
     - all
     - 4,344
     - 3,522
     - 23.3
   * - 0.3
     - 0
     - 4,096
     - 3,381
     - 21.1
   * - 0.3
     - 1
     - 1,068
     - 1,068
     - 0.0
   * - 0.3
     - 2
     - 59
     - 59
     - 0.0
   * - 0.3
     - 3
     - 12
     - 12
     - 0.0
   * - 0.3
     - 4
     - 3
     - 3
     - 0.0
   * - 0.3
     - all
     - 5,238
     - 4,523
     - 15.8

The model check R6 (``python3 model/review_checks.py r6``) finds the planes that
are sent raw or cut although their whole codeword fits in 256 bytes: 11 planes at
0.2 photons per pixel (10 sent raw, one cut at sample 274) and 16 at 0.3 (all sent
raw). All of them are plane 0, with unbounded codewords of 173 to 185 bytes at
0.2 and 202 to 218 bytes at 0.3. These planes make up the whole loss (822 of 822
bytes at 0.2 and 715 of 715 at 0.3), because every other plane is coded whole and
sends exactly the unbounded codeword. At 0.1 photons per pixel no plane is cut.

At four lanes no test raises the window hold or fills a lane FIFO. The ``fifo``
case at the end of the back-pressure run ``r2`` brings the hold count of a lane
to 30 bytes, against the 33 that raise the hold, and at eight lanes, in the extra
bench, it raises the hold for one cycle. No proof shows that the hold can never
be raised at four lanes. The mutant run exercises the four-lane design only, so
the mutant that holds the window's registered hold (``hold_q`` in
``context_window``) at 0 survives it.

The full-rate derivative has the following known limitations.

* Its main testbench runs at eight lanes, so the ``fifo`` case at the end of run
  ``r2`` raises the window hold, and the mutant that holds ``u_window.hold_q``
  at 0 is caught there, where it survives at four lanes. The dense run raises
  no hold (see `Dense run`_), so the probe's count of window-hold cycles has
  never been seen to count one. It has no positive test, and its zero rests on
  the probe as written.
* Five mutants survive the main testbench at eight lanes, three of them new in
  lanes 4 and 6 (see `Mutants at eight lanes`_).
* The spare check counts placed spare cells and does not tell one in use from a
  free one, so after release 1.3.1 it still counts every cluster complete.
* ``FRAME_ERRORS`` past 255 is driven only by the long run
  ``+test=saturate_frames``, outside the sign-off bench, and no test reaches the
  wrap of ``BYTES`` or ``COUNTS``. Sign-off's gate-level runs take the design's
  own bench, so the saturation runs are not simulated on the ECO's netlist,
  whose equivalence to the patched RTL sign-off proves.

Release 1.5 has the following known limitations.

* Its latest registers, lane 5's coding registers below the tree of its coder
  gate, arrive at 3.534 ns at the slow corner on the routed layout, 34 ps over
  the 3.5 ns aim (the mean, 3.017 ns, is within the goal on
  ``clock_latency_ns``). Its feed reaches the coder gate at 2.02 ns, as the
  other lanes' feeds reach theirs, and the gate and its tree take 1.52 ns: the
  gate's 303 registers reach from the lane's context words to its coder,
  663 um apart in x (430 um in lane 1), and the tree builder spends a
  ``clkbuf_4`` level (0.43 ns) on the way to the farthest. The layouts tried
  are in ``runs/release_15_clock.rst``. The
  project's clock report fails on it, a miss listed in ``tb/pending`` as
  ``clock_report``, and fails outright if a layout puts it later than the
  figure listed there.
* Like every release, it drives each clock spine stage after the first with
  three ``clkinv_8`` in parallel and each lane feed with two, above the clock
  tree's drive limit of 8 (`Clock tree`_).
* The spine's third stage drives the lane feeds with a 1.11 ns edge at the
  slow corner, as in release 1.4 (1.05 ns), above the 0.21 ns aim, which the
  trees below the gates keep.
* Packets start earlier than in release 1.4 in most runs (never later), so
  latency is shorter rather than unchanged; a bench that times its inputs
  from the block's answers, as ``+test=r8`` does, can send another input.
* The measures were judged on routed layouts with sign-off's power check, not
  with the timer's power report at placement.
