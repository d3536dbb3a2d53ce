Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each row is a fault that they
showed with a concrete case, the fix that the plan took, and the test or run that
covers it. Testbench runs are named as ``+test=NAME`` of ``tb/photon_compressor_tb.sv``.
Model checks are in ``model/review_checks.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A lane whose plane is empty in the next stripe is clock-gated while its back
       stages and FIFO still hold the previous stripe's flush, so that segment never
       completes and the packer hangs.
     - high
     - The gate stays enabled while the plane is not empty or the lane still holds
       data of an earlier pass.
     - ``r1``: plane 7 set in one stripe and empty for the next ten, compared with
       the model and seen to complete.
   * - R2
     - The north row written by ingest in ping-pong halves is overwritten by stripe
       ``n + 2`` before stripe ``n + 1`` is coded, when the output stalls for about
       5,000 cycles or at ``LANES = 4``.
     - high
     - Ingest no longer writes the north macro. The context window copies row-3 word
       ``k`` into north word ``k`` in the last pass, after reading north word
       ``k + 1``. A slot is released only when fully read.
     - ``r2``: ``out_ready`` low for 5,000 cycles mid-frame, compared word for word,
       at four lanes with ``pix_valid`` held high, and again in the extra bench at
       eight lanes.
   * - R3
     - Segment addressing by lane loses a segment at ``LANES`` below 8, because a
       lane's two planes share 64 words.
     - high at ``LANES = 4``
     - Addressing by plane, ``64 p + word``, the same map at every ``LANES``.
     - The r3 case (planes 0 and 4 both at 256 bytes) inside ``noisy`` at four lanes,
       the default, and ``r3`` in the extra bench at eight lanes.
   * - R4
     - The context pre-read and bypass give the first decision of a stripe the state
       written by the previous stripe's last decision, while the decoder starts at
       state 0.
     - high
     - The first decision of a pass reads state 0 with MPS 0, the bypass is blocked,
       and the clear of all states wins over the last write.
     - ``r4``: two identical sparse stripes back to back. An assertion in
       ``coder_lane`` that every pass's first decision reads state 0.
   * - R5
     - The south-west neighbour of row 3 lies in the next stripe, which makes
       decoding circular.
     - high
     - South-west is used in rows 1 and 2 only. Samples below the stripe read as zero.
     - Model check R5: every stripe decoded with only the previous stripe's bottom
       row, over random counts.
   * - R6
     - A keep-or-raw decision at sample 64 sends most planes at 0.1 to 0.3 photons per
       pixel raw, although their codewords fit in the share.
     - medium
     - One keep-or-raw decision at sample 256, with the first 256 raw bits held. The
       margin counts decisions still in the back stages.
     - Model check R6 on the 16-stripe workload at 0.1, 0.2 and 0.3 photons per pixel.
       The testbench checks the RTL against the model. Still open in part: the
       check finds 0, 11 and 16 planes (of 39, 42 and 49) sent raw or cut although
       the whole codeword fits in 256 bytes, all of them plane 0. The test at 256
       keeps a codeword only if it is at most one bit per sample so far, because the
       other 1,792 samples must still fit raw.
   * - R7
     - A ``clkbuf_8`` trunk costs about 0.4 ns a stage at the slow corner, so the
       tree reaches 3.7 to 4.3 ns against the 3.5 ns limit.
     - high
     - A spine of ``clkinv_8`` stages, two in parallel after the first (a drive
       of 16 on one net, over the approved list's 8 for the clock tree, listed as
       a miss), on met3 and met4 from the west pin, with taps, lane gate feeds and port taps branching
       off it, and four clock gates a lane so that the trees below them stay at
       three or four levels.
     - Trunk estimate at placement (``flow/clock_trunk.tcl``), the clock report of
       the tree stage and of the routed layout (``flow/clock_report.tcl``, which
       fails over 3.5 ns), and sign-off's ``clock_latency_ns`` goal. The record is
       ``runs/clock_tree.rst``.
   * - R8
     - Reciprocal and offset written as two registers cross about 15 core cycles
       apart, so a start of frame between them rounds a frame with a pair that was
       never programmed.
     - medium
     - Both fields are in one register and one crossing, and are applied together at
       the next start of frame.
     - ``r8``: a ``ROUND`` write timed so that a start of frame falls during the
       crossing. Every frame matches one complete setting.
   * - S1
     - The stream carries no frame start, so after a short frame or a core reset a
       decoder that counts 64 stripes per frame takes the next frame's first stripe
       for a later stripe of the old frame and decodes it with the wrong north row.
     - high
     - The header carries the stripe index, a first-stripe flag and the frame number,
       and ``out_last`` ends each stripe packet. The model's decoder finds frames from
       the stream alone.
     - ``malformed`` and ``resets``, whose expected streams the model decodes from the
       stream alone.
   * - S2
     - An asynchronous reset of one domain while the other captures a crossing word
       clears the held flops at slightly different times, so the capture is a mix of
       old bits and zeros.
     - medium
     - Holding and capture registers have no reset. Only the request and acknowledge
       flops are reset, and a reset lasts at least 160 ns.
     - ``resets``: ``ctl_rst_n`` asserted in mid-traffic with a request held across
       it, after which the next frame uses the reset values, and the sign-off
       crossing check, which finds the held words qualified by the synchronised
       request. Still open in part: a zero-delay simulation cannot show a capture of
       mixed bits, so no run fails on the old design. That the holding and capture
       registers have no reset rests on the RTL and the synthesized netlist as read.

Review of the budget ECO
------------------------

The functional ECO ``budget`` of release 1.1 changes the lane's budget rule, an
architecture change, so it had the same review. Rows E1 to E3 are faults shown
against the plan of the ECO before its RTL was written. Rows B1 to B5 were found
afterwards: B1 to B4 by a reviewer who had no part in the rule and worked from
the requirements and the rule's description, B5 by the testbench on the patched
RTL. The tests of this section run on the patched copy that ``make budget-copy``
builds. ``+test=noisy`` of that copy ends with the ``limit`` and ``reserve``
cases, and ``make budget-hold`` runs them with the window hold forced.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A test on the bytes emitted plus a reserve for decisions still in the
       pipeline depends on timing. A one-cycle gap before decision ``j`` lets
       decision ``j - 1`` reach the count, so a plane at the limit is cut at ``j``
       in one run and not in another. At four lanes the previous pass's flush bytes
       can also reach a count cleared at the new pass.
     - high
     - The count is defined by decision index: the bytes of decisions 0 to
       ``j - 2`` of the pass plus a fixed reserve for ``j - 1``, ``j`` and the
       flush. It adds the register stage's step to a register of the decisions
       that have left it, is cleared when a pass's first decision enters the coding
       stage, and never counts flush bytes.
     - ``limit`` (plane 0 at exactly 256 bytes, cut at 869) run steady and with 30%
       gaps on both streams, and ``make budget-hold`` with the window hold forced
       three cycles before the keep tests of decisions 868 and 869, and one cycle
       before 869 alone. Every run equals the model's stream and the steady run
       word for word, and the probe counts each held test (4 of 4, 2 of 2).
   * - E2
     - A trial counted the model's pending byte as emitted, while the RTL's byte
       stage counts finished bytes only and its flush can send three. A reserve of
       6 then allows a 257-byte segment, whose closing word wraps to word 0 of
       the share.
     - high
     - The count is the number of BYTEOUTs, which is what the flush sends for those
       decisions. The specification proves that a reserve of 6 bounds every segment
       (section "Budget rule of release 1.1"), and the model codes with the RTL's
       rule.
     - Model check ``limit`` of ``model/review_checks.py``: a search drives planes
       to the test and finds three at exactly 256 bytes and none above. Its
       self-test with a reserve of 5 must find a 257-byte segment, and does. Cases
       ``limit`` (256 bytes, tight test) and ``reserve`` (257 bytes under a
       reserve of 5, 252 under 6) in the testbench.
   * - E3
     - The ECO changes scan flops (the score's quotient and remainder lose their
       loads) and may add registers that synthesis maps to non-scan flops.
       Deleting them breaks the chains, keeping them leaves dead cells, new flops
       join no chain, every change of sinks fails the frozen clock tree, and
       removed fill cells fail frozen placement.
     - high
     - New and changed registers are scan flops on their lane's clock gate, the
       chains are stitched again within one flop of each other, and the removed
       gates, fill and changed tree sinks are named under the ``[frozen]`` table's
       exceptions with reasons.
     - ``make signoff`` on the ECO: sign-off's frozen, crossings and timing checks,
       the floorplan and scan check, the scan shift of all eight chains, the
       four-state reset run of the netlist and the clock report.
   * - B1
     - The early-codeword check of the model still passed a shift total to the keep
       test, which now takes a byte count, and held the codeword below word 56. It
       passed while checking nothing that release 1.1 claims.
     - medium
     - The check counts bytes: the keep test passes only for ``E(510) <= 58``, so at
       most 60 bytes are written before decision 512, all below the raw store at
       byte 192.
     - ``python3 model/review_checks.py`` of the patched copy, run by
       ``make budget-model`` in CI (longest kept codeword before 512: 59 bytes).
   * - B2
     - The argument for two BYTEOUTs at most a decision named a CT of 7 only after
       a stuffed byte. A carry into a pending 0xFE also makes a CT of 7.
     - low
     - The proof is reworded: that BYTEOUT writes the stuffed byte itself, which
       is never 0xFF, so the next BYTEOUT is a plain one.
     - Model check ``limit``: most bytes from one decision 2, largest byte after
       0xFF below 0x90.
   * - B3
     - A plane of random bits up to sample 511 and zeros after it writes 59 bytes by
       decision 510 and is sent raw in 256 bytes, although its whole codeword is
       64 bytes. A rule without lookahead cannot avoid it.
     - low
     - None. The specification states it beside the loss table, which counts such
       planes where the workload has them (one plane at 0.3 photons per pixel on
       each seed).
     - ``python3 model/budget_loss.py --check`` of the patched copy.
   * - B4
     - The specification gave a full stripe eight raw-store words a plane. Release
       1.1 has sixteen, and a plane dropped at 512 writes up to 112 words.
     - low
     - The specification gives both releases' counts, 896 words in 2048 cycles at
       most for eight lanes, within one word a cycle.
     - None beyond the testbench's runs, which never fill a lane FIFO.
   * - B5
     - A codeword that reaches word 48 is flushed while the lane's next pass
       already has its first decision in the word packer. The raw-store guard took
       that decision's index as the flush's and blocked the flush word, so the
       closing word landed one word low (``r8``, stripe 1, plane 0, 203 bytes).
       In release 1.0 the guard starts at word 56, which no codeword reached
       (at most 185 bytes over four workload seeds at five densities).
     - high
     - Flush bytes are never blocked, since they belong to a kept codeword.
     - ``r8`` and ``resets`` of the patched copy, compared with the model.

Review of the full-rate derivative
----------------------------------

The full-rate derivative puts eight lanes in the frozen outline of release 1.0,
an architecture change, so its plan had the same review from the requirements
and the plan alone, against the budgets and at the limits. Rows D1 to D5 are
the faults shown, and the plan was fixed as they say. The tests of this section
run on the derivative's copy that ``make full-rate-copy`` builds, and the
sections named are those of the specification's "Full-rate derivative".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The IR-drop limit is to hold with eight lanes coding, but sign-off takes
       its activity from the workload, where planes 3 to 7 are empty in almost
       every stripe at 0.1 to 0.3 photons per pixel. About 2.4 of 8 lanes code,
       so the grid is never checked at the current of eight coding lanes, about
       three times the workload's lane current.
     - high
     - IR drop is also taken from a dense run in which every plane of every
       stripe is coded, cut or dropped to raw. Met4 straps are added between the
       met5 crossings if it needs them.
     - Dense run (section "Dense run"), and ``make full-rate-dense-ir``, which
       runs sign-off's power and IR checks of the derivative's layout with the
       dense run's activity: IR drop at most 3% per rail. The result is in the
       derivative's sign-off record.
   * - D2
     - Full rate is shown only on the workload, with two or three lanes
       writing. With every plane coded, eight lanes write up to 896 words a
       stripe through the one-word arbiter, and their raw-store words arrive in
       step every 32 samples, an 8-word burst each time. Any window hold fails
       the exact one pixel per cycle.
     - high
     - The lane FIFO depth for eight lanes in step is derived (section "Eight
       lanes in step"): at most 6 of the 8 words, and the hold threshold, not
       the depth, sets when the lanes stall. Throughput is also measured on the
       dense run, and a stall there would be listed with its figure, since the
       target stays on the workload. A deeper FIFO would be a derivative patch
       with that reason.
     - ``make dense-run`` at eight lanes: 1.000000 pixels per cycle, no window
       hold, at most 2 words in a lane FIFO, and all 7,253 words compared word
       for word with the model's stream. The dense testbench is also an extra
       bench of the derivative's sign-off.
   * - D3
     - The clock spine is tapped along its length, so the pixel-input and
       output-stream port registers would differ by about 1.3 ns, over the
       300 ps of the port-register rule, and eight lanes deepen the east
       subtree.
     - none
     - Not a fault of the built channel: release 1.1 measures its port
       registers within 221 ps of the mean and its latest register at
       3.303 ns. The derivative is held to the same limits by the clock report
       on the placed design once the tree is built and on the routed layout.
     - Clock report of the derivative (``make full-rate-clock-report
       STAGE=4_cts`` and ``STAGE=7_eco``, and in ``make full-rate-checks``):
       insertion delay at most 3.5 ns, port registers within 300 ps of the mean
       (500 ps for scan and reset ports). Sign-off's ``clock_latency_ns`` goal.
   * - D4
     - 665,000 um2 of cells and 1,522,641 um2 of macros in the frozen core give
       51.8% utilization at the start, and nothing says what the floorplan
       check holds the derivative to.
     - low
     - The floorplan and scan check holds the derivative to 52%, with the frozen
       outline as the reason (section "Utilization", 51.9% from the scan-counted
       cell area of the first synthesis). Insertion delay and skew stay in the
       clock report, since sign-off's figures count one level's registers and
       the bounding box.
     - Floorplan and scan check of the derivative at 52% in CI (``make
       ci-full-rate``, on the placed layout) and in ``make signoff`` (``make
       full-rate-checks``, on the routed layout).
   * - D5
     - The plan names duplicated decision registers of the context window for
       lane groups, which the locked sources do not contain.
     - low
     - Any duplication is an RTL change in the derivative's own patch with a
       reason from a report, or it is not made. None was made. At the first
       placement the window-to-lane paths had +9.97 ns of slack at the slow
       corner with an ideal clock (``u_window.dec_valid`` to ``g_lane[6].lane_valid``), so no report
       gives a reason, and ``eco/full_rate/`` holds no patch.
     - Equivalence of the derivative's placed netlist to its RTL in CI (``make
       full-rate-equiv-placed``, run by ``make ci-full-rate``), and sign-off's
       ``equiv`` and ``rtl`` checks of its final netlist in ``make signoff``.

Review of the spare cells and the metal-only ECO saturate
---------------------------------------------------------

Release 1.3 adds spare cells and revision tie cells to the derivative's base,
and release 1.3.1 makes the functional change ``saturate`` on it in the metal
layers alone. Rows S1 to S6 are the faults shown in that plan, fixed as they
say. They keep the names that the plan's review gave them, so S1 and S2 here
are not the rows S1 and S2 of the first table. The sections named are those of
the specification's "Spare cells and revision bits" and "Metal-only ECO
saturate".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The ECO's ``[frozen]`` base-layer check compares with a rebuild of
       release 1.3, not with the base on the wafers. A rebuild that places one
       filler or spare a site away still passes, and the ECO's vias then miss
       the cells on the wafers, for release 1.3.1 and every later revision.
     - high
     - Release 1.3 commits ``runs/base_fingerprint.txt`` (section "Base
       fingerprint"): instance counts by class, a hash of every instance with
       master, location and orientation, and a hash of the merged polygons of
       each base layer. ``make base-fingerprint-check`` and the ECO stage fail
       when the rebuilt base differs.
     - ``make base-fingerprint-check`` in ``make signoff`` on the rebuilt
       release 1.3, and the same comparison at the start of the ECO stage.
       ``make base-fingerprint-selftest`` moves one filler by a site, and the
       check fails on the instance hash of every class and of the fill.
   * - S2
     - ``dont_touch`` keeps the revision tie cell but not the logic that it
       feeds. Synthesis can fold the known LO value into the read multiplexer,
       so the LO pin drives nothing. Equivalence, structure and every bench still
       pass, and the fault shows only at the first metal change.
     - high
     - A check on the routed netlist traces each revision cell's output to the
       read data register of its own bit, and gate-level runs on copies of the
       routed netlist, each with one bit moved to HI, read the ID with exactly
       that bit set (section "Revision bits").
     - ``make revision-check`` and ``make revision-runs`` (eight copies and the
       netlist as routed) in ``make signoff`` for release 1.3, and on the placed
       netlist in CI. Their self-tests fold bit 3, swap the read logic of bits 5
       and 6, and run bit 2 against bit 3's ID, and must fail.
   * - S3
     - On a square 150 um grid a cell at the centre of a square is exactly
       150 um from four clusters, and at the core edges, beside halos and in the
       channel between macro rows only one or two clusters cover it, so any
       legalization shift fails the distance check.
     - low
     - Clusters on a staggered grid of 217.6 by 108.8 um, with a cluster added
       wherever a row site lies beyond 140 um (section "Spare clusters"). The
       routed release 1.3 has its worst cell 117.9 um from a complete cluster.
     - ``make spare-check`` on the placed release 1.3 in CI and on the routed
       one in ``make signoff``, and on release 1.3.1's layout.
   * - S4
     - A spare flip-flop cannot be used under the ECO's frozen clock tree:
       clocking it adds a sink, loads a leaf, and leaves it outside every chain
       or unbalances one.
     - low
     - The specification states how a later ECO uses one (section "Using a spare
       flip-flop"). ``saturate`` needs no register.
     - Not run: ``saturate`` does not exercise it. The method is listed in the
       specification and has not been tried.
   * - S5
     - The plan said that the clock tree, its figures and the chains are
       unchanged, but fixed clusters placed before the tree make a new
       placement, tree and stitching, with 106 ps left to the 3.5 ns insertion
       limit.
     - medium
     - The figures are read again at placement, after the tree and on the
       routed layout. Only the absence of new sinks and chain members is kept:
       the spare flip-flops are unclocked and on no chain.
     - Clock report of release 1.3 after the tree (``STAGE=4_cts``) and on the
       routed layout (``STAGE=7_eco``, in ``make full-rate-checks``), and on
       release 1.3.1 (``make saturate-checks``). The floorplan and scan check
       leaves the spare flip-flops out of the chains.
   * - S6
     - Release 1.3 still reads ``0x5043_0100``, as do releases 1.0 to 1.2.1,
       four-lane and eight-lane alike.
     - low
     - Kept: the base's function and its locked bench are release 1.2.1's, and a
       chip carries four channels of one kind. The minor revision byte tells
       metal revisions apart from release 1.3.1 on, and the integration notes
       state which releases share an ID.
     - Integration notes (section "Revision and ID"). The ECO's bench reads
       ``0x5043_0101`` in ``+test=saturate`` and ``+test=saturate_frames``.

Review of the 90 MHz speed grade
--------------------------------

Release 1.4 is the derivative of release 1.3.1 laid out anew at 90 MHz
(11.111 ns) as its own sign-off level, ``photon_compressor_90mhz``. Rows G1 to
G5 are the faults shown in that plan, fixed as they say. The sections named are
those of the specification's "90 MHz speed grade" and the run record
``runs/speed_90mhz_timing.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The plan counted three failing path groups at about -0.55 ns, but the
       derivative's first placement had a worst slack of +1.334 ns on a path
       that its record does not name, -0.89 ns at 11.111 ns, past the 5%
       placement bound of -0.556 ns; the routed release 1.3 gives -0.50 ns.
     - high
     - Release 1.3.1's sources were placed at 11.111 ns with the grade's
       constraints before any patch was written, and every endpoint within
       1 ns of missing is listed by unit with its cause (section "Paths by
       unit"). No endpoint had negative slack: synthesis and placement
       repair at the grade's own period closed the groups that a layout made
       at 13.333 ns leaves negative. The grade's patch therefore holds no
       timing change.
     - ``make speed-baseline`` (the endpoint list by unit before the patch),
       ``make speed-release13-endpoints`` (release 1.3's routed layout at
       11.111 ns), ``make speed-endpoints`` (the grade, placed and routed),
       and sign-off setup at the slow corner on the routed grade.
   * - G2
     - The ``saturate`` patch sets ``BLOCK_ID`` to ``0x5043_0101`` and the
       expected ID in the main, dense and four-state reset benches, so a grade
       that reads ``0x5043_0200`` fails ``registers``, ``resets``,
       ``saturate``, ``saturate_frames``, the dense bench and the reset run.
     - high
     - ``eco/speed_90mhz/speed_90mhz.patch`` changes the ID in the RTL and the
       expected ID in the copies of those three benches, with the speed grade
       as its reason, and nothing else in them. The revision cells read 00.
     - Sign-off ``bench`` on the grade (every run of the main bench, the dense
       bench with its gap run and ``+test=saturate``), the saturate long run
       and the four-state reset run on the routed netlist in ``make
       speed-checks``, ``make revision-check`` and the nine ID runs expecting
       ``0x5043_02xx`` on the routed netlist.
   * - G3
     - The plan allowed a stage that moves the budget rule's byte count or
       reserve, "proved again"; a stage there forces a larger reserve and
       changes the stream.
     - high
     - No stage was added anywhere: the keep test's path from the code
       register's carry met timing within its cycle, and the rule, its
       reserve and its proof are release 1.1's.
     - The locked bench's expected streams and the dense bench compared word
       for word on the grade (sign-off ``bench``); equivalence of the
       synthesized and placed netlists to the grade's RTL (``make
       speed-equiv``) and of the routed one (sign-off ``equiv``); the RTL has
       no retimed stage.
   * - G4
     - The draft limits raised ``cells`` to 134,000 while the plan kept
       130,000.
     - low
     - ``cells = 130000`` in the locked limits, as the derivative's.
     - Sign-off ``size`` on the grade.
   * - G5
     - A registered grant that idles a cycle when it changes lane falls below
       the specification's burst bound of 32 words in 32 cycles for eight
       lanes.
     - low
     - The arbiter is release 1.3.1's: its grant moves one word every cycle
       with no idle cycle between lanes, and its path met timing at 11.111 ns.
     - The ``fifo`` case of the main bench and the dense run (throughput and
       full-FIFO assertions) in sign-off ``bench`` on the grade.

Review of the power recovery of the 90 MHz grade
------------------------------------------------

Release 1.5 is the 90 MHz grade with its power recovered, laid out anew at the
level ``photon_compressor_90mhz`` in place of release 1.4. Rows P1 to P10 are
the faults shown in that plan, each with the fix that release 1.5 carries and
the run that covers it. The record named is ``runs/power_recovery.rst``; the
section named is the specification's "Power recovery of the 90 MHz grade".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The plan took lanes 3 to 7 as gated on the workload, but a pass starts
       about 500 cycles before its stripe is complete and emptiness was used
       only at a pass's start, so every lane coded that part of the pass.
     - high
     - A lane whose plane turns out empty when its stripe completes stops
       taking decisions for the rest of the pass, reports its result at once
       and lets its gates close; the stream is unchanged.
     - The gate-open tables before (92.6% in every lane) and after (27.2% in
       lanes 5 to 7) in the record; every run of the main, dense and saturate
       benches compared word for word (sign-off ``bench``); power on both
       runs.
   * - P2
     - The baseline split was wrong: sign-off puts 60.5 mW on the SRAM
       estimates and 25.7 mW on the clock, leaving 76.8 mW (dense 82.9 mW) to
       the standard cells.
     - medium
     - Every estimate is set against sign-off's split and instance table.
     - The breakdown of release 1.4 (``flow/power_breakdown.py`` on sign-off's
       power check) in the record.
   * - P3
     - The word gates' own clock pins were left out of the estimate.
     - medium
     - Counted (about 0.27 mW a coding lane); a closed lane stops its word
       gates with its context gate, so they cost nothing idle. Groups of four
       words were weighed and not taken.
     - Estimate against measured gain in the record.
   * - P4
     - With ``test_mode`` opening every new gate in both scan modes, capture
       never observes the word-enable decode.
     - medium
     - The word gates take ``scan_en`` as their test enable, so capture goes
       through the functional enable.
     - Sign-off's capture-mode timing of the gate enables (``slack``,
       ``clocks``); scan shift through every chain (``make speed-checks``);
       the fault ``tests/faults/word_enable_stuck.patch`` (word 5's enable
       stuck at 0), which the main bench must fail in sign-off ``faults``.
   * - P5
     - A group gate below ``fifo_clk`` or ``packer_clk`` adds about 0.3 ns
       against 130 ps of margin to the 3.5 ns insertion limit.
     - medium
     - No gate sits below the FIFO or packer gate: the FIFO gate takes the
       push as its enable instead. The word gates below the context gate are
       the only new level.
     - The project's clock report at the tree stage and routed: the context
       words arrive by 3.410 ns routed; the latest register is a coding
       register of lane 5 at 3.534 ns, over 3.5 ns (open).
   * - P7
     - 64 word gates a lane on the lane feed would raise its load from 4 to
       67 gate pins.
     - high
     - The word gates sit below the context gate, in six groups of at most 11,
       each driven by the context gate or a copy of it with the same inputs,
       with no buffer or tree builder between; the feed drives nine gate pins
       (the four gates and five copies). No gate sits outside the lanes.
     - The clock report at the tree and routed, and the clock path of the
       latest context word (feed 2.03, copy 0.83, word gate 0.54 ns, routed)
       in ``runs/release_15_clock.rst``.
   * - P8
     - +0.2 ns of placed setup is too thin a floor for downsizing.
     - medium
     - No downsizing was run; placed setup is +0.330 ns at the slow corner.
     - Placed, tree-stage and routed setup by unit (``make speed-endpoints``)
       and sign-off ``slack``.
   * - P9
     - ``0x5043_0300`` would break the rule that major byte 02 is the 90 MHz
       grade.
     - medium
     - ``ID`` stays ``0x5043_0200``; releases 1.4 and 1.5 share it.
     - The nine ID runs on the routed release 1.5 (``make speed-checks``);
       the main, dense and reset benches unchanged.
   * - P10
     - The word gates alone reach about 122 mW on the workload, so a 124 mW
       target asked nothing of the other measures.
     - medium
     - The workload target is 115.0 mW and the dense run's 130.0 mW, goals of
       sign-off's power check.
     - Sign-off ``power`` on both runs: 98.77 and 117.44 mW.
   * - P6
     - The plan named a 150 ps clock slew without its corner.
     - low
     - Sign-off's 150 ps at the typical corner and the specification's
       0.21 ns aim at the slow corner.
     - Sign-off ``electrical`` on release 1.5: clock slew 123 ps at the
       typical corner. At the slow corner the trees keep 0.21 ns, but the
       spine's third stage drives the lane feeds with a 1.09 ns edge, as in
       release 1.4 (open).
