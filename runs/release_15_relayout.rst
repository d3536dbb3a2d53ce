Release 1.5 laid out again: the empty result and the clock drivers
==================================================================

Release 1.5 as first laid out (commit ``f5ecefb``) hung when a lane stopped
for an empty plane in the cycle that it closed the previous pass. The mend
changes the coder lane, so the grade was laid out again from its RTL and
signed off again, with releases 1.0, 1.1, 1.3 and 1.3.1, after the sign-off
configurations stopped allowing the clock spine's parallel drivers.

The hang
--------

A lane that stops for an empty plane reported its empty result at once
through the registers that carry the previous pass's result (``res_valid``,
``res_slot``, ``res_plane``, ``res_length``, ``res_raw_start``). When the
stop came while that result was still owed, the two met: with ``close`` in
the same cycle, ``close`` took the registers while ``stopped`` raised
``res_valid``, so the previous result was reported before its closing word
was written and again at its grant, and the empty result was never reported.
The packer then waited for that plane for ever, ``out_valid`` and
``pix_ready`` stayed low, and only a core reset recovered the block. A stop
while the closing word waited in the FIFO overwrote ``res_slot`` and
``res_plane``, and a stop at that word's grant left ``result_waiting`` set.

The new case ``stop`` of the main bench (``tests/cases/README.rst``) reaches
that phase: 48 stripes that alternate between stripes with every plane set and
stripes with planes 1, 3 and 5 empty, the output held for 12,000 cycles, and
one idle input cycle before the last pixel of each stripe, which moves each
empty stripe's completion against the passes. On the first layout's RTL
(``tests/faults/early_empty_result.patch`` brings it back) lanes 1, 3 and 5
fail their assertion eleven cycles after stripe 33 completes, and the stream
stops after 33 of 48 packets:

.. code-block:: text

   [844334208] %Error: coder_lane.sv:687: Assertion failed in photon_compressor_tb.dut.g_lane[1].u_lane: 'assert' failed.
   [844334208] %Error: coder_lane.sv:687: Assertion failed in photon_compressor_tb.dut.g_lane[3].u_lane: 'assert' failed.
   [844334208] %Error: coder_lane.sv:687: Assertion failed in photon_compressor_tb.dut.g_lane[5].u_lane: 'assert' failed.
   ERROR [stop] core cycle 86221: stream stopped at cycle 82124 after 33 of 48 packets (word 1284 of 1875, pixel 75780 of 98304): no pixel or word for 4096 cycles, pix_ready 0 out_valid 0
   BENCH FAIL

The same run passes on releases 1.1 and 1.3.1 (``make budget-stop-run
saturate-stop-run``). The phase is at least two cycles wide: with the input
one cycle later the stop fell one cycle after the close, and the run still
failed.

The mend
--------

The empty result now waits until it is the only result that the lane owes.
A two-bit count holds the passes that the lane has started and not yet
reported (up at a pass's first decision, down at each reported result), and
the stopped pass's slot and plane are kept in registers of their own. The
result goes out when the count is one, and the lane's gates stay open while it
waits. New assertions check that the empty result never meets a close, a
pending flush, a waiting closing word or a grant, that no pass starts while it
waits, and that the count neither overflows nor reports with nothing owed.
The mended RTL passes the stop run, every run of the main bench, the dense
bench, ``+test=saturate`` and the long run; ``make speed-stop-run-selftest``
shows the run failing on the fault patch in CI.

The timing of every output word was compared between release 1.4's RTL and
the mended release 1.5's, by a display on the bench's word handshake (not
committed), in the twelve runs of the main bench and the stop run at
11.111 ns. The streams are the same but in ``+test=r8``, where the bench times
its register writes from the block's answers and one frame took the other
rounding setting, as with the first layout. No word comes later:

.. list-table::
   :header-rows: 1

   * - Run
     - Words
     - Latest later (cycles)
     - Most earlier (cycles)
   * - ``workload``
     - 1,051
     - 0
     - 6
   * - ``gaps``
     - 2,232
     - 0
     - 2,536 (four words, 73 at most for the rest)
   * - ``registers``
     - 505
     - 0
     - 13
   * - ``resets``
     - 1,201
     - 0
     - 62
   * - ``malformed``
     - 411
     - 0
     - 9
   * - ``noisy``
     - 4,331
     - 0
     - 137
   * - ``empty``
     - 206
     - 0
     - 52
   * - ``frame``
     - 2,253
     - 0
     - 6
   * - ``r1``, ``r2``, ``r4``
     - 618, 1,111, 109
     - 0
     - 6, 5, 6
   * - ``r8`` (927 words in common)
     - 1,009 and 1,017
     - 0
     - 11
   * - ``stop``
     - 1,875
     - 0
     - 5

The new layout
--------------

The grade was laid out again with the same scripts and settings (``make
speed-gds``). The added registers moved the placement, and the latest register,
a context word behind its word gate, arrives 0.094 ns later. The figures are
from the working build's sign-off and project checks, which the record run
below repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - New layout
   * - Latest register, slow corner, routed (``flow/clock_report.tcl``)
     - 3.732 ns
     - 3.826 ns
   * - Mean arrival, slow corner (``clock_latency_ns``)
     - 3.028 ns
     - 3.067 ns
   * - Port registers around the mean, worst corner (scan and reset)
     - 145 ps (129 ps)
     - 59 ps (64 ps)
   * - Setup at ss; hold at ff and ss
     - +0.116; +0.099, +0.477 ns
     - +0.124; +0.068, +0.414 ns
   * - Power, workload and dense run
     - 98.16 and 116.83 mW
     - 98.42 and 117.18 mW
   * - Lanes' share of the instance power, workload and dense run
     - 20.8 and 37.5 mW
     - 21.1 and 37.8 mW
   * - Size, sign-off ``size`` (synthesized)
     - 54,982 (55,313)
     - 55,055 (55,398)

Clock drivers
-------------

Sign-off's structure check no longer has an ``[[allow]]`` entry for
``drivers`` in any configuration. It lists the nets with several drivers under
one item, ``drivers``, so the locked pending rows for ``*clock_spine_*`` and
``*clock_lane_feed_*`` match nothing; ``tb/pending`` lists the item for each
configuration as a ``tool:`` row, with the drive and the reason, and
``flow/clock_drivers.py`` stands in: it lists every net with several drivers
in the routed netlist with its drive, and fails on any net outside the spine
and the lane feeds (``make clock-drivers-selftest`` shows it failing on a
second driver of ``out_valid``). On release 1.5:

.. code-block:: text

   clock-drivers: 65151 cells, 11 nets with several drivers, 11 of them above drive 8
   clock-drivers: PASS, every net with several drivers has an allowed name

Sign-off record
---------------

The record run built and judged every release of this checkout from a new
clone of commit ``bd5e036``, with an empty build folder and the locked limits
beside the clone::

    make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=6

It took 168 minutes and ended with ``signoff: no check failed that tb/pending
does not list``. Each configuration's structure check is open on its
``drivers`` item, as listed; nothing else failed.

.. code-block:: text

   SIGNOFF OPEN photon_compressor (not signed off): 29 passed; open: structure; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN photon_compressor_budget (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN photon_compressor_full_rate (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN photon_compressor_saturate (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN photon_compressor_90mhz (not signed off): 30 passed; open: structure; not applicable: rebuilt, levels, record
   full-rate-checks: PASS
   budget-checks: PASS
   saturate-checks: PASS
   speed-checks: OPEN, every check passed but clock_report, listed in tb/pending

Figures of the run (``runs/signoff.csv`` holds them):

.. list-table::
   :header-rows: 1

   * - Release
     - Setup, hold (ns)
     - Mean clock (ns)
     - Power (mW)
     - Throughput
     - Size (sign-off ``size``)
     - Mutants, all and control
   * - 1.0
     - +1.567, +0.097
     - 2.756
     - 74.76
     - 0.500
     - 32,351 of 111,000
     - 96.7%, 80.0%
   * - 1.1
     - +0.375, +0.098
     - 2.764
     - 74.92
     - 0.500
     - 32,373 of 111,000
     - 96.7%, 80.0%
   * - 1.3
     - +1.718, +0.126
     - 2.937
     - 114.46
     - 1.000
     - 57,901 of 130,000
     - 100%, 90.0%
   * - 1.3.1
     - +1.718, +0.126
     - 2.937
     - 114.46
     - 1.000
     - 58,039 of 130,000
     - 100%, 90.0%
   * - 1.5
     - +0.124, +0.068
     - 3.067
     - 98.42 (dense run 117.18)
     - 1.000
     - 55,055 of 130,000
     - 100%, 95.0%

The channel's planted fault (``tests/faults/window_stall.patch``) fails the
workload run on its throughput (0.499756 against 4/8), and the grade's (word
enable stuck at 0) on a wrong word. The grade's routed DEF is byte for byte
the working build's. In ``runs/signoff.csv`` the record changed the
throughput rows of releases 1.0 and 1.1 (0.537956 to 0.5, by the new measure)
and ten figures of release 1.5's new layout; the rows of releases 1.3 and
1.3.1 are unchanged, and their size checks now read against 130,000. The grade's equivalence of its synthesized and placed netlists
(``make speed-equiv``), its dense run's power and IR (117.18 mW, 1.50%) and
its power breakdown ran in the same ``make``.

Not run: a ``--release`` run, since the release bars allow no open row, and
the hand-off views of releases other than 1.5 (``make speed-handoff`` passed
on the working build, whose routed DEF is the record's).
