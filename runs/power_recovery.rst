Power recovery of the 90 MHz grade (release 1.5)
================================================

This record gives the power of the speed grade ``photon_compressor_90mhz``
before and after the power recovery of release 1.5: the breakdown of release
1.4 by unit and group, the estimate of each measure made from it, the measured
gain, the cost in cells and slack, and what failed on the way. Power figures are
those of sign-off's power check (typical corner, 11.111 ns, the locked macro
estimates), on the workload (``test=workload``) and on the dense run
(``test=dense``, ``make speed-dense-ir``). The tables by unit come from
``flow/power_breakdown.py`` on the instance table, the activity and the
report of those checks, with the routed netlist that they read::

   make speed-power-breakdown          # build/speed_90mhz/power_workload.rst and power_dense.rst
   python3 flow/power_breakdown.py --instances build/signoff/RUN/power/instances.tsv \
       --activity build/signoff/RUN/activity/activity.tcl --report build/signoff/RUN/report.json \
       --netlist build/speed_90mhz/final/photon_compressor.v

Release 1.4's tables come from a working build of tag ``v1.4`` (sign-off's
power check with ``--only power,ir`` on each run, 137.29 and 143.43 mW, the
figures of release 1.4's record). Release 1.5's come from the working build of
commit ``cdecbf2`` (sign-off of the grade and ``make speed-dense-ir``,
``NUM_CORES=8`` and 4). Every layout named below was built with ``NUM_CORES=8``
from a clean stage folder.

The instance table holds the SRAMs' Liberty power only; sign-off adds the locked
macro estimates, 46.80 mW on every run, so each table's total plus 46.80 mW is
sign-off's figure. A unit holds the cells of its hierarchy and the logic, repair
and tree buffers that mostly drive it; "clock network" is the clock gates,
clock buffers and inverters and the spine, "registers" every flop and latch
(their clock pins included).

Breakdown of release 1.4
------------------------

Workload, 137.29 mW (sign-off: clock network 25.70, sequential 47.74,
combinational 3.36, macros 60.50 mW):

.. code-block:: text

   unit                   registers  clock network mW  registers mW  combinational mW  total mW
   ingest and rounding    457        1.01              1.82          0.19              3.02
   stripe buffer          288        0.61              1.06          0.17              10.53 (8.69 SRAM)
   context window         491        0.82              1.81          0.25              2.88
   lane 0                 1389       2.43              4.96          0.82              8.21
   lane 1                 1389       2.37              4.87          0.38              7.61
   lane 2                 1389       2.27              4.84          0.22              7.34
   lane 3                 1389       2.47              4.84          0.21              7.51
   lane 4                 1389       2.28              4.84          0.22              7.33
   lane 5                 1389       2.48              4.84          0.21              7.53
   lane 6                 1389       2.34              4.85          0.20              7.39
   lane 7                 1389       2.34              4.84          0.21              7.39
   segment buffer         112        0.21              0.41          0.10              5.73 (5.01 SRAM)
   packer                 712        1.51              2.59          0.03              4.13
   control                510        0.68              1.17          0.03              1.87
   clock spine and feeds  0          2.01              0.00          0.00              2.01
   all                    13958      25.82             47.74         3.23              90.49 + 46.80

Dense run, 143.43 mW (clock network 25.57, sequential 48.84, combinational
8.52, macros 60.50 mW): the same registers; each lane 7.87 to 8.22 mW (clock
network 2.27 to 2.48, registers 4.91 to 4.95, combinational 0.62 to 0.81 mW);
ingest 3.48, stripe buffer 10.69, window 3.64, segment buffer 6.12, packer
4.38, control 1.88, spine 2.01 mW; all 96.63 + 46.80 mW.

Each lane's four gates share one enable and are open 92.6% of the cycles on the
workload and 91.9% on the dense run, in every lane. On the workload planes 3 to
7 are empty in most stripes, yet their lanes code as long as the others: a pass
starts when row 3's first word is written, about 500 cycles before the stripe
is complete, and the window uses a plane's emptiness only at a pass's start, so
a pass that starts before the stripe is complete codes every plane (design
review P1). The dense run differs from the workload by only 6.1 mW for that
reason. The standard cells take 76.8 mW of the workload's figure and 82.9 mW of
the dense run's (P2); the eight lanes take 60.3 and 64.4 mW of that, and their
registers 38.9 and 39.5 mW.

Estimates
---------

Each estimate is set against the breakdown above: a lane register costs about
3.5 uW at 92.6% open (4.84 mW over 1,389 registers), and its share of the lane's
tree about 1.7 uW; a clock gate's own clock pin costs about 0.05 pJ a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Measure
     - Estimate
     - Taken
     - Why
   * - Lane whose plane turns out empty stops for the rest of its pass
     - Closed about 1,540 of 2,048 cycles of a pass: about 5.4 mW a lane,
       about 24 mW on the workload (lanes 3 to 7), nothing on the dense run
     - yes
     - the largest item; needs no clock level
   * - A clock gate for each context word below the context gate
     - 448 flops of 1,389 clocked one word a cycle: about 2.3 mW a coding lane,
       less 0.27 mW for 64 gate pins, so about 2.0 mW a coding lane; about
       16 mW on the dense run and 9 mW on the workload
     - yes
     - the plan's measure; a closed lane stops its word gates with its context
       gate, so the idle cost of P3 does not arise
   * - Groups of four words
     - About 0.4 mW a lane less than word gates (28 flops and their hold
       multiplexers per write)
     - no
     - gains less, and failed the insertion target worse (below)
   * - FIFO storage clocked only for a push (the FIFO gate's enable)
     - 344 storage flops of 1,389, written in a few percent of cycles: about
       1.7 mW a coding lane, about 13 mW on the dense run and 7 mW on the
       workload
     - yes
     - no new gate and no new clock level: the lane's FIFO gate takes the
       push as its enable and its other registers move to the packer gate
   * - A clock gate for each FIFO entry below the FIFO gate
     - As above, a little more
     - no
     - put the entry registers at 4.0 ns (below)
   * - Decision registers of an idle lane hold still
     - Combinational power of lanes 3 to 7 is about 0.2 mW each on the
       workload: at most 1 mW
     - yes
     - one enable, no cells
   * - Gates for the window's, stripe buffer's, packer's and register block's
       register groups
     - Ingest, window, packer and control registers take 7.4 mW together;
       their idle groups perhaps a third: at most about 2.5 mW
     - no
     - each would add a gate level below a tap; both targets are met without
       them
   * - Tree sizing and downsizing by the timer's power recovery
     - The tree's 660 clkinv_8 take about 16 mW on the dense run; smaller
       cells would lengthen the insertion delay
     - no
     - the latest register is already over 3.5 ns (below); the power targets
       are met without it

Layouts tried
-------------

Each row is a routed layout of the grade, with sign-off's power check on both
runs where a figure is given. The measures were judged on these routed
layouts with sign-off's own power check, each about six minutes of layout and
eight of power, not with the timer's power report at placement.
The latest register and the mean are the project's clock report at the slow
corner, at the tree stage on the placement estimate and routed on extracted
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Layout
     - Workload mW
     - Dense mW
     - Latest register ns (tree / routed)
     - Finding
   * - Word gates (sdlclkp_1) and a gate for each FIFO entry (43 flops), below
       the lane gates' trees
     - 98.86
     - 118.1
     - 4.004 / 4.056
     - An entry gate drove 43 flops at 0.21 pF with a 1.0 ns delay and edge,
       below two tree levels; the FIFO's other registers were balanced to it
       at 3.97 ns. Dropped.
   * - Word gates below the tree builder's inverter pairs, no FIFO gates
     - 106.1
     - 130.2
     - 3.660 / 3.760
     - The word registers are the latest: feed 1.96, context gate 0.57, two
       inverters 0.70, word gate 0.43 ns (repair made it sdlclkp_4). Dense
       run 0.2 mW over.
   * - One clkbuf_8 per 16 word gates, word gates sdlclkp_1, spine stages of
       four clkinv_8
     - 
     - 
     - 3.830 / 3.902
     - The buffer took 0.52 ns and an sdlclkp_1 0.73 ns with 7 flops; four
       spine inverters gained 27 ps at the lane feed. Power not run.
   * - Groups of four words (16 gates of 28 flops) and 16 FIFO slices, driven
       straight from the lane gates
     - 
     - 
     - 3.897 / 3.957
     - A lane gate took 0.98 ns into 16 gate pins and a group gate 0.96 ns into
       28 flops. Power not run.
   * - Word gates at full drive behind one clkbuf_8 per 16, FIFO gate opened
       for a push, spine stages of four
     - 
     - 
     - 3.658 / 3.723
     - Feed 1.87, context gate 0.70, buffer 0.56, word gate 0.53 ns. Power not
       run; the spine went back to three inverters, since four gained too
       little to change it.
   * - The same with release 1.4's spine of three (release 1.5)
     - 98.16
     - 116.83
     - 3.687 / 3.732
     - Both power targets met; latest register 232 ps over 3.5 ns.

The bench found one fault on the way: a lane stopped in mid-pass left its
coding register (C, CT and the pending byte) in mid-codeword, so the next pass
started from them and two planes of the workload's third stripe came out one
word longer. The patch returns the register to INITENC when a pass's first
decision enters the coding stage with no decision behind it; after a pass that
ended normally it is there already.

Release 1.5
-----------

Workload, 98.16 mW (51.36 + 46.80; -39.1 mW, -28%):

.. code-block:: text

   unit                   registers  clock network mW  registers mW  combinational mW  total mW
   ingest and rounding    457        0.94              1.83          0.19              2.96
   stripe buffer          288        0.60              1.06          0.22              10.56 (8.69 SRAM)
   context window         492        0.98              1.82          0.26              3.06
   lane 0                 1392       1.57              2.45          0.83              4.86
   lane 1                 1391       1.43              2.31          0.37              4.11
   lane 2                 1390       1.20              1.88          0.18              3.25
   lane 3                 1390       0.85              1.20          0.12              2.17
   lane 4                 1399       0.76              1.14          0.10              2.00
   lane 5                 1393       0.63              0.83          0.08              1.54
   lane 6                 1390       0.53              0.82          0.08              1.43
   lane 7                 1390       0.55              0.82          0.08              1.46
   segment buffer         112        0.14              0.41          0.09              5.65 (5.01 SRAM)
   packer                 712        1.51              2.59          0.03              4.12
   control                510        0.70              1.17          0.04              1.91
   clock spine and feeds  0          2.28              0.00          0.00              2.28
   all                    13982      14.68             20.32         2.66              51.36 + 46.80

Dense run, 116.83 mW (70.03 + 46.80; -26.6 mW, -19%; sign-off: clock network
19.04, sequential 28.75, combinational 8.54, macros 60.50 mW): each lane 4.47
to 4.82 mW (clock network 1.47 to 1.57, registers 2.37 to 2.44 mW); the other
units as on release 1.4 within 0.1 mW; spine and feeds 2.28 mW. Static IR
1.50% on the dense run.

Open share of the gates, workload (dense run):

.. code-block:: text

   lane   lane gates   FIFO gate   each word gate
   0      92.6 (91.9)  2.7 (3.3)   1.6 (0.8-1.1)
   1      92.6 (91.9)  1.2         1.6
   2      75.2 (91.9)  0.8         1.6
   3      44.7 (91.9)  0.7         1.7
   4      40.3 (91.9)  0.7         1.7
   5-7    27.2 (91.9)  0.7         1.7

Measured gains against the estimates: the lanes fell from 60.3 to 20.8 mW on
the workload (-39.5 mW against about 40 mW estimated for the three measures
together) and from 64.4 to 37.5 mW on the dense run (-26.9 mW against about
29 mW). Lanes 5 to 7 are open 27.2% of the cycles (the stop comes about 500
decisions into a pass, and the lane then drains and reports); lanes 3 and 4
code their plane in the stripes where it is occupied. The spine and feeds rose
by 0.27 mW with the clkbuf_8 level. Cells: 55,313 synthesized against 59,652
(the word gates remove the context words' hold multiplexers; the layout adds 512
word gates and 32 clkbuf_8).

Timing: placed +0.330 ns at the slow corner (release 1.4: +0.290), the lanes'
FIFO count to the arbiter the worst, as before. Sign-off on the routed layout:
setup +0.116 ns at the slow corner (``scan_in[2]`` to a chain head, which has
no earliest input delay; release 1.4: +0.333), hold +0.099 ns at the fast
corner. The latest register is a context word at 3.732 ns routed, the
mean 3.028 ns; port registers within 145 ps of the mean (scan and reset
129 ps).

Latency
-------

The stream is release 1.3.1's word for word in every run of the main bench and
in the dense bench and its gap run (sign-off ``bench``). The time of each
output word was compared between release 1.4's and release 1.5's RTL in the
twelve runs of the main bench (a display on the bench's word handshake, not
committed): no word comes later, and every run has words that come earlier,
by up to 6 cycles on the workload and up to 2,536 cycles in the gaps run. A
stopped lane no longer writes its segment or its closing word, so the other
lanes' words wait less at the segment buffer and the window is held less. In
``+test=r8`` the bench times its register writes from the block's answers,
so the earlier packets moved one frame of the fourth round trip to the other
rounding setting; the stream matches the model for what the bench sent. The
plan asked that latency not change; it is not longer anywhere, and shorter in
most packets.
