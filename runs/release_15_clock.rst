Release 1.5: the latest register after the mended empty result
================================================================

The layout of release 1.5 for the mended coder lane (commit ``bd5e036``) put
its latest register, a context word behind its word gate, at 3.826 ns at the
slow corner routed, against 3.732 ns in the layout before the mend and the
3.5 ns aim. This record follows that register to its cause, gives each layout
tried, and the sign-off of the layout kept. Every layout was built with
``make speed-gds`` from the same synthesized netlist and placement (the
settings of each changed only the clock tree stage); the figures are the
project's clock report (``flow/clock_report.tcl``) at the slow corner, at the
tree stage on the placement estimate and routed on extracted parasitics, and
the routed repair's own setup and hold at the slow corner.

The latest register before
--------------------------

``make speed-clock-path STAGE=7_eco`` on the layout of ``bd5e036``:

.. code-block:: text

   register g_lane[5].u_lane.u_mq_coder.g_context_word[27].word_mps$_DFF_P_/CLK, late arrival 3.826 ns
   part         driver                           cell       cell_ns wire_ns  at_ns  load_pf loads slew_ns
   spine 3      clock_spine_3_2                  clkinv_8     0.403  0.111  1.402    0.660    25   1.115
   lane feed 5  clock_lane_feed_5_1              clkinv_8     0.529  0.040  1.972    0.270     5   0.595
   clock gate   g_lane[5].u_lane.u_context_gate  sdlclkp_4    0.740  0.002  2.714    0.070     4   0.354
   tree         clock_gate_net_..._1             clkbuf_8     0.593  0.003  3.310    0.130    16   0.345
   clock gate   ...g_context_word[27].u_word_gate sdlclkp_4   0.514  0.002  3.826    0.030     7   0.176

Against the layout before the mend (feed 1.87, context gate 0.70, buffer
0.56, word gate 0.53 ns), the feed arrives 0.10 ns later and the context gate
and its buffer 0.07 ns slower. The registers that the mend added moved the
lanes' placement: lane 5's context words lie along the south edge (y 19 to
182 um), and each lane's context gate sits 200 to 560 um in x from its feed
(west of it in six lanes), which stands at the mean x of the lane's four
gates. Below the feed, the
context gate and one ``clkbuf_8`` per 16 word gates are two stages of 0.74 and
0.59 ns, the largest part of the path after the spine.

Layouts tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Layout
     - Latest register ns (tree / routed)
     - Mean ns (tree / routed)
     - Routed repair setup, hold ns
     - Finding
   * - Layout of ``bd5e036``: one ``clkbuf_8`` per 16 word gates
     - 3.709 / 3.826
     - 3.025 / 3.067
     - +0.155, +0.040
     - the starting point
   * - A: each context gate fed by an inverter of its own on segment 3 at
       its x, the lane's other gates by two as before
     - 3.903 / 4.053
     - 3.108 / 3.157
     - +0.194, +0.076
     - eight more inverter inputs on segment 3 slowed every lane feed
   * - B: as A, with one inverter for the lane's other gates
     - 3.703 / 3.836
     - 3.070 / 3.121
     - +0.184, +0.049
     - at the tree stage one ``clkinv_8`` with a 1.05 ns input edge took
       0.60 ns into a context gate's 0.11 pF; no gain
   * - C: the 64 word gates in four groups of 16, each driven by the context
       gate or a copy of it, no buffer
     - 3.462 / 3.596
     - 2.995 / 3.055
     - +0.241, +0.042
     - a copy took 0.94 ns into 16 gate pins (0.13 pF) with a 0.58 ns edge,
       the word gate 0.60 ns
   * - D: as C, groups of 8 (seven copies)
     - 3.470 / 3.537
     - 2.968 / 3.012
     - +0.204, +0.052
     - no gain on E with two more copies a lane; the feed drives eleven
       gate pins
   * - E: as C, six groups of at most 11 (five copies), kept
     - 3.454 / 3.534
     - 2.973 / 3.017
     - +0.186, +0.062
     - the context words arrive by 3.410 ns; the latest register is a coding
       register of lane 5 below its coder gate's tree
   * - F: as E, each lane feed one ``clkbuf_8`` on segment 2 at its end
     - 3.644 / 3.668
     - 3.038 / 3.041
     - +0.190, +0.023
     - a ``clkbuf_8`` took 1.08 ns into 0.39 pF to lane 4's gates, which lie
       1,025 um east of it

The settings of A, B and F were written in a working tree for these runs and
are not kept; C, D and E are the settings ``CLOCK_GATE_NET_FANOUT`` (16, 8 and
11) with ``CLOCK_GATE_CLONES`` in ``flow/config_90mhz.mk``. Sign-off's
equivalence check (``signoff run ... --only equiv``) passed on C's routed
netlist, copies and all, before the copies were kept.

The layout kept
---------------

E's routed clock path of the latest context word and of the latest register:

.. code-block:: text

   register g_lane[5].u_lane.u_mq_coder.g_context_word[27].word_mps$_DFF_P_/CLK, late arrival 3.410 ns
   lane feed 5  clock_lane_feed_5_1              clkinv_8     0.567  0.059  2.034    0.340    10   0.709
   clock gate   ..u_context_gate.u_cell_copy_2   sdlclkp_4    0.830  0.002  2.866    0.090    11   0.421
   clock gate   ...g_context_word[27].u_word_gate sdlclkp_4   0.542  0.002  3.410    0.030     7   0.177

   register g_lane[5].u_lane.u_mq_coder.write_label[4]$_DFFE_PP_/CLK, late arrival 3.534 ns
   lane feed 5  clock_lane_feed_5_1              clkinv_8     0.567  0.041  2.015    0.340    10   0.705
   clock gate   g_lane[5].u_lane.u_coder_gate    sdlclkp_4    0.605  0.001  2.621    0.020     1   0.150
   tree         clkbuf_0__000462_                clkinv_8     0.287  0.010  2.918    0.140     8   0.264
   tree         clkbuf_3_0__f__000462_           clkbuf_4     0.428  0.001  3.348    0.030     1   0.176
   tree         clkbuf_leaf_0__000462_           clkinv_8     0.181  0.006  3.534    0.080    15   0.152

The latest registers are now lane 5's coding registers, 3.511 to 3.534 ns.
Lane 5's feed reaches its coder gate at 2.02 ns, as lane 1's reaches its gates
at 2.01 ns, but the coder gate's 303 registers reach from the lane's context
words to its coder, 663 um apart in x (430 um in lane 1, whose coding
registers arrive by 3.405 ns), and the tree builder spends a ``clkbuf_4`` level
on the way to the farthest. The listed row ``clock_report`` gives 3.534 ns;
the grade's project checks now fail when a layout puts the latest register
later than the row's figure (``flow/clock_listed.py``). With the row at the
figure before the mend, 3.732 ns, the check failed on the layout of
``bd5e036``:

.. code-block:: text

   clock-listed: FAIL, the latest clk register arrives at 3.826 ns at the slow corner, later than the 3.732 ns that the row clock_report lists

Sign-off record
---------------

The record run built and judged every release of this checkout from a new
clone of commit ``26096f5``, with an empty build folder and the locked limits
beside the clone, while CI ran on another clone of the same commit::

    make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=6

It took 100 minutes and ended with ``signoff: no check failed that tb/pending
does not list``:

.. code-block:: text

   SIGNOFF OPEN photon_compressor (not signed off): 29 passed; open: structure; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN photon_compressor_full_rate (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   full-rate-checks: PASS
   SIGNOFF OPEN photon_compressor_budget (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   budget-checks: PASS
   SIGNOFF OPEN photon_compressor_saturate (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   saturate-checks: PASS
   SIGNOFF OPEN photon_compressor_90mhz (not signed off): 30 passed; open: structure; not applicable: rebuilt, levels, record
   clock-listed: PASS, the latest clk register arrives at 3.534 ns at the slow corner, no later than the 3.534 ns that the row clock_report lists
   speed-checks: OPEN, every check passed but clock_report, listed in tb/pending

Each structure check is open on its ``drivers`` item alone, listed for each
configuration. The size checks of releases 1.0 and 1.1 read against the
channel's new ceiling:

.. code-block:: text

   photon_compressor         size cells: 32351 cells (at most 74001), buffers and ties aside; 49334 planned
   photon_compressor_budget  size cells: 32373 cells (at most 74001), buffers and ties aside; 49334 planned

Release 1.5's figures, before (record of ``bd5e036``) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Latest register, slow corner, routed (``flow/clock_report.tcl``)
     - 3.826 ns (a context word)
     - 3.534 ns (a coding register of lane 5); context words by 3.410 ns
   * - Mean arrival, slow corner (``clock_latency_ns``)
     - 3.067 ns
     - 3.018 ns
   * - Setup at ss; hold at ff and ss
     - +0.124; +0.068, +0.414 ns
     - +0.196 (``scan_in[2]`` to a chain head); +0.052, +0.378 ns
   * - Port registers around the mean, every corner (scan and reset);
       sign-off's port skew
     - 59 ps (64 ps); 65 ps
     - 72 ps (86 ps); 73 ps
   * - Power, workload and dense run
     - 98.42 and 117.18 mW
     - 98.77 and 117.44 mW
   * - Lanes' share of the instance power, workload and dense run
     - 21.1 and 37.8 mW
     - 21.1 and 37.8 mW
   * - Static IR, workload and dense run
     - 1.50%, 1.50%
     - 1.50%, 1.50%
   * - Size, sign-off ``size`` (synthesized)
     - 55,055 (55,398)
     - 55,055 (55,398)
   * - Coverage, lines and branches; mutants, all and control
     - 99.4%, 98.7%; 100%, 95.0%
     - 99.4%, 98.7%; 100%, 95.0%
   * - Off-list instances; spare check's worst cell
     - 0 of 352,084; 117.91 um
     - 0 of 351,355; 117.91 um
   * - DRC; LVS
     - 0; pass
     - 0; pass

The five copies a lane add 40 ``sdlclkp_4`` and remove 32 ``clkbuf_8``. The
stream is unchanged (the RTL is unchanged; the main bench's runs pass on the
routed netlist in sign-off ``gatesim``), and sign-off's ``equiv`` proves the
routed netlist equal to the synthesized one. The record's routed DEF of
release 1.5 is byte for byte the working build's, from which the picture, the
hand-off views (``make speed-handoff``, ``handoff-check: PASS``) and the
integration figures come. ``runs/signoff.csv`` changed in release 1.5's rows
alone: setup and hold slack, power, cell area, wire length and timed
endpoints.

Not run: a ``--release`` run, since the release bars allow no open row.
