Full sign-off of the frozen RTL
===============================

This run judged the second routed layout (RTL and layout scripts of commit
``d93c50f``) with the sign-off configuration of commit ``6cf73dd``, which adds the
eight-lane extra bench and the better mutant tests, and wrote
``runs/signoff.csv`` with ``--record``::

    signoff run signoff/photon_compressor.toml -j 8 -D build=build/pnr --record --out build/pnr/signoff/final

It took 38 minutes on eight cores, 2,282 seconds of it in DRC. 28 checks passed in
all three modes and at all three corners. One failed:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        1 of 2 items passed
           fail clock_latency_ns: 3.7335 (at most 3.5)
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The goal is the specification's insertion-delay limit, which the locked limits
lack. It is listed in ``signoff/pending`` with its cause. The pending list was
written while this run was going, after it had read its inputs, so this run still
printed ``SIGNOFF FAIL``. A run of the ``clocks`` and ``goals`` checks alone on the
same layout then printed the item as ``[open: ...]``, so a full run ends in
``SIGNOFF OPEN``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed layout
     - This run
   * - Setup slack, slow corner (ns)
     - +1.701
     - +1.701
   * - Hold slack, fast corner (ns)
     - +0.097
     - +0.097
   * - Setup slack, scan modes, slow corner (ns)
     - +3.656
     - +3.004
   * - Mean clock arrival, slow corner (ns)
     - 3.734
     - 3.734
   * - Control mutants caught (%)
     - 70
     - 75
   * - Static IR drop (%)
     - 1.25
     - 1.25
   * - DRC markers
     - 0
     - 0

The scan-mode slack moved although the layout did not. The only change on the
timing side was a comment in the functional constraints, so the cause was not
found.

The project's own scripts on the same layout:

.. code-block:: text

   scan-shift: PASS, 8 of 8 chains shift (7 of 1,115 or 1,116 flops, 287)
   clock_report: FAIL clk insertion delay 3.957 ns at slow is over 3.500 ns
   offlist_count: 0 of 344,813 instances off the list
   reset-x (RTL): PASS
   reset-x (routed netlist): scan_out: FAIL, 437 samples unknown, the first at 210.0 ns

Not checked: the kit's density rules, and a rebuild of the layout at this commit.
The later changes to the layout scripts (the ECO stage's and the clock report's
extraction rules, and the outline's cell area fixed at its measured value) were
not rebuilt.
