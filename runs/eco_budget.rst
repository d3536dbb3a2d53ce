Functional ECO budget
=====================

Release 1.0 sends plane 0 raw in most stripes at 0.2 and 0.3 photons per pixel,
although the whole codeword would fit its 256-byte share: 23.3% more segment
bytes than an unbounded coder at 0.2 photons per pixel and 15.8% at 0.3. The
keep test estimates bytes as a seventh of the renormalisation shifts, reserves 30
shifts, and decides at sample 256, where the raw remainder of 224 bytes leaves 30
bytes for the first 256 decisions. The ECO ``budget`` replaces that test on the
routed database of release 1.0, and its layout is release 1.1.

Rule
----

The lane now counts the BYTEOUTs of decisions 0 to ``j - 2`` of the pass, which
is what the flush sends for them, adds a reserve of 6 bytes for decisions
``j - 1`` and ``j`` and the flush and the raw remainder, and codes decision ``j``
while the sum is at most 256. The count is a register of the decisions that
have left the coder's register stage plus the step of the one in it, so it is the
same for any gaps or window holds. The specification proves that 6 bounds every
segment to 256 bytes (section "Budget rule of release 1.1").

The keep decision and the reserve were chosen from the model with the RTL's own
rule, over the 16-stripe workload. Seed 2026 chose the rule and seed 4051 was not
used to choose it. Loss against the unbounded coder, in percent at 0.1, 0.2 and
0.3 photons per pixel (``python3 model/budget_loss.py --sweep`` of the patched
copy):

.. list-table::
   :header-rows: 1

   * - Keep decision
     - Reserve
     - Seed 2026
     - Seed 4051
   * - 256
     - 6
     - 0.0, 0.0, 12.3
     - 0.0, 0.0, 15.2
   * - 256
     - 9
     - 0.0, 16.9, 15.8
     - 0.0, 14.8, 16.4
   * - 384
     - 6
     - 0.0, 0.0, 0.8
     - 0.0, 0.0, 1.9
   * - 384
     - 7
     - 0.0, 0.0, 5.3
     - 0.0, 0.0, 5.8
   * - 512
     - 6
     - 0.0, 0.0, 0.8
     - 0.0, 0.0, 0.9
   * - 512
     - 9
     - 0.0, 0.0, 2.6
     - 0.0, 0.0, 3.8
   * - 768
     - 6
     - 0.0, 0.0, 0.0
     - 0.0, 0.0, 0.0

A keep decision at 256 misses the 5% target whatever the reserve. 512 meets it on
both seeds with the proved reserve and keeps the raw store at 16 words (samples 0
to 511 in words 48 to 63). 768 would lose less but needs 24 raw-store words.

The testbench on the patched RTL found one fault that the rule did not cause.
The guard that keeps codeword words out of the raw store before the keep decision
took the index of the next pass's first decision for the flush that it met in the
word packer, and blocked the flush word of a 203-byte codeword (``r8``). Flush
bytes are now never blocked (``doc/design_review.rst``, B5).

The ECO stage
-------------

``make budget-eco`` starts from release 1.0's routed database as ``make``
rebuilds it, the same DEF byte for byte as release 1.0's. ``flow/eco_cones.py``
compares three netlists: release 1.0's synthesized netlist, the patched RTL
synthesized by the same script, and the routed layout's own connections. It
simulates all three from the registers, ports and macro outputs with the same
131,072 random patterns a net, calls a register changed when its next state has
no equal in the layout, and copies only the gates whose function the layout
lacks, joined to the layout's own nets. It then removes every cell that drives
nothing, over and over, and restitches the chains. ``flow/eco_budget.tcl``
applies the edits in the router, repairs slew and capacitance on the new nets,
legalizes the new cells with every other cell locked, reroutes only the touched
nets, repairs setup and hold where they miss, puts the fill back and extracts.
The open antenna check of the routed wires then found no pin over its ratio, so
no diode round ran.

.. code-block:: text

   eco_cones: 1814 registers changed (0 of them by their bus), 36 added, 48 removed
   eco_cones: 2874 gates copied, 1818 register pins rewired
   eco_cones: chains before 1116 1116 1116 1115 1115 1115 1115 287
   eco_cones: chains after 1114 1113 1114 1114 1114 1114 1113 287
   ECO budget: 2929 cells added, 3064 removed, 1 moved, 5790 nets to route again
   ECO budget: routed slow setup wns  -0.904 tns  -11.594 ns, hold wns   0.475 tns    0.000 ns
   ECO budget: after  slow setup wns   0.012 tns    0.000 ns, hold wns   0.475 tns    0.000 ns
   ECO budget: 5874 nets rerouted in all

The 36 new ``coded_bytes`` registers are scan flops on the leaves of their lane's
``u_coder_gate`` tree, and each takes the reset buffer that the other flops on its
leaf use. The 48 ``quotient`` and ``remainder`` registers left their chains, the
new ones joined the nearest chain, and three flops moved between chains, so the
core chains hold 1,113 or 1,114 flops with their heads and ends unchanged. Most
changed registers are the lane FIFO's entries: their data come through a
multiplexer whose select, the raw-store word, changed with the keep decision, so
every FIFO data multiplexer is new (1,592 ``a22o`` cells removed and as many
added). The changed registers themselves keep their cells and places.

Attempts
--------

Each attempt below was judged by the sign-off command or the stage's own
report, and the fix went into the next one.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seen
     - Cause and fix
   * - Layout nets named after their driver instance
     - the equivalence check failed on 527 registers
     - Release 1.0's repairs had moved 101 inverters that keep their synthesis
       names but not their function. The comparison now simulates the layout's
       own connections.
   * - 32,768 patterns a net
     - the equivalence check failed on twelve registers that the comparison took
       for unchanged
     - Too few patterns to tell some changed next states apart. 131,072 patterns
       find every changed register.
   * - New flops on the nearest reset net
     - removal failed at all 36 new flops
     - The reset tree is balanced to its leaves. Each new flop now takes the reset
       buffer of the flops on its own clock leaf.
   * - Full sign-off of the first complete layout
     - ``parasitics`` failed (101 nets partly annotated), and ``power`` and ``ir``
       could not read the parasitics
     - The new registers' names were stored with bare brackets, where the DEF
       reader stores every other register's escaped, so timing missed their pins.
       The names are now stored escaped, and the three checks pass.
   * - The floorplan and scan check on the routed layouts
     - nine failures on the ECO's layout and the same nine on release 1.0's
     - The check was written for placed layouts. It now leaves fill cells out of
       the utilization, follows the chains through the hold repair's delay
       buffers, and bounds the scan flops on one enable net.

Results
-------

The release build was made from a new clone of commit ``7aa8da8`` with an empty
build folder by ``make signoff SIGNOFF_ARGS=--record``. Release 1.0's part gave
the same routed DEF as release 1.0, byte for byte, ended in ``SIGNOFF PASS`` and
wrote the same figures to ``runs/signoff.csv``. The ECO's part:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   PASS  crossings    8 of 8 items passed, 181 s
   PASS  power        4 of 4 items passed, 495 s
   PASS  frozen       7 of 7 items passed, 515 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  slack        66 of 66 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 731 s
   PASS  clocks       24 of 24 items passed, 818 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  mutants      2 of 2 items passed, 1043 s
   PASS  lvs          11 of 11 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 2125 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS photon_compressor_budget: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table:: Release 1.0 against release 1.1, from the two parts of the run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Loss at 0.1, 0.2, 0.3 photons per pixel, seed 2026 (%)
     - 0.0, 23.3, 15.8
     - 0.0, 0.0, 0.8
   * - Cells added, removed, moved, resized (sign-off ``frozen``)
     - none
     - 2,929, 3,063, 3, 10
   * - Nets rerouted (sign-off ``frozen``; the stage's own count)
     - none
     - 9,415 (5,874)
   * - Setup slack ``func``, slow and fast corner (ns)
     - +1.567, +5.413
     - +0.375, +5.413
   * - Setup slack ``shift`` and ``capture``, slow and fast corner (ns)
     - +4.525, +10.137
     - +4.261, +10.051
   * - Hold slack ``func``, slow and fast corner (ns)
     - +0.447, +0.097
     - +0.447, +0.098
   * - Hold slack ``shift`` and ``capture``, slow and fast corner (ns)
     - +0.518, +0.097
     - +0.535, +0.098
   * - Mean ``clk`` arrival at the slow corner (ns, sign-off)
     - 2.756
     - 2.764
   * - Latest ``clk`` register at the slow corner (ns, clock report)
     - 3.267
     - 3.303
   * - Static IR drop (%)
     - 1.25
     - 1.25
   * - Standard-cell area (um2)
     - 412,350
     - 411,233

The project's checks that ``make signoff`` then ran on the ECO's layout all
passed:

.. code-block:: text

   check_floorplan: all checks passed
   scan-shift: PASS, 8 of 8 chains shift, 125 s in all
   reset-x: PASS after 437 core cycles
   Clock report: PASS, insertion delay within 3.5 ns, port registers within 0.3 ns and scan and reset port registers within 0.5 ns
   offlist_count: PASS, no instance off the list

The whole command took 91 minutes on eight cores, most of it in the DRC decks of
the two sign-off runs (2,407 and 2,125 s). The worst setup path of release 1.1 runs from a lane's
``reg_add`` register through the code register's adder and carry to the keep
test and into ``reg_drop`` and ``coded_bytes``, at +0.375 ns. It is the path that
the rule implies, since the byte count must include the decision in the register
stage. Release 1.0's worst path, into ``reg_addend``, had +1.567 ns.

A ``--release`` run of the ECO's configuration on the same build then applied the
release bars, under which coverage and mutants count the main bench alone
(99.5% of lines, 98.6% of branches, 96.7% and 80.0% of mutants), and compared the
recorded figures:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 436 s
   PASS  frozen       7 of 7 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 820 s
   PASS  drc          3 of 3 items passed, 2034 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS photon_compressor_budget: 30 passed; not applicable: lock, rebuilt, levels, faults

Nothing was open. The lock check had nothing to compare in a clone without the
lock beside it; the same limits are included by both configurations.

``make handoff`` on the same build, at commit ``363293c``, then built release
1.0's views and release 1.1's, and the view check passed on both. The ECO's slow
timing view gives ``clk`` tree paths of 1.658 to 3.306 ns against the clock
report's 1.656 to 3.303 ns.

Not run or open
---------------

* The kit's density rules are not run, as in release 1.0.
* The ECO's cell counts are those of a whole-cone copy. A rectification that
  rewired the existing FIFO multiplexers to a new select would have touched far
  fewer cells, and was not tried.
* The mutant run leaves the same five survivors as release 1.0 (numbered
  differently), none in the logic that the ECO changed. Among them is ``hold_q``
  stuck at 0 in ``context_window``, which no four-lane test reaches.
