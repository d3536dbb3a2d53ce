Sign-off of release 1.4
=======================

This run built and judged releases 1.0 and 1.1, the derivative's release 1.3
and its ECO release 1.3.1, and the 90 MHz speed grade, release 1.4, from a new
clone of commit ``4594e5a``, with an empty build folder and the locked limits
beside the clone::

    make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=5

Release 1.0 ended in ``SIGNOFF PASS`` with 29 checks passed, the ECO
``budget`` (release 1.1) with 30, the ECO ``saturate`` (release 1.3.1) with 30
and the speed grade (release 1.4) with 30 (rebuilt, levels, faults and record
had nothing to judge), and every project check of the four passed. Release
1.3's sign-off did not finish in that run: with three sign-offs at once the
machine ran out of memory, and the kernel stopped that sign-off's process
before it printed a verdict (``make[1]: *** [Makefile:415: full-rate-signoff]
Killed``). The rest of the run went on, and the project checks of release
1.3 (``make full-rate-checks``) and its dense run's power and IR passed. Release
1.3's sign-off was then run again on the same build, beside the grade's release
run, and did not rebuild it::

    make full-rate-signoff SIGNOFF_ARGS=--record NUM_CORES=5

It ended in ``SIGNOFF PASS`` with 30 checks passed in 50 minutes, with the
figures of the previous record: setup +1.718 ns, hold +0.126 ns, mean arrival
2.937 ns, port skew 244 ps, 1.25% of drop at 114.5 mW.

.. code-block:: text

   SIGNOFF PASS photon_compressor_full_rate: 30 passed; not applicable: rebuilt, levels, faults, record

The record's ``make`` took 122 minutes and ended with ``signoff: a check
failed``, the one failure being the stopped sign-off of release 1.3; every
other sign-off, project check and dense run in it passed (``full-rate-checks``,
``budget-checks``, ``saturate-checks``, ``speed-checks``, ``speed-equiv`` and
the dense runs' power and IR of releases 1.3, 1.3.1 and 1.4).

The routed DEFs of all five layouts are byte for byte those of the working
build, on which release 1.0's and 1.3's had been compared with the routed DEFs
of the previous release build after the routed repair stage changed. The run
added the rows of ``photon_compressor_90mhz`` to ``runs/signoff.csv``; the rows
of the other four configurations came out the same.

Release 1.4
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         the design has 59191 of the 130000 cells planned
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.4%, branches 98.7% by the design's own bench alone
   PASS  mutants      100% and 90% with the dense and saturate benches; 93.3% and 85.0% by the main bench alone
   PASS  frozen       4 of 4 items passed (ports, pins, pin order, outline against release 1.0's routed DEF)
   PASS  equiv        6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed; density not checked
   PASS  lvs          11 of 11 items passed
   PASS  goals        sustained_throughput_ratio 1, die_area_um2 4.3752e+06, bench_lanes 8, clock_latency_ns 2.899 (at most 3.5)
   SIGNOFF PASS photon_compressor_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at 11.111 ns is +0.333 ns at the slow corner (``scan_in[1]`` to the
chain head ``u_ingest.queue_entry[0][0]``), +1.061 ns at typical and
+1.337 ns at fast; hold is +0.051 ns at fast, +0.112 ns at typical and
+0.292 ns at slow. The mean ``clk`` arrival is 2.899 ns at the slow corner and
the port skew 81 ps. Power is 137.3 mW on the workload at 11.111 ns
(60.5 mW of it the SRAM estimates, 25.7 mW the clock), and the drop 1.50% on
``VDD``. The dense run read 143.4 mW and 1.50% (``make speed-dense-ir``). The
router left no violation and DRC found none.

The project's checks of release 1.4 (``make speed-checks``) passed:

.. code-block:: text

   Clock report: clk      slow     registers 13402  min 1.779  mean 2.899  max 3.370 ns  port registers  61, worst -0.081 ns at u_packer.queue_count[1]$_DFF_PP0_ (out_ready)
   Clock report: clk      slow     scan and reset port registers   9, worst -0.112 ns at u_core_reset.stage2$_DFF_PN0_ (rst_n)
   Clock report: PASS, insertion delay within 3.5 ns, port registers within 0.3 ns and scan and reset port registers within 0.5 ns
   offlist_count: PASS, no instance off the list
   scan-shift: PASS, 8 of 8 chains shift, 284 s in all
   reset-x: PASS after 437 core cycles
   Spare check: PASS, 65124 standard cells within 150 um of 138 complete clusters (worst 117.91 um)
   Revision check: PASS, the 8 bits of revision 0x00 are read from their tie cells, 5 s
   revision-runs: PASS, 9 of 9 runs read the expected ID, the slowest in 0.8 s, 10 s in all
   Base fingerprint: PASS, 354635 instances and 26 base layers match runs/base_fingerprint_90mhz.txt (169 s)
   saturate-long-run: PASS
   speed-checks: PASS

and ``make speed-equiv`` proved the synthesized and the placed netlist
``EQUIVALENT`` to the grade's RTL.

Releases 1.0, 1.1 and 1.3.1
---------------------------

.. code-block:: text

   SIGNOFF PASS photon_compressor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS photon_compressor_budget: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS photon_compressor_saturate: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures are those of the previous record (``release_131_signoff.rst``):
setup +1.567, +0.375 and +1.718 ns, hold +0.097, +0.098 and +0.126 ns, and
1.25% of drop on each. Every project check of the three passed (``budget-checks``,
``saturate-checks``, the clock reports, scan shifts and four-state reset runs).

Release run
-----------

After the record, with ``runs/signoff.csv`` as the record left it, the grade's
configuration was run with the release bars on the same build, beside release
1.3's second sign-off::

    signoff run signoff/photon_compressor_90mhz.toml --release -j 5 -D build=build --out build/signoff/speed_90mhz_release

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught; 85 % (at least 70), 17 of 20 caught, by the main bench
   PASS  drc          3 of 3 items passed, 2959 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS photon_compressor_90mhz: 31 passed; not applicable: rebuilt, levels, faults

It took 50 minutes. The release bars hold mutants to the main bench alone, which
leaves release 1.3.1's five survivors: the two control mutants that no bench
catches, and three in lanes 4 and 6 that the dense bench catches.

What was not run
----------------

* Release 1.3's sign-off ran twice on the record build; the first was stopped
  by the kernel for want of memory, as above, so release 1.3's verdict comes
  from the second run on the same, unrebuilt layout.
* ``make handoff`` was not run on the record build. Release 1.4's views were
  built and checked (``make speed-handoff``, ``handoff-check: PASS``) on the
  working build of ``eaa9621``, whose routed DEF is the record build's byte for
  byte.
* No ``--release`` run was made of releases 1.0, 1.1, 1.3 or 1.3.1 at this
  commit; their release runs are those of their own records.
