Timing closure of the 90 MHz speed grade
========================================

This record gives the timing of the speed grade ``photon_compressor_90mhz``
(release 1.4) from the first placement of release 1.3.1's sources at
11.111 ns to the routed layout, with the endpoints by unit before and after
the grade's patch, the one fix made and what it gained, and what failed on
the way. Unless a section says otherwise, the figures are from the working
build of commit ``eaa9621`` with ``NUM_CORES=8``; the try builds named below
ran at ``NUM_CORES=4`` and gave the same stage figures. Every table comes from
``flow/endpoint_report.tcl`` and ``flow/endpoints_by_unit.py`` (slow corner,
5% OCV, 0.4 ns setup uncertainty, the grade's constraints), whose make targets
are named with each.

Before the patch
----------------

Release 1.3's routed layout, built at 13.333 ns, timed at 11.111 ns on its own
extracted parasitics with propagated clocks (``make
speed-release13-endpoints``):

.. code-block:: text

   # stage 7_eco, slow corner, parasitics of 7_eco_clock_slow.spef, propagated clocks, constraints speed_90mhz/func.sdc
   # worst slack -0.530 ns, endpoints below 0 ns: 234
   # endpoints worst_ns  start unit -> end unit: start registers -> end registers
             7   -0.530  (port) -> u_ingest: scan_in[*] -> queue_entry[*][*]
            13   -0.505  u_ingest -> u_ingest.u_round: frame_reciprocal[*], sample_pixel[*] -> product[*]
           156   -0.407  g_lane[*].u_lane.u_mq_coder -> g_lane[*].u_lane.u_mq_coder: code_qe[*], reg_add, reg_addend[*] -> b_reg[*], c_reg[*], code_qe[*] and 7 more
            25   -0.374  g_lane[*].u_lane.u_mq_coder -> g_lane[*].u_lane: reg_add, reg_shift[*], reg_valid -> coded_bytes[*], hold
             5   -0.303  u_ingest.u_round -> u_ingest.u_round: product_offset[*] -> sum[*]
             5   -0.210  g_lane[*].u_lane -> g_lane[*].u_lane: byte_valid, fifo_count[*] -> fifo_count[*], hold
            10   -0.125  g_lane[*].u_lane -> g_lane[*].u_lane.u_mq_coder: coded_bytes[*] -> final_interval[*]
             5   -0.114  g_lane[*].u_lane -> u_segment_buffer: fifo_count[*] -> word_addr[*], word_data[*]
             8   -0.044  u_packer -> u_packer: pack_slot -> last_word[*]

This is the -0.50 ns that the plan expected routed. Release 1.3's own
placement, timed at 13.333 ns (``make full-rate-endpoint-report
STAGE=3_place ENDPOINT_SLACK_MAX=2.0``), names the path that the derivative's
first placement left unnamed: the multiplier of ``u_round``, +1.395 ns, which
is -0.827 ns at 11.111 ns, then the rounder's sum (+1.522 ns), the coder
register stage to ``hold`` (+1.540 ns) and the arbiter (+1.807 ns).

Release 1.3.1's sources, synthesized, placed and repaired at 11.111 ns with
the grade's constraints and no RTL change (``make speed-baseline``, placement
estimate, ideal clocks):

.. code-block:: text

   # stage 3_place, slow corner, placement estimate, ideal clocks, constraints speed_90mhz/func.sdc
   # worst slack 0.348 ns, endpoints below 1.0 ns: 102
   # endpoints worst_ns  start unit -> end unit: start registers -> end registers
            41    0.348  g_lane[*].u_lane -> u_segment_buffer: fifo_count[*] -> word_addr[*], word_data[*], word_slot
             1    0.435  u_core_reset -> u_packer: stage2 -> word_sent_event
            18    0.503  g_lane[*].u_lane -> g_lane[*].u_lane: byte_valid, fifo_count[*] -> fifo_count[*], hold
             5    0.571  g_lane[*].u_lane.u_mq_coder -> g_lane[*].u_lane: ct_reg[*], reg_shift[*], reg_valid -> hold
            12    0.780  u_ingest -> u_ingest.u_round: frame_reciprocal[*], sample_pixel[*] -> product[*]
            18    0.911  g_lane[*].u_lane -> g_lane[*].u_lane.u_mq_coder: coded_bytes[*], in_label[*] -> code_qe[*], final_interval[*]
             7    0.959  (port) -> u_ingest: scan_in[*] -> queue_entry[*][*]

No endpoint had negative slack, against the -0.89 ns that the plan expected
from a placement of the same netlist at 13.333 ns. Synthesis at 11.111 ns
mapped the multiplier and the coder for the shorter period (its own estimate
read -1.72 ns before placement), and placement repair took every group above
zero. The causes of each group, and the RTL fix that each would have taken had
it missed, are in the specification, section "Paths by unit". None was
needed, so the grade's patch holds only the ID (G2) and no timing change.

After the patch
---------------

The grade, with the ID patch, placed (``make speed-endpoints``, first part):

.. code-block:: text

   # stage 3_place, slow corner, placement estimate, ideal clocks, constraints speed_90mhz/func.sdc
   # worst slack 0.290 ns, endpoints below 1.0 ns: 39
   # endpoints worst_ns  start unit -> end unit: start registers -> end registers
             4    0.290  g_lane[*].u_lane.u_mq_coder -> g_lane[*].u_lane: ct_reg[*], reg_valid -> hold
            12    0.683  g_lane[*].u_lane -> g_lane[*].u_lane: fifo_count[*], input_count[*], packer_position[*] -> fifo_count[*], hold
             6    0.718  (port) -> u_ingest: scan_in[*] -> queue_entry[*][*], queue_write_ptr[*]
            10    0.797  g_lane[*].u_lane -> u_segment_buffer: fifo_count[*] -> word_data[*]
             7    0.839  u_ingest -> u_ingest.u_round: frame_reciprocal[*] -> product[*]

Placed timing was inside the 5% bound (-0.556 ns), so the tree was built. After
the tree and its repair the flow read +0.055 ns setup (its 0.05 ns margin) and
+0.116 ns hold. Global routing's congestion report counted 11 edges at their
capacity (release 1.3: 16) and none above it ("0.0% of the die is above
100%"). The routed repair stage read +0.286 ns setup and +0.092 ns hold before
its edits.

Routed, on OpenROAD's extraction with propagated clocks (``make
speed-endpoints``, second part; ``ENDPOINT_SLACK_MAX=2.0`` for the wider
list):

.. code-block:: text

   # stage 7_eco, slow corner, parasitics of 7_eco_clock_slow.spef, propagated clocks, constraints speed_90mhz/func.sdc
   # worst slack 0.334 ns, endpoints below 2.0 ns: 776
   # endpoints worst_ns  start unit -> end unit: start registers -> end registers
             7    0.334  (port) -> u_ingest: scan_in[*] -> queue_entry[*][*], queue_write_ptr[*]
            42    0.921  g_lane[*].u_lane -> u_segment_buffer: fifo_count[*] -> word_addr[*], word_data[*], word_slot
            26    1.051  g_lane[*].u_lane -> g_lane[*].u_lane: coded_bytes[*], fifo_count[*] -> fifo_count[*], next_coded
            29    1.191  g_lane[*].u_lane.u_mq_coder -> g_lane[*].u_lane: c_reg[*], ct_reg[*], reg_add and 3 more -> coded_bytes[*], hold
           187    1.242  g_lane[*].u_lane -> g_lane[*].u_lane.u_mq_coder: coded_bytes[*], in_label[*] -> code_qe[*], final_interval[*], reg_drop and 1 more
           413    1.343  g_lane[*].u_lane.u_mq_coder -> g_lane[*].u_lane.u_mq_coder: c_reg[*], code_qe[*], ct_reg[*] and 3 more -> b_reg[*], byte_data[*], c_reg[*] and 9 more
            40    1.439  u_packer -> u_packer: pack_slot -> last_word[*], nonzero[*]
            19    1.496  u_ingest -> u_ingest.u_round: frame_reciprocal[*], sample_pixel[*] -> product[*]
             3    1.598  u_ingest.u_round -> u_ingest.u_round: product[*] -> sum[*]
             3    1.645  u_packer -> u_control: word_sent_event -> bytes_sent[*]
             3    1.680  u_ingest -> u_ingest: queue_read_ptr[*] -> row[*]
             1    1.730  (port) -> u_packer: out_ready -> queue_count[*]
             2    1.750  u_window -> u_window: s1_w[*] -> dec_label[*]
             1    1.844  u_packer -> u_segment0: plane[*] -> u_macro/addr0[*]

The coder loop has +1.343 ns, the budget rule's keep test +1.242 ns and the
arbiter +0.921 ns, so the loop, the rule and the grant stay as they are (G3,
G5).

The fix: port taps on extracted parasitics
-------------------------------------------

The grade's first routed layout, built without the fix, passed the clock report
but put the west port tap's registers 235 ps before the mean at the slow
corner, and the scan and reset port registers 283 ps, as release 1.3 had (242
and 243 ps):

.. code-block:: text

   Clock report: clk      slow     registers 13402  min 1.779  mean 2.898  max 3.370 ns  port registers  61, worst -0.235 ns at u_ingest.pin_valid$_DFF_P_ (pix_valid)
   Clock report: clk      slow     scan and reset port registers   9, worst -0.283 ns at u_core_reset.stage2$_DFF_PN0_ (rst_n)

After the tree, on the placement estimate, the same registers were within 79
and 115 ps, and the mean moved by 2 ps from the tree to the routed layout. The
clock path of ``u_ingest.pin_valid`` read 2.972 ns on the estimate and 2.796 ns
extracted: the spine's first inverter 0.506 against 0.445 ns, the first of the
tap's clkbuf_2 stages 0.396 against 0.370 ns, and the tap's tree 0.373 and
0.485 against 0.330 and 0.466 ns. The tree stage (``flow/post_cts.tcl``) adds
those stages until the tap's registers are within 120 ps below the mean on the
estimate, which the routed wires then undercut.

The routed repair stage of the grade now times the taps on its extracted
parasitics and adds a clkbuf_2 ahead of a tap whose registers lie more than
90 ps before the mean (``ECO_PORT_TAP_WINDOW``, set only by the grade's build):

.. code-block:: text

   ECO: before setup wns 0.286 tns 0.000 ns, hold wns 0.092 ns, slew violations 0
   ECO: port tap west, 33 registers at 2.649 ns, mean of the tree 2.853 ns
   ECO: port tap west, stage port_pad_west_eco_1 ahead of the tap
   ECO: port tap west, 33 registers at 2.807 ns, mean of the tree 2.854 ns
   ECO: port tap middle, 1 registers at 2.885 ns, mean of the tree 2.854 ns
   ECO: port tap east, 40 registers at 2.803 ns, mean of the tree 2.854 ns
   ECO: 7 buffers before port tap registers
   ECO: after  setup wns 0.277 tns 0.000 ns, hold wns 0.082 ns, slew violations 0

   Clock report: clk      slow     registers 13402  min 1.779  mean 2.899  max 3.370 ns  port registers  61, worst -0.081 ns at u_packer.queue_count[1]$_DFF_PP0_ (out_ready)
   Clock report: clk      slow     scan and reset port registers   9, worst -0.112 ns at u_core_reset.stage2$_DFF_PN0_ (rst_n)

It gained 154 ps on the port registers and 171 ps on the scan and reset port
registers at the slow corner. The latest register stayed at 3.370 ns and the
mean at 2.899 ns.

What failed on the way
----------------------

* The first try of the fix added the stage alone. The routed repair's own
  session then read +26 ps of hold on the chain heads behind ``scan_in``, whose
  earliest input delay is zero, but a session with only the fast corner and
  the after-repair parasitics read -20 ps on three of them
  (``queue_entry[1][2]``, ``queue_entry[1][4]``, ``queue_write_ptr[1]``): the
  new stage's wires had no parasitics in the repair's session.
* The second try repaired hold on every end to 100 ps after the stage. It added
  295 cells and took setup from +0.437 to +0.069 ns, and was dropped.
* The third try put one dlygate4sd1_1 before each tap register input under
  100 ps of hold where setup had at least 1 ns; the seven chain-head inputs had
  only 0.44 to 0.65 ns of setup, so none was placed.
* The fix as built puts one buf_1 before each such input where setup has at
  least 0.35 ns: seven buffers, hold at the fast corner +0.05 ns on OpenROAD's
  extraction (a single-corner session), setup of those inputs +0.29 ns at the
  slow corner.

Sign-off of the working build
-----------------------------

``make speed-signoff NUM_CORES=8`` on the working build of ``eaa9621`` passed
28 checks in 50 minutes and failed three:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 871 s
   PASS  clocks       24 of 24 items passed, 1150 s
   FAIL  power        3 of 4 items passed, 966 s
           fail period/clk: the workload test=workload runs clk at 13.334 ns, and the mode func signs it off at 11.111 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 966 s
   PASS  drc          3 of 3 items passed, 2971 s
   PASS  lvs          11 of 11 items passed, 1791 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... period_ns=11.111 setup_slack_ns=0.33343 hold_slack_ns=0.05082 ...

Setup was +0.333 ns at the slow corner (``scan_in[1]`` to the chain head
``u_ingest.queue_entry[0][0]``), +1.061 ns at typical and +1.337 ns at fast;
hold +0.051 ns at the fast corner and +0.292 ns at the slow one; the clock
check's port skew 81 ps. The benches run at 13.333 ns unless told otherwise,
so the configuration now names the workload run with ``+period_ns=11.111``
(and ``make speed-dense-ir`` the dense run). Sign-off's power and IR checks
then passed on both runs (``--only power,ir``):

.. code-block:: text

   137.3 mW on the run test=workload +period_ns=11.111, mode func, corner tt_025C_1v80
   1.5002 % (at most 3), 27 mV at u_segment1.u_macro (3524.29, 227.23)
   1.3461 % (at most 3), 24.2 mV at u_segment1.u_macro (3524.29, 227.23)

   143.4 mW on the run test=dense +period_ns=11.111, mode func, corner tt_025C_1v80
   1.5008 % (at most 3), 27 mV at u_segment1.u_macro (3524.29, 227.23)
   1.3464 % (at most 3), 24.2 mV at u_segment1.u_macro (3524.29, 227.23)

The record check needs the grade's rows in ``runs/signoff.csv``, which the
record run writes.

The project's checks of the grade (``make speed-checks``) then found one fault
of their own: the floorplan and scan check read chain 1 as one flop, because
placement repair had put a ``bufbuf_8`` between two of its scan flops, a cell
that the check did not follow. The check now follows bufbuf and bufinv cells
and passes on the grade; the scan shift had passed every chain. The
equivalence tool refused the routed netlist, whose spine stages and lane feeds
are parallel inverters on one net (``clock_lane_feed_0_out has two sources``),
so ``make speed-equiv`` proves the synthesized and placed netlists (both
``EQUIVALENT``) and sign-off's ``equiv`` check proves the routed one. Every
other check passed: the clock report, the scan shift of eight chains, the
four-state reset run with the grade's bench, the spare check (138 clusters,
worst cell 117.9 um), the revision check and the nine ID runs, the base
fingerprint, the saturate long run (558,926 cycles) and the off-list count (0
of 354,635).
