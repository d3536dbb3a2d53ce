Clock insertion delay
=====================

The recorded layout of commit ``d93c50f`` met every sign-off check but the
insertion-delay goal: a mean ``clk`` arrival of 3.73 ns at the slow corner
against 3.5 ns, with the latest register at 4.17 ns. This record follows the
delay to its cause and gives each attempt at the tree stage, where it takes a
few minutes, and on the routed layout.

The clock report first
----------------------

``flow/clock_report.tcl`` read the recorded layout's mean arrival 0.23 ns earlier
than sign-off. Its derates and the clock port's driving cell were those of the
constraints, as in sign-off, so the gap lay in the parasitics:

* The technology LEF gives the cuts no resistance, and the flow's own value for
  via3 is a ninth of the kit's resistor models (0.38 against 3.41 ohm). The
  spine runs on met3 and met4, so every stage crossed such cuts. Setting the
  kit's cut resistances took the mean from 3.502 to 3.572 ns.
* With sign-off's own SPEF read into the report, the mean was 3.7336 ns, which is
  sign-off's figure. The remaining 0.16 ns was the router's own extraction, which
  reads lower than OpenROAD's on the same layout and rules.

A routed stage is now extracted at each corner by ``flow/extract.tcl`` in
OpenROAD, with the kit's cut resistances, before the report reads it. On the
recorded layout the report gives a mean of 3.734 ns against sign-off's
3.7335 ns, and a latest register of 4.174 ns.

Cause
-----

With sign-off's parasitics, the clock path to the latest register of the
recorded layout was:

.. code-block:: text

   clk (in)                          0.145
   clock_repeater_0..2 (clkinv_8)    1.237   trunk to the core's centre
   clock_gate_driver (clkinv_8)      1.864   one inverter for all four lane gates
   u_clock_gate (sdlclkp_4)          2.467
   clkbuf_0 .. clkbuf_leaf (6 cells) 4.147   two of them clkbuf_2 with one load each

Three things added up. The trunk was balanced: every tap was reached through the
core's centre, so the west half took its clock after a 2,000 um detour (the taps
received it at 2.34 ns). Each lane's single clock gate drove 1,340 registers, and
the trees below the gates and the two taps were five and six levels deep. The
tree builder sized its cells by load, so stages with one load were ``clkbuf_1``
or ``clkbuf_2``, each 0.27 to 0.30 ns at the slow corner.

Attempts
--------

Each attempt kept what the one before had gained.

1. Four clock gates per lane with one enable (context table, coder, packer,
   output FIFO), in the RTL (commit ``ee75b9d``), and a spine of single
   ``clkinv_8`` stages running east from the pin with a tap on each of its four
   segments, in place of the balanced trunk. The bench passes and the netlist is
   proved equal to the RTL.
2. Two ``clkinv_8`` in parallel for each spine stage, each branch (taps, lane
   feeds, port taps) through one ``clkinv_8`` that sits on the spine, so the spine
   carries no branch wire, and the port registers of each edge on a tap of their
   own, delayed to the mean arrival by ``clkbuf_2`` stages.
3. The delay stages ahead of the port tap's inverter rather than behind it,
   where one of them had to drive the tap's long wire; a single first spine
   stage, since the clk port's driver felt the doubled input; and the tree
   builder held to drive 4 and 8 cells with a slew aim of 0.21 ns (commit
   ``3e915e0``).
4. The port registers found as sign-off finds them, by the timed paths from and
   to every data port under the functional constraints, in place of the fan-out
   of the stream ports alone. Sign-off had found 73 where the flow had 61: the
   heads and ends of the scan chains and a reset synchroniser, eight of which lay
   over 500 ps from the mean. Each ``scan_out`` is now gated by ``scan_en``, so
   the chain ends leave no functional path, and the other port registers go on
   the port taps unless a lane gate clocks them.

.. list-table:: Slow corner unless noted. "Tree" is the tree stage on placement
   estimates; "routed" is the routed layout with OpenROAD's extraction. Slacks at
   the tree stage and after the ECO stage are the flow's own; the others are
   sign-off's.
   :header-rows: 1

   * - Layout
     - Levels below gates and taps (registers)
     - Mean arrival (ns)
     - Latest register (ns)
     - Worst port register from the mean (ns)
     - Hold buffers
     - Setup / hold slack (ns)
   * - Recorded, ``d93c50f``, routed
     - 5: 5,047, 6: 2,761
     - 3.734
     - 4.174
     - -0.099 (61 registers)
     - 132
     - +1.701 / +0.097
   * - Attempt 1, tree
     - 2 to 6
     - 3.219
     - 3.841
     - -0.030 (61)
     - 290
     - +1.636 / +0.150
   * - Attempt 2, tree
     - 2 to 5
     - 2.812
     - 3.574
     - +0.591 (61)
     - not read
     - not read
   * - Attempt 3, tree
     - 1 to 6, 3 or 4 for 7,299 of 7,808
     - 2.741
     - 3.240
     - +0.041 (61)
     - 215
     - +1.632 / +0.150
   * - Attempt 3, routed
     - the same
     - 2.780
     - 3.328
     - -0.158 (61); sign-off: 1.041 over 73, 8 over 0.5
     - 215
     - +1.578 / +0.099
   * - Attempt 4, routed
     - 1: 30, 2: 40, 3: 1,832, 4: 5,657, 5: 249
     - 2.801
     - 3.255
     - -0.161 (61 stream), -0.181 (9 scan and reset)
     - 202
     - +1.840 / +0.057

Attempt 4 is the layout of commit ``da640e5``. Its setup and hold slacks are
those of sign-off's timing checks on that layout (``--only timing,structure``),
which all passed. A full sign-off of the same layout then passed every check but
two: ``antenna``, on one SRAM data pin with a met4 ratio of 4,025 against 400,
which the router's own check had passed, and ``record``, whose figures had moved.
The ECO stage now runs the open antenna check and puts a diode beside each pin
that it names. The full sign-off of a clean checkout is recorded in
``final_signoff.rst``.

In attempt 2 one port tap's first delay stage, a ``clkbuf_2`` behind the tap,
drove 660 um of wire and put 40 registers 0.59 ns late. Attempt 3 moved the
stages ahead of the inverter. In attempt 4 the sign-off timing checks found one
output hold miss of 0.8 ps at the fast corner in shift mode, from a chain end to
its ``scan_out``: the functional constraints hold ``scan_en`` low, so the flow
never repairs that path. A ``dlygate4sd1_1`` now stands between each
``scan_out`` gate and its port buffer, and the three cells are kept from the
repairs, which had dropped the first delay gate. The heads of the chains moved
to free-running flops beside the ``scan_in`` pins, so that no lane gate clocks a
port register.

Not done: moving the lane clock gates' registers closer together by placement
regions. The trees below the gates are three or four levels deep without it,
and the latest register is 0.25 ns inside the limit.
