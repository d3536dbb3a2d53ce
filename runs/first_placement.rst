First placement at full size
============================

The first placement took the eight-lane netlist of commit ``fb82954`` (57,587
cells, 13,593 flops) through the floorplan, the scan swap, global placement with
the chains stitched, repair and detailed placement, with ``make place`` on four
threads from a clean export. It fixed the floorplan scripts and showed that the
RTL needed no change for timing.

The outline came from the cell area with every flop counted as its scan twin:
(663,923 + 1,522,640) / 0.45 = 4,859,028 um2, or a core of 4123.90 by 1172.32 um
at 45.2% and an aspect of 3.52. The SRAM rows, pins and grid were as the
specification gives them. The whole run took 1 minute 58 seconds.

.. code-block:: text

   global placement, before repair:   WNS -1.766 ns   TNS -9.369 ns
   after repair and detailed placement: WNS +1.363 ns   TNS 0
   u_packer.pack_slot -> u_packer.plane[*]                      +1.36 ns
   g_lane[0].fifo_count[3] -> u_segment_buffer.word_data[12]    +1.37 ns
   g_lane[4].u_mq_coder.code_qe[1] -> interval[9]               +1.39 ns

Slack is at the slow corner with ideal clocks, 5% derates and 0.4 ns of
uncertainty, well inside the bound of -0.67 ns (5% of the period) set for
placement. The chains held 1,948 or 1,947 core flops each and 287 register-port
flops in chain 7, and the floorplan check and the early sign-off checks passed.

Two findings went on to the next runs. The SRAM supply rings could not be joined
without met5, which the layout then solved on met4 (see the specification's power
grid section). The trunk of eight ``clkinv_8`` repeaters 585 um apart reached its
last tap at 2.63 ns at the slow corner, against the plan's 1.6 ns from pin to tap,
so the clock limit is applied to the whole tree instead.

Not checked in this run: routing, extraction, hold and the fast corner.
