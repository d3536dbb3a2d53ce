First routed layout and full sign-off
=====================================

The layout was built with ``make gds BUILD=build/pnr`` from a clean export of
the RTL, on eight threads, and judged with ``signoff run
signoff/photon_compressor.toml -j 8 -D build=build/pnr``. The first run used the
RTL of commit ``1300ab1`` and the flow of ``4b61fa3``, the second the RTL and flow
of ``d93c50f``. A whole build from synthesis to GDS took about two and a half
minutes, a whole sign-off 38 minutes, most of it in DRC.

Flow figures
------------

Slack is in ns at the slow corner for setup and at the fast corner for hold. The
placement and tree figures rest on placement estimates, the global route figures
on the router's estimate, and the routed ones on extraction. SRAM timing is an
estimate, since its only view is typical.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Other
   * - Placement
     - +0.86
     - 0
     -
     - 47% utilization
   * - Clock tree and repair
     - +1.68
     - 0
     - +0.15
     - mean clock arrival 3.63 ns, latest 4.04 ns
   * - Global route
     - +1.66
     - 0
     - +0.15
     - 10 overflowing tracks, 125 antenna faults before repair, 3 after
   * - Detailed route
     - +1.65
     - 0
     -
     - 0 router violations, 0 antenna faults
   * - After ECO
     - +1.65
     - 0
     - +0.09
     - nothing to repair, mean clock arrival 3.30 ns, latest 3.74 ns

Sign-off of the first layout
----------------------------

The first run ended in SIGNOFF FAIL with 25 checks passed. Apart from the
testbench's mutant score (65% of the control mutants caught, against 70%), four
checks failed on the layout:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between:
                      scan_out[2], scan_out[3], scan_out[5], scan_out[6], scan_out[7]
   FAIL  drc          fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1854.80, 243.18)
   FAIL  goals        fail clock_latency_ns: 3.5186 (at most 3.5)
   ERROR record       runs/signoff.csv has no row for photon_compressor

The scan chains end on functional registers, so five ``scan_out`` ports shared
their net with the core. The tree step now gives each such port a ``buf_2`` of
its own. The DRC marker lay between an ``o21ai_0`` and an ``and2_0`` that abut,
so ``and2_0`` is now padded by a site on each side, like ``conb_1``.

The insertion delay goal is the mean clock arrival at the slow corner. The trunk
stages are slowed by their load rather than by wire resistance, so the trunk's
non-default rule was changed from double width and spacing to normal width and
triple spacing. On the netlist of the second run, extracted with the kit's rules,
that took the mean arrival from 3.77 to 3.50 ns and the latest from 4.24 to
3.96 ns. Quadruple spacing gave the same figures as triple.

The new RTL moved the SRAMs by 4 um, after which two supply bars of each segment
SRAM ran into straps of the other net. Such straps are now cut back from the
stub, and the stubs join only straps under their SRAM.

Sign-off of the second layout
-----------------------------

The second run ended in SIGNOFF FAIL with 28 checks passed, DRC, LVS, routing,
antenna, grid, macros, IR drop, slack, clocks and electrical among them.

.. code-block:: text

   FAIL  goals        fail clock_latency_ns: 3.7335 (at most 3.5)
   ERROR record       runs/signoff.csv has no row for photon_compressor

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, slow corner (ns)
     - +1.840
     - +1.701
   * - Hold slack, fast corner (ns)
     - +0.137
     - +0.097
   * - Mean clock arrival, slow corner (ns)
     - 3.519
     - 3.734
   * - Port register skew (ns)
     - 0.342
     - 0.211
   * - Static IR drop (%)
     - 1.43
     - 1.25
   * - DRC markers
     - 1
     - 0
   * - Utilization (%)
     - 46.9
     - 46.8

The tree of the second netlist is later by itself: before routing it read a mean
of 3.63 ns against 3.48 ns for the first netlist, with the same settings. Read
with sign-off's own parasitics, the second layout's mean is 3.73 ns, against
3.50 ns when the flow extracts it with the same rules, so part of the gap also
lies in the extraction.

Two more trees were tried on the second netlist and dropped, both judged with the
kit's rules after routing. Four taps gave a mean of 3.63 ns with the port
registers 0.58 ns ahead of it. Feeding the lane gates one stage earlier, from a
``clkbuf_8`` beside the last repeater of the first edge, gave 3.52 ns with the
port registers 0.33 ns ahead.

What was not checked
--------------------

The ``record`` check needs a committed ``runs/signoff.csv``, written by a run
with ``--record``, which was not made. Density rules were not run. The clock
report of the flow extracts with the kit's rules but still reads the mean
arrival about 0.23 ns earlier than sign-off, and the cause of that difference was
not found.
