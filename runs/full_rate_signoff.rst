Sign-off of release 1.2
=======================

This run built and judged releases 1.0, 1.1 and the full-rate derivative from a
new clone of commit ``9734791``, with an empty build folder and the locked
limits beside the clone, so that the lock check ran for each configuration::

    make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=6

Release 1.0's layout came first. The derivative's layout was built beside it,
and release 1.0 and the ECO ``budget`` were then signed off in turn while the
derivative was signed off beside them, each sign-off on six cores. The whole
command took 98 minutes; its largest process held 10.9 GB. The run rewrote
``runs/signoff.csv`` with the same content as the committed file.

The same command on a new clone of commit ``ac729f6`` (recorded in commit
``953de2f``) wrote the same ``runs/signoff.csv`` and the same layouts and
figures, except that the derivative's mutant run caught 17 of 20 control
mutants there: the dense bench's gap run, which catches an eighteenth, came in
the commits between (see below).

Derivative
----------

The derivative's layout took 7 minutes from synthesis to GDS, and its sign-off
56 minutes, most of it the DRC deck, which runs beside the other checks. Each
line below is from its report (``report.json``), in the order the checks ended:

.. code-block:: text

   PASS  lock          0 s
   PASS  design        3 s
   PASS  size         22 s    the design has 57982 of the 130000 cells planned
   PASS  structure    46 s
   PASS  bench       145 s    bench_pixels_per_cycle 1.0, bench_lanes 8
   PASS  equiv       223 s
   PASS  crossings   263 s
   PASS  coverage    486 s    lines 99.4%, branches 98.7%, by the main bench alone too
   PASS  frozen      600 s    ports, pins, pin_order, outline against release 1.0's routed DEF
   PASS  grid        842 s
   PASS  placement   862 s    63,679 placed cells
   PASS  power       878 s    113.7 mW, 50.4 mW of it the SRAM estimates
   PASS  antenna     974 s
   PASS  parasitics 1096 s
   PASS  electrical 1100 s
   PASS  slack      1124 s    setup +1.680 ns (func, ss), hold +0.006 ns (ff)
   PASS  macros     1125 s
   PASS  corners    1126 s
   PASS  routing    1268 s    3,015,852 um of wire, 0 router violations
   PASS  rtl        1394 s
   PASS  exceptions 1520 s    26 exceptions
   PASS  constrained 1521 s
   PASS  clocks     1522 s    clk mean 3.147 ns at ss, port skew 0.285 ns
   PASS  sdc        1522 s
   PASS  ir         1541 s    1.25% (22.5 mV)
   PASS  gatesim    1545 s
   PASS  mutants    2019 s    100% and 90.0% with the dense bench; 93.3% and 85.0% by the main bench alone
   PASS  lvs        2063 s
   PASS  drc        3350 s    0 violations; density not checked
   PASS  goals         0 s    sustained_throughput_ratio 1.0
   SIGNOFF PASS photon_compressor_full_rate: 30 passed; not applicable: rebuilt, levels, faults, record

The mutant run with the dense bench and its gap run leaves two survivors in
control logic, the same two as in releases 1.0 and 1.1: ``reg_valid`` stuck at 1
as the condition of ``if (reg_last)`` in ``g_lane[1].u_lane.u_mq_coder.b_reg``,
and ``issue_head && !header_count[3]`` stuck at 1 in ``u_packer.last_word``. The
dense bench catches the two that the main bench leaves in lanes 4 and 6 (the
context states' write address and the flush length), and its gap run
``+test=dense +seed=5 +pix_gap=80 +out_gap=20`` catches a third::

   95,control,caught,"photon_compressor_dense_tb.test=dense,seed=5,pix_gap=80,out_gap=20",".../rtl/coder_lane.sv:340: g_lane[4].u_lane.raw_take stuck at 1 as the condition of 'end else if (raw_take) begin', in the logic of g_lane[4].u_lane.raw_bits"

That mutant loads lane 4's raw bits on every tick of the lane's clock. That
differs from the design only when decisions stop inside a pass, which the
full-rate dense run never does; the gap run stops them with 80% idle input
cycles. A copy with the mutant placed by hand passes with 70% idle input cycles
and fails with 75% and more. The release bars count the main bench alone (93.3%
and 85.0%, over the bars of 85% and 70%), as the report's notes say.

Release 1.0 ended in ``SIGNOFF PASS`` with 29 checks passed, the lock check
among them, and the ECO in ``SIGNOFF PASS`` with 30 passed. Every project check
on their layouts passed (``budget-checks: PASS``, off-list count 0 on both).

The project's checks on the derivative's layout (``make full-rate-checks``) and
its power and IR run from the dense bench (``make full-rate-dense-ir``):

.. code-block:: text

   Clock report: clk      slow     registers 13402  min 1.756  mean 3.147  max 3.624 ns  port registers  61, worst -0.281 ns
   Clock report: clk      slow     scan and reset port registers   9, worst -0.284 ns
   Clock report: FAIL clk insertion delay 3.624 ns at slow is over 3.500 ns
        area: core 3855.72 x 1096.16 um, cells 712186 um2, macros 1522640 um2, utilization 52.9% (target 52%)
        macros: 7 macros at the places and orientations of .../layout/results/sky130hd/photon_compressor/base/3_3_place_gp.def
        scan: scan_en reaches 13682 flops, at most 32 on one net (port net scan_en)
   check_floorplan: all checks passed
   offlist_count: .../full_rate/final/photon_compressor.def: 352512 instances, 7 macros, 0 off the list in 0 cells
   scan-shift: PASS, 8 of 8 chains shift, 282 s in all
   reset-x: PASS
   full-rate-checks: FAIL
   PASS  power        4 of 4 items passed    118.8 mW on the dense run
   PASS  ir           2 of 2 items passed    1.25% (22.5 mV)

The clock report's latest register, 0.124 ns over its 3.5 ns, is the one project
check that failed, so ``make signoff`` ended with ``signoff: a check failed``.
It is open in the README, with the attempts at its cause in
``full_rate_layout.rst``. The sign-off command takes an open item only under one
of its own checks, and refused a row for the project's clock report with
``SIGNOFF ERROR``, so this miss stands in the README and not in
``signoff/pending``. The routed repair split two scan enable nets of 41 and 34
enables, which brought the widest to 32.

Release run
-----------

On the same build, the derivative's configuration with the release bars, on six
cores, with the locked limits beside the clone::

    signoff run signoff/photon_compressor_full_rate.toml --release -j 6 -D build=build --out build/signoff/full_rate_release

It took 50 minutes, and its largest process held 10.9 GB. Every check ran and
passed, the lock check (3 of 3 items: no locked file missing or changed, no
pending row off the locked list, the locked limits included) and the record
check (20 of 20 figures within 2% of ``runs/signoff.csv``) among them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  bench        16 of 16 items passed, 486 s
   PASS  frozen       4 of 4 items passed, 690 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  slack        66 of 66 items passed, 970 s
   PASS  clocks       24 of 24 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  lvs          11 of 11 items passed, 1833 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2989 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS photon_compressor_full_rate: 31 passed; not applicable: rebuilt, levels, faults

With the release bars the mutant run counts the main bench alone, so it lists
five survivors: the two control survivors above, ``raw_take`` in lane 4, and in
the draw over all modules bit 5 of the context states' write address in lane 4
and ``packer_position[2]`` stuck at 0 in lane 6's flush length. That is 28 of
30 and 17 of 20, over the bars of 85% and 70%. The rtl check notes that 17 of
41,517 compare points, sum bits of the rounding adder, rest on 20,000 random
cycles and not on a proof.

.. list-table:: Main figures of the derivative beside release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
   * - Synthesized cells (sign-off ``size``), registers (synthesis log)
     - 32,383, 8,083
     - 58,426, 13,682
   * - Placed standard cells (sign-off ``placement``)
     - 35,661
     - 63,679
   * - Utilization, cells and macros over the core, at the floorplan
     - 45.2%
     - 51.9%
   * - Setup slack, functional, slow corner (ns)
     - +0.375
     - +1.680
   * - Hold slack, fast corner (ns)
     - +0.098
     - +0.006
   * - ``clk`` mean arrival, slow corner (ns)
     - 2.764
     - 3.147
   * - Latest register, slow corner (ns, clock report)
     - 3.303
     - 3.624
   * - Pixels per cycle, workload, and dense run
     - 0.538, not run
     - 1.000, 1.000
   * - Power, workload (mW)
     - 74.9
     - 113.7
   * - Static IR drop, workload (%)
     - 1.25
     - 1.25
   * - Wire length (um)
     - 1,925,761
     - 3,015,852
