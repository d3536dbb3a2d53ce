Release history
===============

The four-lane channel was released as release 1.0 and its functional ECO
release 1.1. The eight-lane full-rate derivative followed as releases 1.2 and
1.2.1, then release 1.3 and its metal-only ECO release 1.3.1, and the 90 MHz
speed grade as release 1.4, whose power recovery is release 1.5. The README
holds the tables of the current releases 1.3.1 and 1.5; release 1.1's, the
four-lane channel's current release, is below, after release 1.4's.

No release meets the clock tree's drive limit of 8 on one net. Each clock spine
stage after the first is two ``clkinv_8`` in parallel in the four-lane releases
and three in the eight-lane ones, and from release 1.2.1 each lane feed is two,
so each table has a row for it. The releases that build from this checkout list
it in ``tb/pending``. The configurations at tags ``v1.2``, ``v1.2.1`` and
``v1.4`` allowed those nets with an ``[[allow]]`` entry instead.

Release 1.4: the 90 MHz speed grade
-----------------------------------

Release 1.4 was signed off, and every project check passed. Release 1.5
replaces it at the level ``photon_compressor_90mhz``; release 1.4 builds from
its tag ``v1.4`` (commit ``305f17e``).
``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=5`` on a new clone of commit
``4594e5a``, with an empty build folder and the locked limits beside the clone,
signed off release 1.0 (``SIGNOFF PASS``, 29 checks passed), release 1.1 (30),
release 1.3.1 (30) and release 1.4 (30), each with its project checks, in 122
minutes. Release 1.3's sign-off in that run was stopped by the kernel for want
of memory with three sign-offs at once; run again on the same build, beside the
grade's release run, it ended in ``SIGNOFF PASS`` (30). A ``--release`` run of the grade's
configuration on that build then ended in ``SIGNOFF PASS`` with 31 checks
passed, lock and record among them (``runs/release_14_signoff.rst``). The
figures below are from those runs unless the row names one of the project's own
scripts, which ``make signoff`` runs on the same layout. Later commits add the
endpoint list's self-test to CI and change documents. The release commit is
tagged ``v1.4``.

Release 1.4 is release 1.3.1's sources with one patch of its own
(``eco/speed_90mhz/speed_90mhz.patch``), which sets ``ID`` to ``0x5043_0200``
in the RTL and in the three benches that read it. Release 1.3.1's sources
placed at 11.111 ns left no endpoint with negative setup slack, so the patch
holds no timing change and the stream is release 1.3.1's, word for word. The
layout has its own spare clusters, revision cells and base fingerprint
(``runs/base_fingerprint_90mhz.txt``). Its routed repair moves the port taps'
registers to the mean clock arrival on extracted parasitics, where releases 1.3
and 1.3.1 leave them up to 242 ps early (``runs/speed_90mhz_timing.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Met
   * - Core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty (ns)
     - 11.111 ns period
     - +0.333 (``scan_in`` to a chain head); +1.061 at tt, +1.337 at ff
     - yes
   * - Placed setup at ss, before the tree (``make speed-endpoints``)
     - within 5% of the period (-0.556 ns)
     - +0.290; release 1.3.1's sources before the patch +0.348
     - yes
   * - Hold at ff and ss (ns)
     - 0
     - +0.051, +0.292
     - yes
   * - Core-clock insertion delay at ss (``flow/clock_report.tcl``)
     - 3.5 ns
     - latest 3.370, mean 2.899 (sign-off ``clock_latency_ns`` 2.899)
     - yes
   * - Drive on one clock net (approved list, clock tree)
     - 8
     - 24 on each spine stage after the first (three ``clkinv_8``), 16 on each lane feed (two)
     - no
   * - Port registers around the mean arrival, every corner
     - 300 ps (500 ps for scan and reset ports)
     - 81 ps, 112 ps; sign-off's port skew 81 ps
     - yes
   * - Static IR drop per rail, at 90 MHz
     - 3%
     - 1.50% on the workload (137.3 mW) and on the dense run (143.4 mW)
     - yes
   * - Sustained throughput
     - ``LANES / 8`` pixels per cycle, at least 8 lanes
     - 1.000 on the workload, 8 lanes; the dense run and the ``fifo`` case pass
     - yes
   * - Stream and ``ID``
     - release 1.3.1's stream, word for word; ``0x5043_0200``
     - every run of the main, dense and saturate benches passes on the grade's
       RTL, and the main bench's on its netlist (sign-off ``gatesim``); the
       nine ID runs read ``0x5043_0200`` with each bit in turn
     - yes
   * - Ports, pins, pin order, outline
     - release 1.0's
     - sign-off ``frozen`` passes against release 1.0's routed DEF
     - yes
   * - Spare clusters (``make spare-check``)
     - every standard cell within 150 um of a complete cluster
     - 138 clusters, worst cell 117.9 um
     - yes
   * - Instances off the approved list, routed
     - 0
     - 0 of 354,635
     - yes
   * - Size (synthesized cells, sign-off ``size``)
     - 65,000 planned, 130,000 at most
     - 59,652 synthesized, 59,191 without buffers and ties
     - yes
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers; pass
     - yes
   * - Coverage, main bench
     - 90% lines and branches
     - 99.4%, 98.7%
     - yes
   * - Mutants, main bench (with the extra benches)
     - 85% of 30, 70% of 20 in control
     - 93.3%, 85.0% (100%, 90.0%)
     - yes
   * - Equivalence of the synthesized, placed and routed netlists to the RTL
     - proved
     - synthesized and placed: proved (``make speed-equiv``); routed: sign-off
       ``equiv`` passes
     - yes

Release 1.3: spare cells and revision bits
------------------------------------------

Release 1.3 is the base of the derivative's metal revisions. It has release
1.2.1's function, outline, pins and limits, and adds 138 spare clusters, fixed
before repair and detailed placement, and eight revision tie cells for bits 7:0
of ``ID``, which still reads ``0x5043_0100``. Its base layers are recorded in
``runs/base_fingerprint.txt``. The figures are from the record run of
``make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a new clone of
``af5c719`` (``runs/release_131_signoff.rst``), in which release 1.3 ended in
``SIGNOFF PASS`` with 30 checks passed, unless the row names one of the
project's own scripts, which ``make signoff`` runs on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2.1
     - Release 1.3
     - Met
   * - Sustained throughput
     - ``LANES / 8`` pixels per cycle, at least 8 lanes
     - 1.000
     - 1.000 on the workload
     - yes
   * - Setup at ss, 1.60 V, 100 C (ns)
     - 13.333 ns period
     - +1.653
     - +1.718
     - yes
   * - Hold at ff and ss (ns)
     - 0
     - +0.126, +0.448
     - +0.126, +0.516
     - yes
   * - Core-clock insertion delay at ss (``flow/clock_report.tcl``)
     - 3.5 ns
     - latest 3.394, mean 2.959
     - latest 3.308, mean 2.937 (sign-off ``clock_latency_ns`` 2.937)
     - yes
   * - Drive on one clock net (approved list, clock tree)
     - 8
     - 24 on each spine stage after the first, 16 on each lane feed
     - as release 1.2.1
     - no
   * - Port registers around the mean arrival, every corner
     - 300 ps (500 ps for scan and reset ports)
     - 69 ps, 72 ps; sign-off's port skew 132 ps
     - 242 ps, 243 ps; sign-off's port skew 244 ps
     - yes
   * - Static IR drop per rail
     - 3%
     - 1.25% on the workload (114.2 mW) and on the dense run (119.3 mW)
     - 1.25% on the workload (114.5 mW) and on the dense run (119.5 mW)
     - yes
   * - Utilization, routed (floorplan and scan check)
     - about 52%
     - 53.0%
     - 53.3%, with 19,166 um2 of spare cells
     - yes
   * - Spare clusters (``make spare-check``)
     - every standard cell within 150 um of a complete cluster
     - none
     - 138 clusters, 2,346 cells; worst cell 117.9 um
     - yes
   * - Revision bits (``make revision-check revision-runs``)
     - each bit read from its tie cell
     - none
     - pass; the eight copies read ``0x5043_0101`` to ``0x5043_0180``
     - yes
   * - Base fingerprint (``make base-fingerprint-check``)
     - equal to ``runs/base_fingerprint.txt``
     - none
     - pass, 354,780 instances and 26 base layers
     - yes
   * - Outline, pins, pin order, macro places
     - release 1.0's
     - pass
     - sign-off ``frozen`` and the floorplan check pass
     - yes
   * - Instances off the approved list, routed
     - 0
     - 0 of 353,097
     - 0 of 354,780
     - yes
   * - Size (synthesized, placed standard cells with the spares)
     - 65,000 planned, 130,000 at most
     - 58,426, 64,317
     - 58,206, 66,701
     - yes
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers; LVS, antenna and routing pass
     - 0 markers; LVS, antenna and routing pass
     - yes
   * - Coverage, main bench
     - 90% lines and branches
     - 99.4%, 98.7%
     - 99.4%, 98.7%
     - yes
   * - Mutants, main bench (with the dense bench)
     - 85% of 30, 70% of 20 in control
     - 93.3%, 85.0% (100%, 90.0%)
     - 93.3%, 85.0% (100%, 90.0%)
     - yes
   * - Scan shift, four-state reset run, floorplan and scan check
     - pass
     - pass
     - pass (``make full-rate-checks``)
     - yes

Release 1.2.1: derivative clock closure
---------------------------------------

The derivative is signed off, and every project check passes.
``make -j2 signoff SIGNOFF_ARGS=--record`` on a new clone of commit ``76f15bf``,
with an empty build folder and the locked limits beside the clone, built and
signed off release 1.0 (``SIGNOFF PASS``, 29 checks passed), the ECO of release
1.1 (``SIGNOFF PASS``, 30 passed) and the derivative (``SIGNOFF PASS``, 30
passed), and ended with ``signoff: every layout and check passed`` after 107
minutes. A ``--release`` run of the derivative's configuration on the same build
then ended in ``SIGNOFF PASS`` with 31 checks passed, the lock and record checks
among them. The release commit is tagged
``v1.2.1``. Figures are from those runs (``runs/release_121_signoff.rst``) unless
the row names one of the project's own scripts, which ``make signoff`` runs on the
same layout.

Release 1.2 routed the clock spine at triple spacing. No met3 track between two
rails clears the grid's via stacks of both supplies at that spacing, so the spine
changed track at every met4 strap, through two vias each time, and the extracted
resistance of each 850 um segment doubled. At the layers' own spacing the spine
runs straight, and each lane feed is now two inverters in parallel
(``runs/clock_closure.rst``). The latest register moved from 3.624 ns to
3.394 ns and hold at the fast corner from +0.006 ns to +0.126 ns.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.2.1
     - Met
   * - Sustained throughput
     - ``LANES / 8`` pixels per cycle, at least 8 lanes
     - 1.000
     - 1.000 on the workload and the dense run
     - yes
   * - Setup at ss, 1.60 V, 100 C (ns)
     - 13.333 ns period
     - +1.680
     - +1.653
     - yes
   * - Hold at ff and ss (ns)
     - 0
     - +0.006, +0.387
     - +0.126, +0.448
     - yes
   * - Core-clock insertion delay at ss (``flow/clock_report.tcl``)
     - 3.5 ns
     - latest 3.624, mean 3.147
     - latest 3.394, mean 2.959 (sign-off ``clock_latency_ns`` 2.959)
     - yes
   * - Drive on one clock net (approved list, clock tree)
     - 8
     - 24 on each spine stage after the first (three ``clkinv_8``)
     - 24 on each spine stage after the first, 16 on each lane feed (two)
     - no
   * - Port registers around the mean arrival, every corner
     - 300 ps (500 ps for scan and reset ports)
     - 281 ps, 284 ps
     - 69 ps, 72 ps; sign-off's port skew 132 ps
     - yes
   * - Static IR drop per rail
     - 3%
     - 1.25% (113.7 mW)
     - 1.25% on the workload (114.2 mW) and on the dense run (119.3 mW)
     - yes
   * - Utilization, routed (floorplan and scan check)
     - about 52%
     - 52.9%
     - 53.0%
     - yes
   * - Outline, pins, pin order, macro places
     - release 1.0's
     - pass
     - sign-off ``frozen`` and the floorplan check pass
     - yes
   * - Instances off the approved list, routed
     - 0
     - 0 of 352,512
     - 0 of 353,097
     - yes
   * - Size (synthesized, placed standard cells)
     - 65,000 planned, 130,000 at most
     - 58,426, 63,679
     - 58,426, 64,317
     - yes
   * - DRC, LVS, antennas, routing
     - clean
     - pass
     - 0 markers; LVS, antenna and routing pass
     - yes
   * - Coverage, main bench
     - 90% lines and branches
     - 99.4%, 98.7%
     - 99.4%, 98.7%
     - yes
   * - Mutants, main bench (with the dense bench)
     - 85% of 30, 70% of 20 in control
     - 93.3%, 85.0% (100%, 90.0%)
     - 93.3%, 85.0% (100%, 90.0%)
     - yes
   * - Scan shift, four-state reset run, floorplan and scan check
     - pass
     - pass
     - pass (``make full-rate-checks``)
     - yes

Release 1.2: full-rate derivative
---------------------------------

Release 1.2's derivative was signed off as follows; release 1.2.1 replaces its
layout. ``make -j2 signoff SIGNOFF_ARGS=--record`` on a
new clone of commit ``9734791``, with an empty build folder and the locked limits
beside the clone, built and signed off release 1.0 (``SIGNOFF PASS``, 29 checks
passed, the lock check among them), the ECO of release 1.1 (``SIGNOFF PASS`` of ``signoff/photon_compressor_budget.toml``, 30 checks passed) and
the derivative (``SIGNOFF PASS`` of ``signoff/photon_compressor_full_rate.toml``,
30 checks passed; rebuilt, levels, faults and record had nothing to judge). A
``--release`` run of the derivative's configuration on the same build then
ended in ``SIGNOFF PASS``, 31 checks passed, the lock and record checks among
them. The release commit is tagged ``v1.2``. Of the project's own checks on the derivative's layout, all
passed but the clock report's latest register, which is open (below).

Figures are from that run (``runs/full_rate_signoff.rst``) unless the row names
one of the project's own scripts, which ``make signoff`` runs on the same
layout. Later commits change only documents.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Met
   * - Sustained throughput over 16 stripes
     - ``LANES / 8`` pixels per cycle, at least 8 lanes
     - 1.000 at 8 lanes on the workload (32,768 pixels in 32,768 cycles); 1.000
       on the dense run, with no window hold (``make dense-run``)
     - yes
   * - Core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty
     - 13.333 ns
     - slack +1.680 ns
     - yes
   * - Hold, 50 ps uncertainty
     - 0 ns slack
     - +0.387 ns at ss, +0.006 ns at ff
     - yes
   * - Scan shift and capture, 40 ns
     - 40 ns
     - setup slack +4.967 ns at ss
     - yes
   * - Port budgets (pixel 5.3 ns in, 6.0 ns out, register port 20 ns)
     - in the constraints, from the mean arrival
     - sign-off ``sdc`` and ``slack`` pass
     - yes
   * - Core-clock insertion delay at ss
     - 3.5 ns
     - mean 3.147 ns (sign-off); latest register 3.624 ns
       (``flow/clock_report.tcl``)
     - mean yes, latest register no (open)
   * - Drive on one clock net (approved list, clock tree)
     - 8
     - 24 on each spine stage after the first (three ``clkinv_8``)
     - no
   * - Port registers around the mean arrival, every corner
     - 300 ps (sign-off: 1.2 ns in the scan modes)
     - 281 ps (stream and register ports), 284 ps (scan inputs and resets);
       sign-off's port skew 285 ps
     - yes
   * - Utilization, cells and macros over the core
     - about 52% in the frozen core
     - 51.9% at the floorplan, 52.9% routed (floorplan and scan check)
     - yes
   * - Outline, pins, pin order, macro places
     - those of release 1.0, die at most 4,375,200 um2
     - sign-off ``frozen`` (ports, pins, pin order, outline) passes against
       release 1.0's routed DEF; die 4,375,184 um2; macros at release 1.0's
       places and orientations (floorplan check)
     - yes
   * - Static IR drop per rail
     - 3%
     - 1.25% on the workload (113.7 mW); 1.25% on the dense run
       (118.8 mW, ``make full-rate-dense-ir``)
     - yes
   * - Instances off the approved list, routed
     - 0
     - 0 of 352,512 (``flow/offlist_count.py``)
     - yes
   * - Size
     - planned 65,000 cells as placed, 130,000 at most
     - 58,426 synthesized cells at 8 lanes (13,682 registers); 63,679 placed
       standard cells without taps and fill (sign-off ``placement``)
     - yes
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers; LVS, antenna and routing pass
     - yes
   * - Coverage, main bench at eight lanes
     - 90% lines and branches
     - 99.4% and 98.7% (the same with the dense bench)
     - yes
   * - Mutants caught, main bench at eight lanes
     - 85% of 30, 70% of 20 in control
     - 93.3% and 85.0%; 100% and 90.0% with the dense bench and its gap run
     - yes
   * - Scan shift through every chain, four-state reset run, floorplan and scan
       check of the derivative's layout
     - pass
     - all pass (``make full-rate-checks``): chains of 1,913 or 1,914 flops and
       287 on ``ctl_clk``, every output known after reset, at most 32 scan
       enables on one net
     - yes

Release 1.1
-----------

Release 1.1 is signed off. ``make signoff SIGNOFF_ARGS=--record`` on a new clone
of commit ``7aa8da8``, with an empty build folder, built and signed off release
1.0 (``SIGNOFF PASS``, 28 checks passed, the same routed DEF and recorded figures
as release 1.0) and then the ECO (``SIGNOFF PASS`` of
``signoff/photon_compressor_budget.toml``, 29 checks passed; lock, rebuilt,
levels, faults and record had nothing to judge), and every project check that it
runs passed on both layouts. A ``--release`` run of the ECO's configuration on
the same build then ended in ``SIGNOFF PASS`` with nothing open, 30 checks passed
and the record compared. ``make handoff`` on that build built and checked the
views of both releases.

Figures are from the record run on the clone of ``7aa8da8``
(``runs/eco_budget.rst`` and the rows of ``photon_compressor_budget`` in
``runs/signoff.csv``) unless the row names one of the project's own scripts,
which ``make signoff`` runs on the same layout. Later commits change documents,
the record file and the README picture, and two make rules (the picture's and
the list of the copy's inputs) that change no result.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Met
   * - Compression loss against an unbounded coder, 16-stripe workload
       (specification, section Known limitations, gives its spots)
     - 5% at 0.1, 0.2 and 0.3 photons per pixel
     - 0.0%, 0.0%, 0.8% (seed 2026); 0.0%, 0.0%, 0.9% (seed 4051, not used to
       choose the rule); release 1.0 lost 0.0%, 23.3%, 15.8%
     - yes
   * - Segment length, any input
     - 256 bytes
     - proved for a reserve of 6 bytes (specification); the ``limit`` case ends at
       256 bytes
     - yes
   * - Core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty
     - 13.333 ns
     - slack +0.375 ns (release 1.0: +1.567 ns)
     - yes
   * - Hold, 50 ps uncertainty
     - 0 ns slack
     - +0.447 ns at ss, +0.098 ns at ff
     - yes
   * - Scan shift and capture, control clock
     - 40 ns
     - setup slack +4.261 ns at ss
     - yes
   * - Port budgets (pixel 5.3 ns in, 6.0 ns out, register port 20 ns)
     - in the constraints, from the mean arrival
     - sign-off ``sdc`` and ``slack`` pass
     - yes
   * - Core-clock insertion delay at ss
     - 3.5 ns
     - mean 2.764 ns, latest register 3.303 ns (``flow/clock_report.tcl``)
     - yes
   * - Drive on one clock net (approved list, clock tree)
     - 8
     - 16 on each spine stage after the first (two ``clkinv_8``)
     - no
   * - Port registers around the mean arrival, every corner
     - 300 ps (sign-off: 500 ps with macros)
     - 221 ps (stream and register ports), 205 ps (scan inputs and resets)
     - yes
   * - Utilization, cells and macros over the core
     - 45% at the start
     - 45.2% at release 1.0's floorplan, which the ECO keeps; 46.8% routed
     - yes
   * - Outline
     - about 3.5:1, die at most 4,375,200 um2
     - 3875.96 by 1128.80 um die (4,375,184 um2), core 3.52:1, as release 1.0
     - yes
   * - Static IR drop per rail
     - 3%
     - 1.25%
     - yes
   * - Power, workload run at the typical corner
     - none; 5 mW for each 256x32 macro and 7 mW for each 512x32 macro, both
       estimates
     - 74.9 mW, 50.4 mW of it the macros' estimates (release 1.0: 74.8 mW)
     - no limit
   * - ECO size, against release 1.0's routed layout (sign-off ``frozen``)
     - goals of the ECO's configuration: 3,200 added, 3,350 removed, 10 moved,
       10,500 nets rerouted
     - 2,929 cells added, 3,063 removed, 3 moved, 10 resized, 9,415 nets rerouted
     - yes
   * - Ports, pins, pin order, outline, clock tree, placement
     - as release 1.0, but for the named exceptions
     - sign-off ``frozen`` passes
     - yes
   * - Instances off the approved list, routed
     - 0
     - 0 (``flow/offlist_count.py``)
     - yes
   * - Sustained throughput over 16 stripes
     - ``LANES / 8`` pixels per cycle
     - 0.500 at 4 lanes once both stripe slots are full (record run of
       ``runs/release_15_relayout.rst``)
     - yes
   * - Size
     - about 37,000 cells as placed
     - 32,383 synthesized cells at 4 lanes (8,083 registers); 35,661 placed
       standard cells without taps and fill (sign-off ``placement``)
     - yes
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers; LVS, antenna and routing pass
     - yes
   * - Coverage and mutants on the patched RTL
     - 90% lines and branches; 85% of 30, 70% of 20 in control
     - 99.7% and 99.0% (99.5% and 98.6% by the main bench alone); 96.7% and 80.0%, the same five survivors as release 1.0
     - yes
   * - Scan shift through every chain, four-state reset run, floorplan and scan
       check of the ECO's layout
     - pass
     - pass (``make budget-checks``)
     - yes

Release 1.0
-----------

Release 1.0 stays as it was released, tagged ``v1.0``. Its rows below are from
the release run of commit ``30bca16``. The release build of release 1.1 rebuilt
it from this checkout to the same routed DEF, byte for byte, and signed it off
again with the same recorded figures.

The block was signed off as follows. ``make signoff SIGNOFF_ARGS=--record`` on a new clone of
commit ``30bca16``, with an empty build folder, built the layout and ended in
``SIGNOFF PASS`` (28 checks passed; lock, frozen, rebuilt, levels, faults and
record had nothing to judge), and every project check that it runs passed. A
``--release`` run on the same build then ended in ``SIGNOFF PASS`` with nothing
open (``runs/final_signoff.rst``).

Figures are from that run (``runs/final_signoff.rst``) unless the row names one of
the project's own scripts, which ``make signoff`` runs on the same layout after
sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Met
   * - Core clock, setup at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty
     - 13.333 ns
     - slack +1.567 ns
     - yes
   * - Hold, 50 ps uncertainty
     - 0 ns slack
     - +0.447 ns at ss, +0.097 ns at ff
     - yes
   * - Scan shift and capture, control clock
     - 40 ns
     - setup slack +4.525 ns at ss
     - yes
   * - Port budgets (pixel 5.3 ns in, 6.0 ns out, register port 20 ns)
     - in the constraints, from the mean arrival
     - sign-off ``sdc`` and ``slack`` pass
     - yes
   * - Core-clock insertion delay at ss
     - 3.5 ns
     - mean 2.756 ns (sign-off), latest register 3.267 ns
       (``flow/clock_report.tcl``)
     - yes
   * - Drive on one clock net (approved list, clock tree)
     - 8
     - 16 on each spine stage after the first (two ``clkinv_8``)
     - no
   * - Port registers around the mean arrival, every corner
     - 300 ps (sign-off: 500 ps with macros)
     - 200 ps (stream and register ports), 195 ps (scan
       inputs and resets)
     - yes
   * - Utilization, cells and macros over the core
     - 45% at the start
     - 45.2% at the floorplan, 46.8% routed
     - yes
   * - Outline
     - about 3.5:1, die at most 4,375,200 um2
     - 3875.96 by 1128.80 um die (4,375,184 um2), core 3.52:1
     - yes
   * - Static IR drop per rail
     - 3%
     - 1.25% (typical corner, fed where the chip's met5 straps cross)
     - yes
   * - Instances off the approved list, routed
     - 0
     - 0 of 345,119 (``flow/offlist_count.py``)
     - yes
   * - Sustained throughput over 16 stripes
     - ``LANES / 8`` pixels per cycle
     - 0.500 at 4 lanes once both stripe slots are full (record run of
       ``runs/release_15_relayout.rst``)
     - yes
   * - Size
     - about 37,000 cells as placed
     - 32,361 synthesized cells at 4 lanes; 35,795 placed standard
       cells without taps and fill (``make instance-classes``: 24,131 logic,
       8,095 registers, 644 clock tree, 2,407 repair buffers, 327 hold buffers, 105
       ties, 65 antenna diodes, 21 scan-enable buffers)
     - yes
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers; LVS, antenna and routing pass
     - yes
   * - Coverage
     - 90% lines and branches
     - 99.3% and 98.4% (99.1% and 97.8% by the main bench alone, which binds at
       a release)
     - yes
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 96.7% and 80.0%
     - yes
   * - Scan shift through every chain
     - 8 chains
     - 1,116 flops in chains 0 to 2, 1,115 in 3 to 6, 287 in chain 7, all pass
       (``flow/scan_shift.py``)
     - yes
   * - Ports known after reset, routed netlist
     - every output
     - all known, ``scan_out`` low (four-state run, ``tb/reset_x_tb.sv``)
     - yes

The kit's density rules are not run on the block. They apply after metal fill,
and the fill is placed over the whole die once the chip is assembled, so the
block carries none, and sign-off's ``[decks] density`` stays off.

Closed in each release
----------------------

Closed in release 1.5:

* Release 1.5's context words arrive by 3.410 ns at the slow corner, each
  group of at most 11 word gates behind a copy of its lane's context gate, and
  the latest register moved from 3.826 to 3.534 ns, still over 3.5 ns and
  listed (``runs/release_15_clock.rst``); the grade's clock check fails on a
  layout whose latest register is later than the figure that its pending row
  gives.
* Power of the 90 MHz grade at 98.77 mW on the workload and 117.44 mW on the
  dense run, from 137.3 and 143.4 mW, with the breakdown by unit and group
  before and after (``runs/power_recovery.rst``).
* An empty plane's result that waits for the lane's earlier result, so a stop
  as the lane closes the pass before no longer stops the block
  (``runs/release_15_relayout.rst``), with the main bench's ``+test=stop``.
* The workload's throughput measured as the sustained rate once both stripe
  slots are full.
* Lanes of planes that turn out empty gated for the rest of their pass.
* Lane gates that drive only clock gates built without the tree builder.

Closed in release 1.4:

* The 90 MHz speed grade ``photon_compressor_90mhz`` with release 1.3.1's
  stream, laid out anew in the frozen outline with its own spare clusters,
  revision cells and base fingerprint (``runs/speed_90mhz_timing.rst``).
* The endpoint lists by unit before the grade's patch: release 1.3.1's sources
  placed at 11.111 ns had none with negative slack, so the patch holds only the
  ID.
* The port taps balanced to the mean clock arrival on extracted parasitics in
  the grade's routed repair: port registers within 81 ps of the mean, against
  235 ps before the fix.
* The floorplan and scan check follows a chain through bufbuf and bufinv cells.

Closed in releases 1.3 and 1.3.1:

* 138 spare clusters in the derivative's base on a staggered grid, every
  standard cell within 118 um of one, with the spare check in CI and in
  ``make signoff``.
* Revision bits from tie cells with the read-path check and the eight gate-level
  runs, and the equivalence of release 1.3 to release 1.2.1's RTL.
* The base fingerprint of release 1.3, compared in ``make signoff`` and at the
  start of the ECO stage.
* The metal-only ECO ``saturate`` on 33 spare cells, with no cell added,
  removed, moved or resized (``runs/spares_and_saturate.rst``).

Closed in release 1.2.1:

* The derivative's latest register within 3.5 ns at the slow corner (3.394 ns),
  with hold at the fast corner +0.126 ns, at its cause: the spine's track changes
  at triple spacing (``runs/clock_closure.rst``).
* Global routing's list of clock nets names nets that exist and stops on a name
  that matches none.

Closed in release 1.2:

* The full-rate derivative at eight lanes in the frozen outline, with the pins,
  pin order and macro places of release 1.0, through synthesis, floorplan at 52%
  utilization, placement, clock spine and tree, routing, the routed repair stage,
  GDS and hand-off views (``runs/full_rate_layout.rst``,
  ``runs/full_rate_signoff.rst``).
* The dense run, in which every plane of 16 stripes is coded, cut or sent raw:
  one pixel per cycle at eight lanes with no window hold, every word equal to
  release 1.1's model, and static IR from its activity within the limit.
* At eight lanes the main testbench raises the window hold, so the mutant that
  holds ``hold_q`` at 0 is caught there.

Closed in release 1.1:

* The budget rule's loss, at its cause: the lane counts the codeword bytes by
  decision index with a proved reserve, and decides at sample 512
  (``runs/eco_budget.rst``). The loss is 0.9% at most on the workload's two seeds.
* The ECO as a scripted stage on release 1.0's routed database, with its own
  sign-off configuration, hand-off views and the project's checks on its layout.

Closed in release 1.0:

* The RTL of every unit at four lanes, with four clock gates a lane, the reference
  model, the self-checking testbench with twelve runs and an eight-lane extra
  bench, and the design review table (``doc/design_review.rst``).
* Synthesis, floorplan, power grid, scan, placement, clock spine and tree,
  routing, ECO stage with its antenna round, GDS and hand-off views, with every
  sign-off check passing in all three modes and at all three corners.
* The clock insertion delay, at its cause (``runs/clock_tree.rst``), and the scan
  outputs after reset.
