Spare cells, revision bits and the ECO saturate
===============================================

Release 1.3 adds 138 spare clusters and eight revision tie cells to the
derivative's base, and release 1.3.1 makes the functional change ``saturate``
on its routed layout in the metal layers alone. This record gives the spare
plan's effect on the layout against release 1.2.1, the cells and nets of the
ECO, and what failed on the way. The figures are from the working build of
commits ``9d39106`` (release 1.3) and ``c38ddd8`` (release 1.3.1), with
``NUM_CORES=8``. A clean clone of ``a6f35e2`` rebuilt the same routed DEF of
release 1.3 byte for byte. The record run of the release is in
``runs/release_131_signoff.rst``.

Spare plan
----------

``flow/spares.tcl`` runs before repair and detailed placement. Of the 198
points of the staggered grid (217.6 by 108.8 um), 134 found room for a cluster
within 54 um, and the others lie over macros. The stage then added four
clusters at x = 190 um, beside the macros of segment 0, where row sites lay up
to 149 um from the nearest cluster:

.. code-block:: text

   Spares: 134 clusters on a staggered grid of 217.6 by 108.8 um from 198 points
   Spares: cluster 135 added near (190.12, 16.32), 149.44 um from the others
   Spares: cluster 138 added near (190.12, 1104.32), 146.72 um from the others
   Spares: every row site within 131.18 um of a cluster
   Spares: 138 clusters, 2346 cells, every input tied low

On the routed layout the spare check measures every standard cell against the
complete clusters:

.. code-block:: text

   Clusters: 138, complete 138, incomplete 0
     cluster rows: 11, row pitch median 108.8 um (min 100.6, max 117.0)
     pitch along a row: median 219.2 um (min 152.7, max 1120.3)
   Distance histogram
        0 to   30 um      11450
       30 to   60 um      20917
       60 to   90 um      29574
       90 to  120 um       2414
      120 to  150 um          0
   Spare check: PASS, 64355 standard cells within 150 um of 138 complete clusters (worst 117.91 um)

The worst cells are tie cells of ``u_segment0``'s SRAM pins at the east edge
(x = 3864 um), 118 um from cluster ``spare_079``.

.. list-table:: Release 1.2.1 against release 1.3, sign-off and project checks
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - Placed cells (spares included)
     - 64,317
     - 66,701
   * - Spare cells, clusters
     - none
     - 2,346 in 138
   * - Standard-cell area, sign-off (um2)
     - 715,425
     - 730,232
   * - Utilization of the core, sign-off (%)
     - 54.0
     - 54.3
   * - ``clk`` latest and mean register after the tree, slow corner, estimate (ns)
     - 3.361, 2.963
     - 3.292, 2.904
   * - ``clk`` latest and mean register, routed, slow corner (ns)
     - 3.394, 2.959
     - 3.308, 2.937
   * - Port registers from the mean, slow corner (ns)
     - -0.069 (scan and reset -0.072)
     - -0.241 (scan and reset -0.242)
   * - Setup slack, ss (ns)
     - +1.653
     - +1.718
   * - Hold slack, ff and ss (ns)
     - +0.126, +0.448
     - +0.126, +0.516
   * - Wire length (um)
     - 3,016,862
     - 3,058,170
   * - Power on the workload (mW), static IR (%)
     - 114.2, 1.25
     - 114.5, 1.25
   * - DRC, LVS
     - 0, pass
     - 0, pass

The tree is new, since the fixed clusters moved the placement, and its latest
register is 86 ps earlier. The port registers of ``clk`` moved from 69 ps to
241 ps before the mean, within the 300 ps limit: the pixel-input registers
(``u_ingest.pin_data``) now sit on the west port tap at 2.70 ns against a mean
of 2.94 ns. The release 1.3 sign-off of the working build passed every check
but ``record``, whose cell area is 2.1% over release 1.2.1's row, as the
spares add 19,166 um2. The record run writes the new rows.

Revision bits
-------------

The first layout lost the revision cells: ``flow/floorplan.tcl`` matched their
names with ``*.g_revision\[*\]...``, but the database stores the brackets
escaped, so nothing was marked and the flow's tie repair replaced the eight
cells by new ones. Matching ``*g_revision*u_revision_bit.u_tie`` keeps them. The
routed netlist then passes both checks:

.. code-block:: text

   revision-check: bit 0: value 0, LO drives 1 load, HI drives nothing, 1 register reached, read data register u_control.ctl_rdata[0]$_DFFE_PP0P_, PASS
   Revision check: PASS, the 8 bits of revision 0x00 are read from their tie cells, 5 s
   revision-runs: bit 7: ID 0x50430180 PASS, 0.7 s
   revision-runs: PASS, 9 of 9 runs read the expected ID, the slowest in 0.7 s, 9 s in all

``make revision-equiv`` proved the placed netlist of release 1.3 equal to
release 1.2.1's RTL (``EQUIVALENT (exit 0)``).

ECO saturate
------------

The ECO started from release 1.3's routed database after the base check:

.. code-block:: text

   Base fingerprint: PASS, 354780 instances and 26 base layers match runs/base_fingerprint.txt (143 s)

Each count's event reached two pins of its increment logic, and every gate came
from the nearest cluster that held the cells of its group:

.. list-table:: Spare cells used by the ECO
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Cells
     - Function
   * - ``spare_136``
     - 176 to 185, 887 to 889
     - NAND3, 2 NAND2, NOR3, inverter, AOI21, buffer
     - ``ROW_ERRORS``
   * - ``spare_116``
     - 132 to 143, 996 to 998
     - NAND3, 2 NAND2, NOR3, inverter, AOI21, buffer
     - ``FRAME_ERRORS``
   * - ``spare_098``
     - 132 to 143, 778 to 781
     - NAND3, 2 NAND2, NOR3, 2 inverters, NOR2, 2 buffers
     - ``DROPPED`` bits 0 to 6, 14 and 15
   * - ``spare_107``
     - 24 to 34, 887 to 889
     - NAND3, 2 NAND2, NOR3, buffer
     - ``DROPPED`` bits 7 to 13
   * - ``spare_081``
     - 242 to 252, 669 to 672
     - NAND3, 2 inverters, NOR2, buffer
     - ``DROPPED``'s gated event

33 spare cells of 2,346 were used (AOI21 2, buffer 6, inverter 6, NAND2 8,
NAND3 5, NOR2 2, NOR3 4), and revision bit 0 moved from LO to HI. The stage
touched 74 nets: 33 new ones, the 32 count bits, the three event nets, the five
clusters' tie nets and the revision bit's net, and it removed the open net that
synthesis had left on the revision cell's HI pin. Against release 1.3's routed
DEF, 76 nets have other wires and one is gone. Two of them were not touched by
the edits (``net312`` and ``u_control.u_counter_crossing.src_hold[42]``): the
router moved them to make room. No other net changed, and met1 to met4 keep
every other wire.

.. code-block:: text

   ECO saturate: 74 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   ECO saturate: cells 0 added, 0 removed, 0 moved, 0 resized
   ECO saturate: after  slow setup wns   1.565 tns    0.000 ns, hold wns   0.508 tns    0.000 ns
   ECO saturate: after  fast setup wns   5.393 tns    0.000 ns, hold wns   0.131 tns    0.000 ns
   Antenna check: 0 pins break a rule

What failed on the way
----------------------

* The first gate plan took each gate from the nearest spare of its kind. A
  cluster has one NAND3, so the 8 NAND3 of the plan came from 8 clusters, up to
  280 um from the counts. Sign-off's electrical check of that ECO failed:
  ``spare_107_nor3_0/Y`` drove 227 um to a NAND2 of another cluster, 41.09 fF
  against its 29.31 fF limit and 1.986 ns of slew at the slow corner. The plan
  now builds each gate group in one cluster and buffers every net that leaves
  a cluster.
* The flow names the fixed placement status ``LOCKED``; ``FIXED`` is refused.
* The spare flip-flops' clock pins are of the clock signal type, and the first
  spare stage left them open. The stage now ties every signal and clock input.
* The spare tie cells were first placed against their neighbours, and the
  detailed placer's padding check failed on 133 of them (DPL-0011). The stage
  now keeps a free site on each side.
* The spare cells and their tie nets carry ``dont_touch``, which refused the
  ECO's reconnection (ODB-0370). The stage lifts it for each edit and sets it
  again.
* The scan shift counted the 276 spare flip-flops as scan flops on no chain and
  failed. It now leaves spares out, as the floorplan and scan check does.
* Sign-off's structure check finds no constant output or unread input in the
  spares, and an ``[[allow]]`` entry for them failed as matching no finding, so
  none is listed.

Not run or not checked
----------------------

* The spare check counts placed cells. It does not tell a spare in use from a
  free one, so on release 1.3.1 it still reports 138 complete clusters, five of
  which have cells in use.
* The method for a spare flip-flop (specification, section "Using a spare
  flip-flop") has not been exercised.
