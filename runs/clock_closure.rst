Derivative clock closure
========================

Release 1.2's derivative took the clock at its latest register 3.624 ns after
the clk pin at the slow corner, 0.124 ns over the 3.5 ns of the project's clock
report, and each of its nine recorded settings read 0.13 to 0.29 ns later routed
than at the tree's estimate. These runs found where that gap comes from and
closed the latest register within 3.5 ns. Each ran ``make full-rate-gds`` with
six threads in a build folder of its own that started from a copy of release
1.2's build (same synthesis and placement), from the working tree between
commits ``d43be0a`` and the commit that records them. Settings that were not kept
were given on make's command line to a working copy of ``flow/clock_tree.tcl``;
the scripts of the kept run are the committed ones.

Clock path by stage
-------------------

``make full-rate-clock-path STAGE=4_cts`` and ``STAGE=7_eco`` on release 1.2's
build break the latest register's clock path into its drivers, each with its
cell delay and the wire delay of the net that it drives (slow corner; the
routed stage on OpenROAD's extraction with the kit's rules, the tree stage on
the placement estimate). The tree stage's latest register is in lane 0, the
routed one in lane 2, both behind a lane clock gate.

.. list-table::
   :header-rows: 1

   * - Driver
     - Estimate cell
     - Estimate wire
     - Routed cell
     - Routed wire
     - Routed load (pF)
     - Routed slew at the load
   * - clk port
     - 0.000
     - 0.152
     - 0.000
     - 0.144
     - 0.020
     - 0.187
   * - spine stage 1 (one ``clkinv_8``)
     - 0.462
     - 0.029
     - 0.375
     - 0.103
     - 0.250
     - 0.478
   * - spine stage 2 (three)
     - 0.275
     - 0.026
     - 0.261
     - 0.102
     - 0.240
     - 0.478
   * - spine stage 3 (three, 16 loads)
     - 0.344
     - 0.012
     - 0.331
     - 0.192
     - 0.470
     - 0.879
   * - lane feed (one ``clkinv_8``, four gates)
     - 0.699
     - 0.011
     - 0.613
     - 0.024
     - 0.150
     - 0.409
   * - lane clock gate (``sdlclkp_4``)
     - 0.485
     - 0.001
     - 0.454
     - 0.000
     - 0.010
     - 0.097
   * - four tree levels
     - 0.929
     - 0.012
     - 1.013
     - 0.011
     -
     -
   * - Total
     - 3.195
     - 0.243
     - 3.048
     - 0.577
     -
     -

Cells took about the same time on both, and the routed wires took 0.33 ns more,
0.35 ns of it on the three spine segments (0.07 ns estimated, 0.40 ns routed).
The slow edge at the end of segment 3 (0.879 ns) then slowed the lane feed.

``make full-rate-clock-nets`` shows why. Each spine segment of about 850 um
runs on met3 with some 140 vias, where a straight wire needs a handful:

.. code-block:: text

   net                              rule             li1    met1    met2    met3    met4    met5    vias
   clock_spine_1                    clock_spine        0       0       2     844      58       0     144
   clock_spine_2                    clock_spine        0       0       5     860      71       0     148
   clock_spine_3                    clock_spine        0       1       6     878     105       0     191

The DEF shows the router stepping between the met3 tracks at y 564.74 and
564.06 um just ahead of every met4 strap, 13.6 um apart, through a short met4
piece and two vias. The spine's rule sets triple spacing (0.9 um) on met3. The
grid's via stacks put a met3 pad on the VDD rail (565.76 um) under each VDD
strap and on the VSS rail (563.04 um) under each VSS strap, and at triple
spacing neither track between the rails clears both, so the wire changes track
at every strap. The slow corner's extraction gives segment 1 763 ohm, and 356
ohm once the same wire runs straight (below). The tree's estimate, at 0.157 ohm
a micron, puts about 135 ohm on it and knows no track changes.

Hold at the fast corner (+0.006 ns in release 1.2) came from the same delay.
Its worst endpoints all capture in a lane, on a clock that the spine delays,
from registers on a tap:

.. code-block:: text

   func ff 0.0056 u_control.dropped[1]$_DFFE_PP0P_ -> g_lane[5].u_lane.u_mq_coder.context_state[42][5]$_DFFE_PP_
   func ff 0.0363 u_window.dec_first$_DFFE_PP_ -> g_lane[2].lane_first$_DFF_P_
   func ff 0.0445 u_window.dec_label[33]$_DFFE_PP_ -> g_lane[5].lane_label[3]$_DFF_P_

Attempts
--------

Each attempt was judged at the tree's estimate and routed where it could gain.
The wire attempts cannot show at the estimate, which has no vias, so they were
routed at once. Figures are those of ``flow/clock_report.tcl`` at the slow corner
(latest register, mean, and the port register farthest from the mean).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Estimate latest
     - Routed latest
     - Routed mean
     - Port registers
     - Spine vias (segments 1, 2, 3)
     - What it showed
   * - Release 1.2 (triple spacing, feeds of one)
     - 3.438
     - 3.624
     - 3.147
     - -0.281
     - 144, 148, 191
     - the cause above
   * - a. Spine rule at three times the width and the layers' own spacing
     - 3.438
     - 3.786
     - 3.298
     - -0.418
     - 146, 147, 193
     - a 0.9 um wire still clears no track at both kinds of strap, so it steps
       too; the extraction gives it the same resistance (799 ohm) and more
       capacitance
   * - a. Twice the width, own spacing
     - 3.438
     - 3.713
     - 3.235
     - -0.345
     - 143, 147, 189
     - the same
   * - a. The layers' own width and spacing
     - 3.438
     - 3.448
     - 2.993
     - -0.100
     - 30, 30, 84
     - straight wires; the routed figure meets the estimate
   * - b. Stage 3 in the middle of its segment over the lanes
     - 3.520
     - 3.511
     - 3.040
     - +0.040
     - 
     - segment 2 grows by 430 um and slows stage 3's input by more than the
       shorter halves gain
   * - b. The same, with feeds of two inverters
     - 3.421
     - 3.450
     - 3.027
     - +0.067
     -
     - no gain over the straight spine alone
   * - c. Tree builder allowed to copy clock gates (routed this time)
     - 3.438
     - 3.624
     - 3.147
     - -0.281
     -
     - the builder made no copy, and the layout came out as release 1.2's
   * - d. Trees of ``clkbuf_4`` and ``clkbuf_8`` only, no inverters
     - 3.697
     -
     -
     -
     -
     - stopped: three buffer levels (0.40 ns each) below each gate, against
       four inverter levels of about 0.24 ns
   * - Own width and spacing, feeds of two inverters (kept)
     - 3.361
     - 3.394
     - 2.959
     - -0.069
     - 28, 30, 108
     - the feeds of two now pay for their load on segment 3; the latest register
       moves to the tap 3 tree

The kept settings are ``CLOCK_SPINE_SPACING = 1`` and ``CLOCK_FEED_WIDTH = 2`` in
``flow/config_full_rate.mk``. Release 1.0 keeps triple spacing and feeds of one,
so its layout is unchanged. The three directions a, b and c differ in kind: the
wire, the distribution over the lanes, and the depth below the gates. Only the
wire reached the cause. More gates per lane (an RTL patch) was not tried, since
the wire closed the figure.

The kept layout's latest register is ``u_packer.last_word[29]`` at 3.394 ns,
behind spine stage 3, tap 3 and five tree levels. The estimate now reads
0.03 ns below the route, against 0.13 to 0.29 ns before. Sign-off's slack and
electrical checks on that layout (``signoff run
signoff/photon_compressor_full_rate.toml --only slack,electrical``) passed with
setup +1.653 ns at the slow corner and hold +0.126 ns at the fast one. Its worst
hold endpoints at the fast corner no longer cluster on the lanes' capture:

.. code-block:: text

   func ff 0.1260 ctl_write -> u_control.write_q$_DFF_P_
   func ff 0.1310 g_lane[0].u_lane.fifo_entry[5][19]$_DFFE_PP_ -> g_lane[1].u_lane.fifo_entry[2][17]$_DFFE_PP_
   func ff 0.1320 g_lane[3].u_lane.u_mq_coder.c_reg[19]$_DFFE_PP0P_ -> g_lane[1].u_lane.spare_entry[21]$_DFFE_PP_

Hold was therefore mended at its cause, the late lane clock, with no delay cells
added for it.

Global routing's layer list
---------------------------

``flow/global_route.tcl`` kept the nets ``clk``, ``clock_trunk_*``,
``clock_tap_*`` and ``clock_gate_feed`` on met3 and met4, and read them with
``-quiet``. The tree script names its nets ``clock_spine_*``,
``clock_lane_feed_*_out``, ``clock_tap_*_out`` and ``clock_port_tap_*_out``, so
only ``clk`` and the tap nets matched, and the spine and feeds were held there by
the tree script alone. ``make clock-nets`` on release 1.0's routed DEF and
``make full-rate-clock-nets`` on release 1.2's show every spine net on met3 and
met4, with a few microns of met2 at the pins:

.. code-block:: text

   release 1.0   clock_spine_1   met2 1   met3 822   met4 62    vias 141
   release 1.0   clock_tap_2_out met2 3   met3 674   met4 272   vias 51
   release 1.2   clock_spine_3   met2 6   met3 878   met4 105   vias 191
   release 1.2   clock_port_tap_east_out  met2 3   met3 797   met4 198   vias 51

The list is now ``CLOCK_LAYER_NETS`` in the layout settings, and the stage stops
when a name matches no net. Release 1.0 lists ``clk clock_tap_*``, the nets that
matched before, and a rebuild of release 1.0 with the new scripts gave a routed
DEF byte for byte equal to release 1.2's. The derivative lists the spine, the
feeds, the taps and the port taps. On the kept layout's tree stage,
``make full-rate-route CLOCK_LAYER_NETS="clk clock_trunk_*"`` stopped as it
should:

.. code-block:: text

   [ERROR FLW-0991] CLOCK_LAYER_NETS: no net matches clock_trunk_*

Not checked in these runs: sign-off beyond slack and electrical, IR and DRC. The
sign-off of the kept settings is recorded in ``full_rate_signoff.rst``.
