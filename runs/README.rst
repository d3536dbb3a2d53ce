Runs
====

Each row is one run that decided something. Setup slack is at the slow corner
and hold slack at the fast corner, both in ns. Area is the standard-cell area in
um2 without the SRAMs. Figures before routing rest on estimates, and every figure
near an SRAM rests on its typical-only view.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - Synthesis, 8 lanes
     - ``bd328b3``
     - synthesis
     - -2.06 (ideal)
     - -587
     -
     -
     -
     - 586,646
     - ``lane_count.rst``
   * - Synthesis, 4 lanes
     - ``bd328b3``
     - synthesis
     - -2.29 (ideal)
     - -681
     -
     -
     -
     - 339,750
     - ``lane_count.rst``
   * - First placement, 8 lanes
     - ``fb82954``
     - detailed placement
     - +1.363
     - 0
     -
     -
     -
     - 663,923
     - ``first_placement.rst``
   * - First routed layout
     - ``1300ab1``
     - full sign-off
     - +1.840
     - 0
     - +0.137
     - 10 tracks at global route
     - 1
     - 415,076
     - ``first_signoff.rst``
   * - Second routed layout
     - ``d93c50f``
     - full sign-off
     - +1.701
     - 0
     - +0.097
     - not recorded
     - 0
     - 414,305
     - ``first_signoff.rst``
   * - Frozen RTL, recorded
     - ``d93c50f``
     - full sign-off
     - +1.701
     - 0
     - +0.097
     - not recorded
     - 0
     - 414,305
     - ``frozen_rtl_signoff.rst``
   * - Clock spine, four gates a lane
     - ``da640e5``
     - full sign-off
     - +1.840
     - 0
     - +0.057
     - not recorded
     - 0
     - 413,529
     - ``clock_tree.rst``
   * - Release build, clean checkout
     - ``30bca16``
     - full sign-off
     - +1.567
     - 0
     - +0.097
     - 1 track at global route, on met3
     - 0
     - 412,350
     - ``final_signoff.rst``
   * - ECO budget, first complete layout
     - ``d4c2b81``
     - full sign-off
     - +0.471
     - 0
     - +0.098
     - not recorded
     - 0
     - 411,233
     - ``eco_budget.rst``
   * - Release 1.1 build, clean checkout
     - ``7aa8da8``
     - full sign-off
     - +0.375
     - 0
     - +0.098
     - 29 tracks over the adjusted capacity on 27 edges at incremental global route
     - 0
     - 411,233
     - ``eco_budget.rst``
   * - Derivative, first placement, 8 lanes in the frozen outline
     - working tree after ``2b8d90d``
     - routed repair stage
     - +1.334 placed (ideal), +1.482 routed
     - 0
     - +0.112
     - 39 at global route, cleared in repair
     - 0 (router)
     - 671,909 (scan twins, at the floorplan)
     - ``full_rate_layout.rst``
   * - Derivative, lanes in plane order by regions (three attempts)
     - working tree after ``2b8d90d``
     - placement or the tree
     - -3.700, -1.670, +1.208 placed
     -
     -
     - 4,606 at the first pass (one row of slots)
     -
     -
     - ``full_rate_layout.rst``
   * - Derivative, clock spine and gate attempts (nine settings)
     - working tree after ``2b8d90d``
     - the tree, or routed repair stage
     - +1.508 to +1.865 routed
     - 0
     - +0.107 to +0.123
     -
     - 0 (router)
     -
     - ``full_rate_layout.rst``
   * - Release 1.2 first record, clean checkout, derivative (same figures)
     - ``ac729f6``
     - full sign-off
     - +1.680
     - 0
     - +0.006
     - cleared in repair
     - 0
     - 712,186 (routed, floorplan check)
     - ``full_rate_signoff.rst``
   * - Release 1.2 build, clean checkout, derivative, record and release runs
     - ``9734791``
     - full sign-off
     - +1.680
     - 0
     - +0.006
     - cleared in repair
     - 0
     - 712,186 (routed, floorplan check)
     - ``full_rate_signoff.rst``
   * - Derivative, clock path by stage and spine wire, and seven clock attempts
       (wire rule, stage 3 centred, gate copies, buffer trees, feeds of two)
     - working tree after ``d43be0a``
     - routed repair stage (one stopped at the tree)
     - +1.552 to +1.643 routed
     - 0
     - +0.112 to +0.131
     -
     - 0 (router)
     -
     - ``clock_closure.rst``
   * - Release 1.2.1 build, clean checkout, derivative, record and release runs
     - ``76f15bf``
     - full sign-off
     - +1.653
     - 0
     - +0.126
     - 28 tracks over the adjusted capacity on 25 edges, all with free tracks
     - 0
     - 715,425 (routed, floorplan check)
     - ``release_121_signoff.rst``
   * - Release 1.3, spare clusters and revision bits, working build
     - ``9d39106``
     - full sign-off (all passed but ``record``, 2.1% more cell area)
     - +1.718
     - 0
     - +0.126
     -
     - 0
     - 730,232 (53.3% routed, floorplan check)
     - ``spares_and_saturate.rst``
   * - ECO ``saturate``, first gate plan (nearest spare of each kind)
     - working tree after ``a6f35e2``
     - sign-off to ``electrical`` (stopped)
     - +1.555 (stage's own estimate)
     - 0
     - +0.131 (stage's own estimate)
     -
     - 0 (router)
     - 730,232
     - ``spares_and_saturate.rst``
   * - ECO ``saturate``, gate plan by cluster
     - ``c38ddd8``
     - sign-off to ``lvs`` (stopped before ``drc`` and ``gatesim`` for memory)
     - +1.565 (stage's own estimate)
     - 0
     - +0.131 (stage's own estimate)
     -
     - 0 (router)
     - 730,232
     - ``spares_and_saturate.rst``
   * - Releases 1.3 and 1.3.1 build, clean checkout, record and release runs
     - ``af5c719``
     - full sign-off of releases 1.0, 1.1, 1.3 and 1.3.1
     - +1.718 (1.3 and 1.3.1)
     - 0
     - +0.126
     -
     - 0
     - 730,232 (53.3% routed, floorplan check)
     - ``release_131_signoff.rst``
   * - Speed grade: release 1.3.1's sources placed at 11.111 ns, no patch
     - ``eaa9621`` (``make speed-baseline``)
     - detailed placement
     - +0.348 (placement estimate)
     - 0
     -
     -
     -
     -
     - ``speed_90mhz_timing.rst``
   * - Release 1.3's routed layout timed at 11.111 ns
     - ``eaa9621`` (``make speed-release13-endpoints``)
     - routed (release 1.3 as built)
     - -0.530 (OpenROAD's extraction)
     - 234 endpoints below 0
     -
     -
     -
     -
     - ``speed_90mhz_timing.rst``
   * - Speed grade, first layout, port taps as the tree left them
     - working tree before ``eaa9621``
     - sign-off to ``structure`` (stopped for the port-tap fix)
     - +0.286 (routed repair's estimate)
     - 0
     - +0.092 (routed repair's estimate)
     - 0
     - 0 (router)
     - 736,713
     - ``speed_90mhz_timing.rst``
   * - Speed grade with the port taps on extracted parasitics
     - ``eaa9621``
     - full sign-off, failed power and IR (benches at 13.333 ns) and record
     - +0.333
     - 0
     - +0.051
     - 0
     - 0
     - 736,713 (53.5% routed, floorplan check)
     - ``speed_90mhz_timing.rst``
   * - Release 1.4 build, clean checkout, record and release runs
     - ``4594e5a``
     - full sign-off of releases 1.0, 1.1, 1.3, 1.3.1 and 1.4 (release 1.3's
       a second time, after the first was stopped for memory)
     - +0.333 (1.4); +1.718 (1.3 and 1.3.1)
     - 0
     - +0.051 (1.4)
     -
     - 0
     - 736,713 (1.4)
     - ``release_14_signoff.rst``
   * - Power recovery, first layout: word gates and a gate for each FIFO entry
     - working tree on ``305f17e``
     - routed; power on both runs (98.86, 118.1 mW); latest register 4.056 ns
     - +0.272 (routed repair)
     - 0
     - +0.072 (routed repair)
     - 0
     -
     -
     - ``power_recovery.rst``
   * - Power recovery, word gates below the tree builder's inverters
     - working tree on ``305f17e``
     - routed; power on both runs (106.1, 130.2 mW); latest register 3.760 ns
     - +0.124 (routed repair)
     - 0
     - +0.110 (routed repair)
     - 0
     -
     -
     - ``power_recovery.rst``
   * - Power recovery, three more arrangements of the gates and their nets
     - working tree on ``305f17e``
     - routed; latest register 3.902, 3.957 and 3.723 ns
     -
     -
     -
     - 0
     -
     -
     - ``power_recovery.rst``
   * - Release 1.5, working build
     - ``cdecbf2``
     - full sign-off (failed record, and frozen for want of release 1.0's DEF,
       which passed alone), dense power and IR, project checks (clock report
       failed on the latest register, 3.732 ns)
     - +0.116
     - 0
     - +0.099
     - 0
     - 0
     - 721,354
     - ``power_recovery.rst``
   * - Release 1.5 build, clean checkout, record and release runs
     - ``b47a874``
     - full sign-off of releases 1.0, 1.1 and 1.5 with their project checks
       (the grade's clock report failed on the latest register); release run
       of 1.5
     - +0.116 (1.5)
     - 0
     - +0.099 (1.5)
     -
     - 0
     - 721,354 (1.5)
     - ``release_15_signoff.rst``
   * - Release 1.5 laid out again, record run of every release, clean checkout
     - ``bd5e036``
     - full sign-off of releases 1.0, 1.1, 1.3, 1.3.1 and 1.5 with their project
       checks (each ``SIGNOFF OPEN`` on the listed clock drivers; the grade's
       clock report failed on the latest register, listed)
     - +0.124 (1.5)
     - 0
     - +0.068 (1.5)
     -
     - 0
     - 722,103 (1.5)
     - ``release_15_relayout.rst``
   * - Release 1.5, clock below the lane feeds: six layouts (copies of the
       context gate kept)
     - working trees on ``288518e`` and ``26096f5``
     - routed; latest register 4.053, 3.836, 3.596, 3.537, 3.534 and 3.668 ns
     - +0.186 (kept, routed repair)
     - 0
     - +0.062 (kept, routed repair)
     - 0
     -
     -
     - ``release_15_clock.rst``
   * - Release 1.5 with the context gates' copies, record run of every
       release, clean checkout
     - ``26096f5``
     - full sign-off of releases 1.0, 1.1, 1.3, 1.3.1 and 1.5 with their project
       checks (each ``SIGNOFF OPEN`` on the listed clock drivers; the grade's
       clock report failed on the latest register, 3.534 ns, listed, and no
       later than the row's figure)
     - +0.196 (1.5)
     - 0
     - +0.052 (1.5)
     -
     - 0
     - 720,795 (1.5)
     - ``release_15_clock.rst``
   * - Record run of every release on the locked limits of 37,000 cells and
       the 3.5 ns goal on ``clock_latency_ns``, clean checkout
     - ``b23e611``
     - full sign-off of releases 1.0, 1.1, 1.3, 1.3.1 and 1.5 with their project
       checks (each ``SIGNOFF OPEN`` on the listed clock drivers; sizes of 1.0
       and 1.1 32,351 and 32,373 of 55,500; the grade's clock report failed on
       the latest register, 3.534 ns, listed; routed DEFs as ``26096f5``'s)
     - +0.196 (1.5)
     - 0
     - +0.052 (1.5)
     -
     - 0
     - 720,795 (1.5)
     - ``limits_record.rst``
