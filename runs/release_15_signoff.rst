Sign-off of release 1.5
=======================

This run built and judged release 1.0, its ECO release 1.1 and the 90 MHz
grade's release 1.5 from a new clone of commit ``b47a874``, with an empty build
folder and the locked limits beside the clone::

    make -j2 signoff-channel signoff-speed SIGNOFF_ARGS=--record NUM_CORES=6

``signoff-channel`` and ``signoff-speed`` are two of the three chains of
``make signoff``; the third, ``signoff-full-rate`` (releases 1.3 and 1.3.1),
was not run in this session, since the whole of ``make -j2 signoff`` would
not have ended before the session's close. Instead the routed DEFs of releases
1.0, 1.3 and 1.3.1 were built from this checkout and from tag ``v1.4`` on the
same machine (``make gds``, ``make full-rate-gds``, ``make saturate-gds``) and
compared: each is byte for byte the same, so the changes of release 1.5 to the
shared scripts (``flow/clock_tree.tcl``, the ``Makefile``) leave those layouts
as release 1.4's record signed them off. Release 1.1 is built on release 1.0's
routed database by the unchanged ECO stage, and this run signed it off.

Release 1.0 ended in ``SIGNOFF PASS`` with 29 checks passed, the ECO
``budget`` (release 1.1) with 30 and release 1.5 with 31 (the fault check
among them; rebuilt, levels and record had nothing to judge). Every project
check of releases 1.0 and 1.1 passed (``budget-checks: PASS``). The run's
``make`` took 106 minutes.

.. code-block:: text

   SIGNOFF PASS photon_compressor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS photon_compressor_budget: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS photon_compressor_90mhz: 31 passed; not applicable: rebuilt, levels, record

Release 1.5
-----------

The grade's record sign-off, on the clone's build:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.373 % (at least 90), branches 98.732 % (at least 90)
   PASS  mutants      all 100 % (at least 85), 30 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   PASS  gatesim      24 of 24 items passed
   PASS  size         54982 cells (at most 1.95e+05), buffers and ties aside; 130000 planned
   PASS  equiv        6 of 6 items passed
   PASS  frozen       ports, pins, pin_order, outline: 0 changes
   PASS  power        98.16 mW on the run test=workload +period_ns=11.111, mode func, corner tt_025C_1v80
   PASS  ir           drop/VDD 1.5003 % (at most 3), drop/VSS 1.3461 %
   PASS  drc          ran 236 KLayout rules; 0 markers
   PASS  lvs          compared 352415 instances, 66340 nets and 154 ports
   PASS  slack        setup/func/ss_100C_1v60 0.11612 ns, scan_in[2] to u_ingest.queue_entry[3][0]$_DFFE_PP_/SCD
                      hold/func/ff_n40C_1v95 0.098664 ns, scan_in[1] to u_ingest.queue_entry[2][0]$_DFFE_PP_/SCD
                      hold/func/ss_100C_1v60 0.47675 ns, in_label[2] to a context word's scan input (lane 7)
   PASS  goals        5 of 5 items passed (power_mw at most 115.0, clock_latency_ns at most 3.5)
   PASS  faults       1 of 1 items passed (the word enable stuck at 0 fails the main bench)
   SIGNOFF PASS photon_compressor_90mhz: 31 passed; not applicable: rebuilt, levels, record

The mutant scores above count the dense and saturate benches; by the main
bench alone they are 96.7% and 90.0%. The one surviving control mutant is the
packer's ``issue_head && !header_count[3]`` stuck at 1, as in every release.

The project checks of the grade (``make speed-checks``) passed but one: the
clock report fails on the latest register, a context word at 3.732 ns at the
slow corner (mean 3.028 ns), over the 3.5 ns aim; this is the listed miss of
release 1.5 (``runs/power_recovery.rst``). The floorplan and scan check, the
off-list count (0 of 352,415), scan shift through all eight chains, the
four-state reset run, the spare check (62,812 cells within 150 um of 138
complete clusters, worst 117.91 um), the revision check and its nine ID runs,
the base fingerprint check against ``runs/base_fingerprint_90mhz.txt`` and the
saturate long run passed.

The equivalence of the grade's synthesized and placed netlists to its RTL was
proved (``make speed-equiv``, both proofs passing). The dense run's power
and IR (``make speed-dense-ir``): 116.83 mW, at most 130.0 by its goal, and
1.50% of drop. ``make speed-power-breakdown`` wrote both runs' tables, which
are those of ``runs/power_recovery.rst``: 51.36 mW of instance power on the
workload and 70.03 mW on the dense run, plus 46.80 mW of macro estimates.

The routed DEFs of release 1.0 and release 1.5 in this run are byte for byte
those of the working build of ``cdecbf2`` on which the README's figures were
first read. The run rewrote the grade's rows of ``runs/signoff.csv`` with
release 1.5's figures (power 98.16 mW, setup +0.116 ns, hold +0.099 ns,
55,313 synthesized cells); the rows of release 1.0 and release 1.1 came out the same.

Release run
-----------

On that build, after the record::

    signoff run signoff/photon_compressor_90mhz.toml --release -j 4 -D build=build --out build/signoff/release_90mhz

It ended in ``SIGNOFF PASS`` with 32 checks passed in 68 minutes, the lock,
faults and record checks among them (record: 20 of 20 figures within 2% of
``runs/signoff.csv`` as the record run wrote it); rebuilt and levels had
nothing to judge.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS photon_compressor_90mhz: 32 passed; not applicable: rebuilt, levels
