Sign-off of releases 1.3 and 1.3.1
==================================

This run built and judged releases 1.0 and 1.1, the derivative's base release
1.3 and its metal-only ECO ``saturate`` (release 1.3.1) from a new clone of
commit ``af5c719``, with an empty build folder and the locked limits beside the
clone::

    make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=8

It ended with ``signoff: every layout and check passed`` after 154
minutes. Release 1.0 ended in ``SIGNOFF PASS`` with 29 checks passed, the ECO
``budget`` in ``SIGNOFF PASS`` with 30, release 1.3 in ``SIGNOFF PASS`` with 30
and release 1.3.1 in ``SIGNOFF PASS`` with 30 (rebuilt, levels, faults and
record had nothing to judge). The run rewrote ``runs/signoff.csv``: the rows of
releases 1.0 and 1.1 came out the same, the derivative's rows are release
1.3's, and ``photon_compressor_saturate`` has rows of its own. Release 1.3's
routed DEF and release 1.3.1's are byte for byte those of the working build
(``spares_and_saturate.rst``).

Release 1.3
-----------

.. code-block:: text

   PASS  size          note: the design has 57901 of the 130000 cells planned
   PASS  frozen        ports, pins, pin_order, outline against release 1.0's routed DEF
   PASS  slack         setup +1.718 ns (func, ss), hold +0.126 ns (ff), +0.516 ns (ss)
   PASS  clocks        clk mean 2.937 ns at ss, port skew 0.244 ns
   PASS  ir            1.25%, 114.5 mW on the workload
   PASS  mutants       100% and 90.0% with the dense bench; 93.3% and 85.0% by the main bench alone
   PASS  drc           0 violations; density not checked
   SIGNOFF PASS photon_compressor_full_rate: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks of release 1.3 (``make full-rate-checks``) passed, and the
dense run's IR was 1.25% at 119.5 mW:

.. code-block:: text

   Clock report: clk      slow     registers 13402  min 1.657  mean 2.937  max 3.308 ns  port registers  61, worst -0.242 ns
   Clock report: clk      slow     scan and reset port registers   9, worst -0.243 ns
   Clock report: PASS, insertion delay within 3.5 ns, port registers within 0.3 ns and scan and reset port registers within 0.5 ns
        area: core 3855.72 x 1096.16 um, cells 730232 um2, macros 1522640 um2, utilization 53.3% (target 52%)
   offlist_count: PASS, no instance off the list
   scan-shift: PASS, 8 of 8 chains shift
   reset-x: PASS after 437 core cycles
   Spare check: PASS, 64355 standard cells within 150 um of 138 complete clusters (worst 117.91 um)
   Revision check: PASS, the 8 bits of revision 0x00 are read from their tie cells, 5 s
   revision-runs: PASS, 9 of 9 runs read the expected ID, the slowest in 0.8 s, 9 s in all
   Base fingerprint: PASS, 354780 instances and 26 base layers match runs/base_fingerprint.txt (143 s)
   full-rate-checks: PASS

Release 1.3.1
-------------

The ECO stage compared the rebuilt base with the fingerprint before it made an
edit, then used the same 33 spare cells as the working build:

.. code-block:: text

   ECO saturate: 74 nets to route again
   ECO saturate: cells 0 added, 0 removed, 0 moved, 0 resized
   Antenna check: 0 pins break a rule

   PASS  frozen        base_layers, clock_tree, ports, pins, pin_order, outline against release 1.3's routed DEF
   PASS  equiv         the ECO's netlist against the synthesized patched RTL
   PASS  bench         every run of the derivative's benches and +test=saturate on the patched copy
   PASS  slack         setup +1.718 ns (func, ss), hold +0.126 ns (ff), +0.516 ns (ss)
   PASS  clocks        clk mean 2.937 ns at ss, port skew 0.245 ns
   PASS  drc           0 violations; density not checked
   PASS  goals         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 76
   SIGNOFF PASS photon_compressor_saturate: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks of release 1.3.1 (``make saturate-checks``) passed, and the
dense run's IR was 1.25% at 119.5 mW:

.. code-block:: text

   Clock report: PASS, insertion delay within 3.5 ns, port registers within 0.3 ns and scan and reset port registers within 0.5 ns
   offlist_count: PASS, no instance off the list
   reset-x: PASS after 437 core cycles
   Revision check: PASS, the 8 bits of revision 0x01 are read from their tie cells, 4 s
   Spare check: PASS, 64355 standard cells within 150 um of 138 complete clusters (worst 117.91 um)
   saturate-long-run: PASS
   saturate-checks: PASS

Release run
-----------

On the same build, the release bars were then applied to the ECO's
configuration::

    signoff run signoff/photon_compressor_saturate.toml --release -j 8 -D build=build --out build/signoff/saturate_release

It took 44 minutes and ended in ``SIGNOFF PASS photon_compressor_saturate: 31
passed; not applicable: rebuilt, levels, faults``, with the lock check and the
record check (20 of 20 figures within 2% of ``runs/signoff.csv``) among the
passed. At a release the extra benches count for no coverage or mutant figure:
the main bench alone gave 99.4% of lines, 98.7% of branches, and 93.3% and
85.0% of the mutants.

Not run
-------

No release run was made of release 1.3's own configuration, which the record run
signed off. The hand-off views of release 1.3.1 were built and checked by
``make saturate-handoff`` on the working build of ``af5c719``, whose routed DEF
equals this build's, and not on this build.
