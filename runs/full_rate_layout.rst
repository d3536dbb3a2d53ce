Full-rate derivative: first placement and closure
=================================================

These runs took the derivative (release 1.1's sources at eight lanes) from its
first synthesis to the layout settings of ``flow/config_full_rate.mk``. Each ran
``make full-rate-gds`` (or ``full-rate-place``) in a build folder of its own on
five or six threads, from the working tree between commits ``2b8d90d`` and
``9d9f153``: the scripts were those later committed in ``eaf844e`` and
``9d9f153``, and the settings of each run are given with it. Clock figures are
those of ``flow/clock_report.tcl`` at the slow corner, after the tree on
placement estimates and on the routed layout with OpenROAD's extraction. Setup
and hold slacks are the routed repair stage's own (``7_eco``), not sign-off's.

First placement
---------------

Synthesis at eight lanes gave 58,433 cells with 13,682 registers. The frozen
core holds them at 51.9% with every flop counted as its scan twin (671,909 um2
of cells, 1,522,640 um2 of macros). The macros landed at release 1.0's places
and orientations, and the grid gave the same feed points. Placement of 96,438
instances, taps included, took 2 minutes.

.. code-block:: text

   Floorplan: core 3855.72 x 1096.16 um (8382 sites, 403 rows), utilization 51.9%, aspect 3.52
   Floorplan: die 0 0 3875.96 1128.80, core 10.12 16.32 3865.84 1112.48
   worst slack max 1.334   (ideal clocks, slow corner, 5% derates, 0.4 ns uncertainty)
   g_lane[1].u_lane.fifo_count[0] -> u_segment_buffer.word_data[16]      +1.63
   u_ingest.frame_reciprocal[12] -> u_ingest.u_round.product[78]         +1.67
   g_lane[6].u_lane.u_mq_coder.reg_shift[0] -> g_lane[6].u_lane.hold     +1.69
   u_window.dec_valid -> g_lane[6].lane_valid                            +9.97  (worst window-to-lane path)

The paths from the stripe read data and the window's decisions to the eight
lanes, the known risk of the requirements, had nearly 10 ns to spare, so no
decision register was duplicated. The worst paths were the arbiter's, from the
lane FIFO counts to the segment write word. The placer spread the lanes over the
middle third in no particular order (lane centroids from west to east: 0, 4, 1,
3, 5, 7, 2, 6), with the segment arbiter among them. The floorplan and scan
check passed: utilization 52.4% against a target of 52%, seven core chains of
1,913 or 1,914 flops and 287 flops on the control clock.

The first routed layout of these settings met timing (setup +1.482 ns, hold
+0.112 ns, global route overflow cleared in repair, no router violation) and
missed only the clock report: latest register 3.659 ns against 3.5 ns, mean
3.090 ns, port registers within 0.148 ns of the mean.

Clock insertion delay
---------------------

The latest registers hang on lane clock gates. On the first layout the path
ran through three spine stages (1.37 ns at the third), a lane feed inverter
(0.57 ns), the gate (0.50 ns) and four tree levels (0.99 ns). The third spine
segment carried 13 loads, 0.41 pF with a 0.38 ns slew, since all eight lanes'
feeds hang on it, and the placer had left each gate by its enable logic, up to
400 um from its registers. Each attempt below changed one of these.

.. list-table::
   :header-rows: 1

   * - Settings
     - After the tree, estimate
     - Routed latest
     - Routed mean
     - Port registers
     - What it showed
   * - First layout
     - 3.506
     - 3.659
     - 3.090
     - -0.148
     - the cause above
   * - Gates moved to the middle of their registers
     - 3.512
     - 3.643
     - 3.159
     - -0.218
     - tree levels shorter, but one feed now drives four gates up to 700 um apart
       (0.73 ns)
   * - and spine stages of three ``clkinv_8``
     - 3.438
     - 3.617
     - 3.136
     - -0.155
     - kept
   * - and spine stages of four
     - 3.430
     - 3.650
     - 3.163
     - -0.315
     - no gain, port registers over 0.3 ns
   * - three-stage spine, feeds of two inverters in parallel
     - 3.361
     - 3.624
     - 3.132
     - -0.311
     - the heavier spine segment (22 loads, 0.59 pF) ate the feed's gain
   * - four-stage spine, feeds of two
     - 3.332
     - 3.619
     - 3.134
     - -0.284
     - the same
   * - one feed per gate, 32 on the segment
     - 3.867
     -
     -
     -
     - stopped: the segment is overloaded
   * - tree builder allowed to copy clock gates, or aiming at 0.3 ns slew
     - 3.430, 3.420
     -
     -
     -
     - stopped: no gain at the estimate
   * - spine repeaters 1150 or 1250 um apart
     - 3.518
     -
     -
     -
     - stopped: three segments, half the lanes fed early from the first

Each routed layout read 0.13 to 0.29 ns later than its estimate after the
tree, so estimates could rank these settings only roughly. The kept settings
(``CLOCK_SPINE_WIDTH = 3``, ``CLOCK_GATES_TO_SINKS = 1``) give the best routed
latest register with the port registers well inside 300 ps. The latest register
stays 0.117 ns over the project's 3.5 ns, which the README lists as open.
Sign-off's ``clock_latency_ns`` is the mean arrival, which meets its goal.

Lanes in plane order
--------------------

The plan places the lanes in plane order along the data flow. Three attempts
used regions built from queries on the netlist (``flow/lane_guide.tcl``):

.. list-table::
   :header-rows: 1

   * - Guidance
     - Placement
     - After the tree
     - What it showed
   * - Lane registers and clock gates by name, eight slots of 162 um over the
       core height
     - -3.700 ns, 123,073 instances
     -
     - the unnamed logic of each lane was pushed out of its slot
   * - The same slots with each lane's fan-in logic, found by tracing back from
       its registers (5,958 to 6,146 cells a lane, 116 shared and left free),
       regions released before repair
     - -1.670 ns (lane FIFO count to the arbiter across 1.3 mm); +1.851 ns after
       the tree's repair
     - latest 3.832 ns, mean 2.967 ns; global route overflow of 4,606 at its
       first pass
     - the arbiter's 32-bit buses from eight lanes in a row crowd the east end
   * - Two rows of four slots (``flow/config_full_rate_guided.mk``, here with
       feeds of two inverters)
     - +1.208 ns
     - latest 3.485 ns, mean 2.898 ns
     - 0.124 ns later than the same settings unguided (3.361 ns); not routed

Since every guided placement came out later at the tree than the placer's own,
the derivative is placed without regions, and the order of the lanes stays open
in the README.

Not checked in these runs: sign-off, hold at the fast corner beyond the repair
stage's own figure, and IR. The sign-off of the kept settings is recorded in
``full_rate_signoff.rst``.
