Sign-off of release 1.2.1
=========================

This run built and judged releases 1.0, 1.1 and the full-rate derivative from a
new clone of commit ``76f15bf``, which holds the derivative's new clock settings
(``clock_closure.rst``), with an empty build folder and the locked limits beside
the clone::

    make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=6

The whole command took 107 minutes and ended with ``signoff: every layout and
check passed``. Release 1.0 ended in ``SIGNOFF PASS`` with 29 checks passed, the
ECO ``budget`` in ``SIGNOFF PASS`` with 30, and the derivative in ``SIGNOFF PASS``
with 30 (rebuilt, levels, faults and record had nothing to judge). The run
rewrote ``runs/signoff.csv``: the rows of releases 1.0 and 1.1 came out the same,
and five of the derivative's changed (cell area, hold slack, power, setup slack
and wire length). Release 1.0's routed DEF is byte for byte that of release 1.2.

Derivative
----------

Each line below is from the derivative's report (``report.json``), in the order
the checks ended:

.. code-block:: text

   PASS  lock           0 s
   PASS  design         5 s
   PASS  size          39 s    the design has 57982 of the 130000 cells planned
   PASS  structure     89 s    11 nets with parallel drivers, all listed (spine stages and lane feeds)
   PASS  crossings    386 s
   PASS  equiv        400 s
   PASS  coverage     931 s    lines 99.4%, branches 98.7%, by the main bench alone too
   PASS  frozen      1194 s    ports, pins, pin_order, outline against release 1.0's routed DEF
   PASS  electrical  1201 s
   PASS  slack       1206 s    setup +1.653 ns (func, ss), hold +0.126 ns (ff), +0.448 ns (ss)
   PASS  routing     1322 s    3,016,862 um of wire, 0 router violations
   PASS  bench       1330 s    bench_pixels_per_cycle 1.0, bench_lanes 8
   PASS  placement   1338 s    64,317 placed cells
   PASS  power       1486 s    114.2 mW, 50.4 mW of it the SRAM estimates
   PASS  clocks      1887 s    clk mean 2.959 ns at ss, port skew 0.132 ns
   PASS  ir          1915 s    1.25% (22.5 mV)
   PASS  lvs         2160 s
   PASS  mutants     2325 s    100% and 90.0% with the dense bench; 93.3% and 85.0% by the main bench alone
   PASS  drc         3370 s    0 violations; density not checked
   PASS  goals          0 s    sustained_throughput_ratio 1.0, clock_latency_ns 2.959
   SIGNOFF PASS photon_compressor_full_rate: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks on the derivative's layout (``make full-rate-checks``) all
passed, the clock report among them, and the power and IR run from the dense
bench (``make full-rate-dense-ir``) passed:

.. code-block:: text

   Clock report: clk      slow     registers 13402  min 1.746  mean 2.959  max 3.394 ns  port registers  61, worst -0.069 ns
   Clock report: clk      slow     scan and reset port registers   9, worst -0.072 ns
   Clock report: clk      fast     registers 13402  min 0.654  mean 1.080  max 1.258 ns  port registers  61, worst +0.028 ns
   Clock report: PASS, insertion delay within 3.5 ns, port registers within 0.3 ns and scan and reset port registers within 0.5 ns
        area: core 3855.72 x 1096.16 um, cells 715425 um2, macros 1522640 um2, utilization 53.0% (target 52%)
        scan: scan_en reaches 13682 flops, at most 32 on one net (port net scan_en)
   check_floorplan: all checks passed
   offlist_count: .../full_rate/final/photon_compressor.def: 353097 instances, 7 macros, 0 off the list in 0 cells
   scan-shift: PASS, 8 of 8 chains shift, 329 s in all
   reset-x: PASS
   full-rate-checks: PASS
   PASS  ir           2 of 2 items passed    1.25% (22.5 mV), 119.3 mW on the dense run

The two control mutants that survive are the same as in releases 1.0, 1.1 and
1.2. ``make mutant-proofs`` proves the coder's harmless after reset, and the
packer's harmless on a condition that no proof covers (``mutant_tests.rst``).

Release run
-----------

On the same build, the derivative's configuration with the release bars, on six
cores, with the locked limits beside the clone::

    signoff run signoff/photon_compressor_full_rate.toml --release -j 6 -D build=build --out build/signoff/full_rate_release

It took 56 minutes. Every check ran and passed, the lock check (3 of 3 items: no
locked file missing or changed, no pending row off the locked list, the locked
limits included) and the record check (20 of 20 figures within 2% of the
``runs/signoff.csv`` that the record run wrote) among them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  equiv        6 of 6 items passed, 567 s
   PASS  frozen       4 of 4 items passed, 600 s
   PASS  bench        16 of 16 items passed, 866 s
   PASS  slack        66 of 66 items passed, 878 s
   PASS  clocks       24 of 24 items passed, 1442 s
   PASS  ir           2 of 2 items passed, 1959 s
   PASS  lvs          11 of 11 items passed, 2211 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  drc          3 of 3 items passed, 3328 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS photon_compressor_full_rate: 31 passed; not applicable: rebuilt, levels, faults

Hand-off and picture
--------------------

``make handoff NUM_CORES=4`` on the same build took 6 minutes and passed the
view check for all three releases. The views carry ``76f15bf-dirty``, since the
record run had rewritten ``runs/signoff.csv`` in the clone. The derivative's
``clk`` at the slow corner reads 1.748 to 3.397 ns in its view against 1.746 to
3.394 ns in the clock report, and at the fast corner 0.655 to 1.259 ns against
0.654 to 1.258 ns. ``make doc/layout_full_rate.png`` on the same build wrote the
README's picture of the derivative.

Not run on this build: the kit's density rules, which no configuration runs.
