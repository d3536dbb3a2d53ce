Photon frame compressor channel: integration notes
==================================================

``photon_compressor`` is delivered as one flat, hardened block in sky130hd. It
holds the standard cells and seven SRAM macros, is routed on met1 to met4, and
takes its supplies from met4 straps that your met5 straps cross. The concentrator
places four copies side by side. Each copy has neighbours on its north and south
edges and pins on its west and east edges only.

The ports and their protocols are in the interface specification
(``doc/interface.rst``), and the outline and macro placement in the specification
(``doc/specification.rst``, section Floorplan).

Release 1.1
-----------

Release 1.1 is the functional ECO ``budget`` on the routed layout of release
1.0. It changes the lane's budget rule so that far fewer planes are sent raw
although their codeword fits (specification, section "Budget rule of release
1.1"). For the chip, the following holds:

* The outline, the pins, their order and layers, the power grid and its feed
  points, the clock spine and the clock ports are those of release 1.0. The
  sign-off command's frozen check holds ports, pins, pin order, outline, clock
  tree and placement to release 1.0's layout, with the removed gates and the
  lanes' changed count registers named as exceptions.
* The stream format is unchanged. Only the first raw sample ``r`` in a header
  takes other values (interface, section Output stream), and a decoder of
  release 1.0 reads the stream. The ``ID`` register reads the same in both
  releases, so software cannot tell them apart by it.
* The scan chains hold 1,113 or 1,114 flops in chains 0 to 6 and 287 in chain 7,
  in place of 1,115 or 1,116, and keep their heads and ends.
* The figures below moved. Take the timing views and parasitics of release 1.1
  from ``build/budget/handoff/``, which ``make handoff`` builds after release
  1.0's views.

.. list-table:: Figures of the two releases from their sign-off runs and clock
   reports
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, functional mode, slow corner (ns)
     - +1.567
     - +0.375
   * - Hold slack, fast corner (ns)
     - +0.097
     - +0.098
   * - ``clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.657, 2.756, 3.267
     - 1.656, 2.764, 3.303
   * - Port registers from the mean, slow corner (ns)
     - -0.200
     - -0.221
   * - Static IR drop (%)
     - 1.25
     - 1.25

The setup slack of release 1.1 lies on the new keep test, which follows the
code register's carry in each lane (specification, section "Budget rule of
release 1.1"). It is inside the block and does not reach a port.

Full-rate derivative
--------------------

The derivative ``photon_compressor_full_rate`` is the channel of release 1.1 at
eight lanes, laid out anew in the same outline. It takes one pixel per cycle
where release 1.1 takes half a pixel, and drops into the concentrator's
floorplan in place of a four-lane channel. For the chip, the following holds:

* The die (3875.96 by 1128.80 um), the pins, their order, layers and edges, and
  the macro places are those of release 1.0. The sign-off command's frozen check
  holds ports, pins, pin order and outline to release 1.0's routed layout, and
  the floorplan check holds the macros to its places and orientations. The
  abstract is interchangeable with the channel's.
* The power grid and its feed points are the channel's, so your met5 straps
  cross it at the same rows (see Power). The derivative draws more power, and
  its static drop is checked with the workload's activity and with the dense
  run's, in which all eight lanes code.
* The stream format, the register map and the ``ID`` register are those of
  release 1.1. The ``STATUS`` and configuration registers read the same. The
  scan chains hold 1,913 or 1,914 flops in chains 0 to 6 and 287 in chain 7.
* The clock arrives a little later, since the tree serves 13,402 registers in
  place of about 8,100. Balance the mean arrival below against the sibling
  channels, or take the derivative's own timing views. The figures below are
  those of release 1.2.1, whose spine reaches every register within 3.5 ns.

.. list-table:: Figures of release 1.1 and the derivative (release 1.2.1) from
   their sign-off runs, dense-run IR and clock reports
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
   * - Setup slack, functional mode, slow corner (ns)
     - +0.375
     - +1.653
   * - Hold slack, fast corner (ns)
     - +0.098
     - +0.126
   * - ``clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.656, 2.764, 3.303
     - 1.746, 2.959, 3.394
   * - ``clk`` arrival at the fast corner, minimum, mean, maximum (ns)
     - 0.628, 1.070, 1.284
     - 0.654, 1.080, 1.258
   * - Port registers from the mean, slow corner (ns)
     - -0.221
     - -0.072
   * - Power on the workload, typical corner (mW)
     - 74.9
     - 114.2
   * - Power on the dense run, typical corner (mW)
     - not run
     - 119.3
   * - Static IR drop, workload and dense run (%)
     - 1.25
     - 1.25, 1.25

The derivative's latest register takes the clock 3.394 ns after the pin at the
slow corner, and its mean arrival, which sign-off holds to 3.5 ns, is
2.959 ns. Release 1.2's layout reached 3.624 ns and 3.147 ns, so take the views
of release 1.2.1 when you balance the chip. The latest registers sit in the
packer and the lanes, inside the block, and no port register is among them.
Take the timing views and parasitics of the derivative from
``build/full_rate/handoff/``, which ``make handoff`` builds after the views of
releases 1.0 and 1.1. Their port timing differs from release 1.1's by up to
1 ns at the stream ports (most at the hold of ``out_ready``) and by little at the
register port, and every port still meets its budget of the interface
specification:

.. list-table:: Slow-corner timing views at the smallest input slew and load,
   relative to the block's clock pin (ns)
   :header-rows: 1

   * - Arc
     - Release 1.1
     - Derivative
   * - ``pix_data[0]`` setup, hold
     - -1.122, 1.517
     - -1.438, 1.866
   * - ``pix_ready`` clock to output
     - 3.676
     - 4.146
   * - ``out_data[0]`` clock to output
     - 4.044
     - 4.115
   * - ``out_valid`` clock to output
     - 4.977
     - 4.748
   * - ``out_ready`` setup, hold
     - 2.090, 0.555
     - 1.723, 1.541
   * - ``ctl_req`` setup, hold (``ctl_clk``)
     - -0.067, 0.316
     - -0.187, 0.407
   * - ``ctl_ack`` clock to output (``ctl_clk``)
     - 2.041
     - 1.997

Spare cells and metal revisions
-------------------------------

From release 1.3 the derivative carries spare cells and a settable minor
revision in its base layers, and release 1.3.1 is the first metal revision of
that base: the ECO ``saturate``, which makes the error counts of ``ERRORS``
saturate (interface, section "Register port"). Release 1.3.1 is the derivative's
layout for the chip. For the chip, the following holds:

* The outline, pins, pin order, layers, macro places, power grid and feed points
  are those of release 1.2.1, and so of release 1.0. The abstract is
  interchangeable with the channel's.
* 138 spare clusters lie on a staggered grid of 217.6 by 108.8 um over the
  standard-cell rows, each with two scan flip-flops (``sdfrtp_1``), inverters,
  buffers, NAND and NOR gates of two and three inputs, an AOI21, an OAI21, a
  2:1 mux, an XOR and its own tie cell (specification, section "Spare
  clusters"). Every standard cell lies within 118 um of a cluster. The spare
  flip-flops are unclocked and on no scan chain, so the chains and the clock
  tree are those of the logic alone.
* A metal revision changes only mcon and the layers above it: the base layers
  of every release of this base are those recorded in
  ``runs/base_fingerprint.txt``, and the layout flow refuses to start a revision
  from a base that differs. Release 1.3.1 used 33 spare cells in 5 clusters
  near the register block, all in the west end of the block, and 76 nets have
  new wires, two of them moved by the router to make room. No other net moved.
* A revision that needs a register takes a spare flip-flop as the
  specification describes (section "Using a spare flip-flop"). That changes the
  clock tree's load and a scan chain's length, so the block's timing views and
  the chain lengths below change with it.

Revision and ID
~~~~~~~~~~~~~~~

Software tells a metal revision by the minor revision byte, bits 7:0 of ``ID``.
Bits 31:8 tell nothing about the lane count, so a chip carries four channels of
one kind and firmware knows which.

.. list-table::
   :header-rows: 1

   * - Release
     - Block
     - ``ID``
   * - 1.0, 1.1
     - four-lane channel
     - ``0x5043_0100``
   * - 1.2, 1.2.1, 1.3
     - eight-lane derivative
     - ``0x5043_0100``
   * - 1.3.1
     - eight-lane derivative, ECO ``saturate``
     - ``0x5043_0101``
   * - 1.4
     - eight-lane 90 MHz speed grade, function of release 1.3.1
     - ``0x5043_0200``
   * - 1.5
     - the 90 MHz speed grade with its power recovered, function of release
       1.3.1
     - ``0x5043_0200``

Releases up to 1.3 read the same ``ID``, so software must not use it to tell
them apart. The major byte, bits 15:8, is 02 for the 90 MHz grade, so firmware
tells it from the 75 MHz part; its revision byte starts at 00 from its own
revision cells. Releases 1.4 and 1.5 share ``0x5043_0200``: release 1.5 has
the grade's function and speed and draws less power, so firmware need not tell
them apart. Releases 1.2.1 and 1.3 have the same function, and 1.3.1 differs
from them only in the error counts and ``ID``.

Timing of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters moved the placement, so release 1.3 has a new clock tree,
which release 1.3.1 keeps. Take the views of release 1.3.1 from
``build/saturate/handoff/``, which ``make handoff`` builds last.

.. list-table:: Figures of the derivative's releases 1.2.1 and 1.3.1 from their
   clock reports and slow-corner timing views (release 1.3.1:
   ``make saturate-handoff`` on a build of ``af5c719`` whose routed DEF equals
   the record build's)
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3.1
   * - ``clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.746, 2.959, 3.394
     - 1.657, 2.937, 3.308
   * - ``clk`` arrival at the fast corner, minimum, mean, maximum (ns)
     - 0.654, 1.080, 1.258
     - 0.622, 1.077, 1.227
   * - ``ctl_clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.019, 1.084, 1.157
     - 1.023, 1.085, 1.151
   * - Port registers from the mean, slow corner (ns)
     - -0.072
     - -0.242
   * - ``pix_data[0]`` setup, hold
     - -1.438, 1.866
     - -1.244, 1.652
   * - ``pix_ready`` clock to output
     - 4.146
     - 3.957
   * - ``out_data[0]`` clock to output
     - 4.115
     - 4.179
   * - ``out_valid`` clock to output
     - 4.748
     - 4.328
   * - ``out_ready`` setup, hold
     - 1.723, 1.541
     - 1.588, 1.314
   * - ``ctl_req`` setup, hold (``ctl_clk``)
     - -0.187, 0.407
     - 0.030, 0.192
   * - ``ctl_ack`` clock to output (``ctl_clk``)
     - 1.997
     - 1.821

The arcs are at the smallest input slew and load, relative to the block's clock
pin. Every port still meets its budget of the interface specification. The
port registers of ``clk`` now lie up to 0.242 ns before the mean arrival,
within the 300 ps that the block holds them to, where release 1.2.1 had them
within 0.072 ns.

Timing of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Release 1.4, the 90 MHz speed grade, has a layout of its own with the same
outline, pins, macros, spine and port taps as the derivative. Clock it at
11.111 ns; the scan modes and ``ctl_clk`` stay at 40 ns. Take its views, with
the constraints of ``constraints/speed_90mhz/``, from
``build/speed_90mhz/handoff/`` (``make speed-handoff``). Its routed repair
brings the port taps' registers to the mean clock arrival on extracted
parasitics, so its port registers lie within 81 ps of the mean where release
1.3.1's lie within 242 ps.

.. list-table:: Figures of releases 1.3.1 and 1.4 from their clock reports and
   slow-corner timing views (``make saturate-handoff`` and ``make
   speed-handoff`` on the working builds of ``af5c719`` and ``eaa9621``; each
   arc is the larger of rise and fall at the first entry of its table, the
   smallest input slew and load, relative to the block's clock pin)
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - ``clk`` period (ns)
     - 13.333
     - 11.111
   * - ``clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.657, 2.937, 3.308
     - 1.779, 2.899, 3.370
   * - ``clk`` arrival at the fast corner, minimum, mean, maximum (ns)
     - 0.622, 1.077, 1.227
     - 0.661, 1.064, 1.250
   * - ``ctl_clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.023, 1.085, 1.151
     - 1.058, 1.125, 1.192
   * - Port registers from the mean, slow corner (ns)
     - -0.242
     - -0.081
   * - ``pix_data[0]`` setup, hold
     - -1.124, 1.655
     - -1.289, 1.833
   * - ``pix_ready`` clock to output
     - 3.960
     - 4.103
   * - ``out_data[0]`` clock to output
     - 4.243
     - 3.948
   * - ``out_valid`` clock to output
     - 4.335
     - 4.305
   * - ``out_ready`` setup, hold
     - 1.588, 1.513
     - 0.730, 1.739
   * - ``ctl_req`` setup, hold (``ctl_clk``)
     - 0.409, 0.192
     - 0.058, 0.474
   * - ``ctl_ack`` clock to output (``ctl_clk``)
     - 1.849
     - 2.172

Release 1.3.1's arcs here are read from its views by the same rule as release
1.4's, so some differ from the table above, which was read by an earlier one.
Every port of release 1.4 meets the budgets of the interface specification at
11.111 ns, counted from the mean clock arrival: the pixel and stream inputs have
5.8 ns in the block and the outputs 5.1 ns. Sign-off's slowest stream output,
``out_last``, has +2.34 ns of slack at the slow corner.

Timing of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Release 1.5, the grade's power recovery, replaces release 1.4 with the same
outline, pins, macros, spine, port taps and constraints. Clock it at
11.111 ns; the scan modes and ``ctl_clk`` stay at 40 ns. Take its views from
``build/speed_90mhz/handoff/`` (``make speed-handoff``, checked on the working
build of ``310f357``). Its context-word registers sit one clock gate deeper
than release 1.4's registers, below the lane's context gate or a copy of it;
its latest register, a coding register, arrives 0.16 ns later than release
1.4's and the mean 0.12 ns later.

.. list-table:: Figures of release 1.5 from its clock report and slow-corner
   timing view, read by the rule of the table above
   :header-rows: 1

   * - Figure
     - Release 1.5
   * - ``clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.869, 3.017, 3.534
   * - ``clk`` arrival at the fast corner, minimum, mean, maximum (ns)
     - 0.694, 1.094, 1.278
   * - ``ctl_clk`` arrival at the slow corner, minimum, mean, maximum (ns)
     - 1.000, 1.060, 1.122
   * - Port registers from the mean, slow corner (ns)
     - -0.072
   * - ``pix_data[0]`` setup, hold
     - -1.424, 1.988
   * - ``pix_ready`` clock to output
     - 4.165
   * - ``out_data[0]`` clock to output
     - 4.233
   * - ``out_valid`` clock to output
     - 4.451
   * - ``out_ready`` setup, hold
     - 0.589, 2.158
   * - ``ctl_req`` setup, hold (``ctl_clk``)
     - 0.168, 0.353
   * - ``ctl_ack`` clock to output (``ctl_clk``)
     - 2.142

Every port of release 1.5 meets the budgets of the interface specification at
11.111 ns; sign-off's slowest stream output, ``out_last``, has +2.02 ns of
slack at the slow corner. Release 1.5 draws 98.8 mW on the workload and
117.4 mW on the dense run (section Power).

Hand-off views
--------------

``make handoff`` builds the views from the final layout in ``build/final/`` and
puts them in ``build/handoff/``, then checks them. With ``BUILD=DIR`` it reads
``DIR/final/`` and writes ``DIR/handoff/``. To take the views of a finished layout
in another folder, give ``HANDOFF_FINAL_DIR`` (its GDS and DEF) and
``HANDOFF_CLOCK_REPORT`` (the clock report of its routed stage), and make builds
nothing else.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``photon_compressor.gds``
     - routed layout with the SRAMs and cells merged, and the pin shapes also drawn
       as metal so that your wires join them
   * - ``photon_compressor.lef``
     - abstract with the outline, the pins and the obstructions
   * - ``photon_compressor_ss_100C_1v60.lib``
     - timing view at the slow corner (cell ``photon_compressor``)
   * - ``photon_compressor_tt_025C_1v80.lib``
     - timing view at the typical corner
   * - ``photon_compressor_ff_n40C_1v95.lib``
     - timing view at the fast corner
   * - ``photon_compressor.v``
     - final netlist, without fill and tap cells
   * - ``photon_compressor_CORNER.spef``
     - parasitics of the routed layout, one file for each of the three corners
   * - ``photon_compressor_MODE.sdc``
     - constraints of the functional, shift and capture modes (``func``,
       ``shift``, ``capture``) as they apply to the routed layout
   * - ``signoff/``
     - sign-off configuration and its limits
   * - ``README.rst``
     - the commit that the views were built from, and where each view carries it

Every view carries the commit of the repository that it was built from, as
``git describe --always --dirty`` gives it. It stands in a comment on the first
line of the abstract, the netlist, the timing views, the constraints and the
sign-off configuration, and on the second line of each SPEF, after its header. The
GDS carries it in its library name, after the ``@``. The limits file is copied
unchanged, because sign-off holds it to its lock.

Each timing view is written in a session that loads only its own corner. With
several corners loaded, the fast view would carry slow clock-to-output times. The
sessions read a copy of the functional constraints without their
``set_driving_cell`` line, which is made under the build folder, because the model
would otherwise count the external driver into every arc. Your timer adds the
delay of your real driver from the pin capacitance in the view. The mode
constraints are written with the slow corner's parasitics loaded, so that their
port delays refer to a register at the routed mean clock arrival.

The parasitics are extracted by OpenROAD, as sign-off extracts them, with the
kit's maximum RC rules at the slow corner, its nominal rules at the typical
corner and its minimum rules at the fast corner, and the cut resistances of the
kit's resistor models. Use them when you time the block flat with
its netlist rather than by its timing views. The SRAMs have a typical timing view
only, and it is used at every corner. Every port is registered next to its pin,
so no arc of the timing views passes through an SRAM.

The check that ``make handoff`` runs compares the views with the port table of
the interface specification (section Ports). Every port must be a pin on the
table's layer and edge, and the abstract must list the pins in the table's order,
west edge first, each edge from north to south. Every port must also be in the
netlist and in every timing view, with the table's direction.

The check also compares the clock insertion delay in each timing view with the
routed clock tree. A view gives the earliest and latest arrival of ``clk`` and
``ctl_clk`` at the registers as its minimum and maximum clock tree paths, without
derates and without the boundary driver. The check reads the tree paths at the
slew that a ``sky130_fd_sc_hd__buf_2`` gives at the clock pin, adds the delay that
the pin's load adds to that driver (the timer leaves out its delay into no load),
and applies the 5% derates of the functional constraints. The result must agree with the minimum
and maximum arrival in the clock report of the routed stage within 15 ps. The
report is rounded to 1 ps, and reading the view's table linearly between its
sample transitions departs from the timer by about 1 ps. The check loads the
driver with the clock pin's whole capacitance, while the timer's delay calculator
may see less of the 1.5 fF of wire on ``clk``, which is worth up to 13 ps at the
registers at the slow corner. The earliest ``clk`` sinks are SRAM clock pins,
which the clock report counts for this reason. On the release build the views
agree with the clock report within 3 ps at every corner, for both clocks. The
derivative's views, built on the release build of release 1.2.1 by ``make
handoff`` from commit ``76f15bf`` (with the record run's ``runs/signoff.csv`` in
the work tree), agree with its clock report within 3 ps as well (``clk`` at the
slow corner: 1.748 to 3.397 ns in the view, 1.746 to 3.394 ns in the report; at
the fast corner 0.655 to 1.259 ns in the view, 0.654 to 1.258 ns in the
report).

.. list-table:: Self-tests, each of which must be refused by the check
   :header-rows: 1

   * - Target
     - Damaged copy
   * - ``handoff-selftest``
     - abstract with ``out_valid`` on met2
   * - ``handoff-latency-selftest``
     - slow timing view with the ``clk`` tree paths 50 ps late
   * - ``handoff-order-selftest``
     - abstract with ``out_valid`` listed after ``out_ready``

Pins and edges
--------------

The outline is the ``SIZE`` of the abstract, with the origin at the lower left
corner. Every signal pin is a met3 shape on the west or east edge, at a pitch of
5.44 um. The north and south edges carry no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order, north to south
   * - West
     - 117
     - register port, test port, ``ctl_clk``, ``ctl_rst_n``, ``clk`` and
       ``rst_n`` at the middle of the edge, then the pixel input
   * - East
     - 35
     - output stream, centred on the channel between the segment macros
   * - Supplies
     - ``VDD``, ``VSS``
     - met4 straps across the block

The abstract lists the pins in this order: the west edge from north to south, then
the east edge from north to south, then ``VDD`` and ``VSS``. Buses are in
ascending bit order. The abstract also carries the antenna areas of each pin, so
that your antenna check counts the gates and diffusion inside the block.

Routing layers and keep-outs
----------------------------

The block uses met1 to met4 for signals and its grid, and puts no shape on met5.
The abstract obstructs li1 and met1 to met4 over the whole outline, and you can
route over the block on met5 only. Leave room on met3, and on the layers below it
where you need them, to reach the pins along the west and east edges.

The keep-outs around the SRAMs are inside the outline and are part of the block.
You need no keep-out of your own at the north and south edges, where the
neighbouring channels abut.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Scan period
     - Domain
   * - ``clk``
     - 13.333 ns (75 MHz)
     - 40 ns
     - everything except the register port
   * - ``ctl_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - register port and its registers

The two clocks are asynchronous. Each enters on the west edge and is buffered
inside the block. The core clock runs on a spine of inverter stages east along
the central channel (specification, section Clock tree), so the registers in the
west take it earlier than those in the east. The registers on port paths hang on
port taps that are delayed to the mean arrival, so port budgets hold as if every
register were clocked at the mean.

.. list-table:: Clock arrival at the registers and SRAM clock pins of the routed
   layout, with parasitics extracted as sign-off extracts them (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum
     - Mean
     - Maximum
     - Port registers, worst from the mean
   * - ``clk``
     - slow
     - 1.657
     - 2.756
     - 3.267
     - -0.200
   * - ``clk``
     - typical
     - 0.928
     - 1.554
     - 1.847
     - -0.166
   * - ``clk``
     - fast
     - 0.629
     - 1.068
     - 1.276
     - -0.148
   * - ``ctl_clk``
     - slow
     - 1.043
     - 1.111
     - 1.181
     - +0.014
   * - ``ctl_clk``
     - typical
     - 0.587
     - 0.628
     - 0.668
     - +0.007
   * - ``ctl_clk``
     - fast
     - 0.400
     - 0.429
     - 0.456
     - +0.004

The figures are those of the clock report (``flow/clock_report.tcl``) of the
release build. The minimum is the earliest clock pin and the maximum the latest,
each with the 5% derates of the constraints; the mean is midway between early and
late. Balance the mean against the sibling channels and the link framer. The
timing views carry the same delays as their minimum and maximum clock tree paths,
without derates and without a driver on the clock pin.

Port budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The budgets are given in the interface
specification (section Ports). The registers of the stream and register ports lie
within 300 ps of the mean at every corner, and those of the scan inputs and the
resets within 500 ps.

Resets
------

``rst_n`` resets the core and ``ctl_rst_n`` the register port. Each is active low,
is asserted asynchronously and is released inside the block through a two-flop
synchronizer on its own clock. You can assert either reset alone. Each reset must
stay asserted for at least 160 ns (four ``ctl_clk`` cycles), so that a word that
crosses between the clock domains stays stable while it is captured.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the ports do while it is asserted
   * - ``rst_n``
     - ``pix_ready`` and ``out_valid`` are low. A packet half sent stops without
       ``out_last``. The register port keeps working.
   * - ``ctl_rst_n``
     - ``ctl_ack`` is low. The streams keep running, and the core applies the
       reset values of the configuration at the next start of frame.

With ``scan_en`` low, every ``scan_out`` is low, in reset and out of it. The
specification (section Resets) says what each reset clears and how the first
packet after a core reset is marked.

Test mode and scan
------------------

Every flop is a scan flop in one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes clock domains. Each chain starts on a flop of the
free-running clock near its ``scan_in``, ends on a flop that reset sets or clears,
and reaches ``scan_out`` through an AND gate with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 2
     - ``clk``
     - 1,116
   * - 3 to 6
     - ``clk``
     - 1,115
   * - 7
     - ``ctl_clk``
     - 287

``make scan-shift`` shifts 1,024 bits through every chain of a netlist at the
shift clock and reports the length of each chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 75 MHz and 25 MHz
   * - Shift
     - 1
     - 1
     - both 25 MHz
   * - Capture
     - 1
     - 0
     - both 25 MHz

``test_mode`` bypasses both reset synchronizers, which lets each reset pin reach
every register of its domain directly, and it opens every lane clock gate. You
must hold ``test_mode`` and ``scan_en`` low in functional operation. Shift runs at
25 MHz on both clocks (40 ns). In the scan modes every port has a budget of 20 ns,
and the tester must hold the resets steady while it clocks.

Registers
---------

The register map, with the address, access and reset value of every register,
is in the interface specification (section Register port).

Figures that rest on the typical SRAM views
-------------------------------------------

The SRAM macros have a typical timing view only. It is used at every corner with
a derate of 10%, so the timing of every path into or out of an SRAM at the slow
and fast corners, and the power of the SRAMs (5.0 mW for each 256-word macro and
7.0 mW for each 512-word macro, from the sign-off limits), are estimates. No
timing view of the block has an arc through an SRAM, since every port is
registered next to its pin.


Power
-----

``VDD`` and ``VSS`` are the met4 straps of the block's grid, 1.6 um wide at a
27.14 um pitch. Your met5 straps run east-west every 180 um for each rail and must
cross them, with vias from met5 down to the met4 straps. The SRAM supply rings
(``vccd1`` and ``vssd1``) are joined to the block's met4 straps inside the block.
The SRAMs need no connection of their own on met5.

The block's static drop was computed with its supplies fed only where your straps
cross its met4 straps, at ``y = 45 + 180 k`` um for ``VDD`` and
``y = 135 + 180 k`` um for ``VSS`` in the block's coordinates. With that feed the
sign-off run of the release build reads 1.25% of the supply (22.5 mV) at the
typical corner, for a power of 74.8 mW at 75 MHz on the testbench's workload,
50.4 mW of it in the SRAMs by the estimates of the sign-off limits. The limit of
3% covers the block and the chip together, because their drops add, so 1.75% is
left for your own grid. The full-rate derivative draws 113.7 mW on the workload
and 118.8 mW on the dense run, in which all eight lanes code, and reads 1.25% of
the supply with either activity, so it leaves your grid the same share. The
90 MHz speed grade, release 1.4, draws 137.3 mW on the workload and 143.4 mW on
the dense run at 11.111 ns, with the SRAMs estimated at 6.0 and 8.4 mW each, and
reads 1.50% on ``VDD`` and 1.35% on ``VSS`` with either activity (27 mV at
``u_segment1``), which leaves your grid 1.5%. Release 1.5, its power recovery, draws
98.8 mW on the workload and 117.4 mW on the dense run with the same SRAM
estimates, and reads 1.50% on the workload and on the dense run, so it leaves
your grid the same 1.5%; budget four channels of release 1.5 at 395 mW on the
workload and 470 mW with every lane coding. If your straps cannot run on those rows, run the block's
drop analysis again with your positions.

Neighbours
----------

The sibling channels abut on the north and south edges, which carry no pins. The
calibration block drives the pixel input and the host side drives the register
port, both on the west edge. The link framer takes the output stream on the east
edge. The port budgets assume that each input is driven by a
``sky130_fd_sc_hd__buf_2`` and that each output sees a load of 30 fF. The block
expects both streams and the register port to keep the handshake rules of the
interface specification.
