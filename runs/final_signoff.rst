Sign-off of the release build
=============================

This run judged the layout of commit ``30bca16``, built from a new clone with an
empty build folder by one command::

    make signoff SIGNOFF_ARGS=--record

``make`` synthesized the design and took it through the layout flow to GDS in
four and a half minutes, ran the full sign-off on eight cores in 34 and a half
minutes, nearly all of it the DRC deck (2,069 s), which runs beside the other
checks, and then the project's own checks in three. It wrote
``runs/signoff.csv``, which is committed from that clone.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 381 s
   PASS  slack        66 of 66 items passed, 663 s
   PASS  clocks       24 of 24 items passed, 838 s
   PASS  exceptions   3 of 3 items passed, 838 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  lvs          11 of 11 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 2069 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS photon_compressor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

No check failed. The lock check (not quoted) had nothing to compare, because the
clone stood in a folder without the lock beside it. The same limits are
committed in ``signoff/photon_compressor.limits.toml``, and the lock check passed
in the work tree's full run of the layout before it (``runs/clock_tree.rst``). The kit's density rules were not run, since the block carries no
metal fill. The mutant run left five survivors, listed in its notes, among them
``hold_q`` stuck at 0 in ``context_window``, which no four-lane test reaches (see
the specification, section Known limitations).

The project's checks that ``make signoff`` runs after sign-off all passed:

.. code-block:: text

   Clock report: PASS, insertion delay within 3.5 ns, port registers within 0.3 ns and scan and reset port registers within 0.5 ns
   offlist_count: PASS, no instance off the list
   scan-shift: PASS, 8 of 8 chains shift, 111 s in all
   reset-x: PASS

.. list-table:: Main figures, with those of the frozen RTL's recorded run
   :header-rows: 1

   * - Figure
     - Frozen RTL, ``d93c50f``
     - This run
   * - Setup slack, slow corner (ns)
     - +1.701
     - +1.567
   * - Hold slack, slow and fast corner (ns)
     - not read, +0.097
     - +0.447, +0.097
   * - Setup slack, scan modes, slow corner (ns)
     - +3.004
     - +4.525
   * - Mean clock arrival, slow corner (ns)
     - 3.734
     - 2.756
   * - Latest ``clk`` register, slow corner (ns, clock report)
     - 4.174
     - 3.267
   * - Port registers from the mean, functional mode (ns)
     - 0.211
     - 0.201
   * - Clock pin slew, typical corner (ps)
     - not read
     - 118.9
   * - Static IR drop (%)
     - 1.25
     - 1.25
   * - Placed standard cells without taps and fill
     - not read
     - 35,795
   * - Lines and branches covered (%)
     - 99.1, 97.5
     - 99.3, 98.4
   * - Mutants caught, all and control (%)
     - 93.3, 75.0
     - 96.7, 80.0
   * - DRC markers
     - 0
     - 0

In shift mode sign-off also counts the chain ends as port registers of
``scan_out``. The farthest of them lies 0.973 ns from the mean, within the 1.2 ns
that the 40 ns period allows there.

Release run
-----------

The release bars were then applied to the same build, in the same clone, with
the recorded figures in place::

    signoff run signoff/photon_compressor.toml --release -j 8 -D build=build --out build/signoff/release

It took 37 minutes and ended as follows. Nothing was open, and the record check
compared the run's 20 figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 592 s
   PASS  lvs          11 of 11 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2152 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS photon_compressor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

On the same clone ``make handoff`` built the views and its check passed, and
``make ci`` passed in 14 minutes on four cores while the release run went on.
