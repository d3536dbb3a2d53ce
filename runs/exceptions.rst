Timing exception coverage
=========================

The block is timed in three modes (``func``, ``shift`` and ``capture``), and its
constraints hold 28 timing exceptions among them. The recorded sign-off run of
the second routed layout (``build/pnr/signoff/final``) counts 6,046 excepted
endpoints of 53,591 timed ones. Its audit at the slow corner
(``timing/MODE/ss_100C_1v60/audit.tsv``, rows ``covers``) gives the count of each
false path, multicycle and delay bound, but not of the case analyses. Every count
below was also taken with ``flow/exception_count.tcl`` in the router's timer, on
the routed DEF with the slow Liberty, and the two agree on every exception that
both count.

Counting
--------

The script reads one mode's SDC after the clock tree, as sign-off does, and
counts for each exception the distinct endpoints of the paths that it matches.
A false path is lifted while its paths are found and then set again, because the
timer returns no path that a false path removes. A case analysis is lifted in the
same way, and its count is the endpoints of the paths that start at the held
port. You run it once for each mode, with the router named in ``tools/layout.mk``
as ``LAYOUT_TOOL``:

.. code-block:: sh

   lef=$FLOW_HOME/platforms/sky130hd/lef
   lib=$PDK_ROOT/sky130A/libs.ref
   export LEF_FILES="$lef/sky130_fd_sc_hd.tlef $lef/sky130_fd_sc_hd_merged.lef
     build/pnr/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef
     build/pnr/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
   export LIB_FILES="$lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
     $lib/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
     $lib/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
   export DEF_FILE=build/pnr/final/photon_compressor.def
   SDC_FILE=constraints/func.sdc REPORT=build/h_exc/count_after/func.tsv \
     $LAYOUT_TOOL -threads 3 -no_splash -exit flow/exception_count.tcl

It writes the count of each exception to ``REPORT`` and the endpoints themselves
to a ``.endpoints`` file beside it. It fails on an exception that covers no
endpoint, and was seen to do so on a copy of ``func.sdc`` with a false path from
the held ``test_mode`` to ``out_valid`` added::

   exceptions: func line 115 covers     0 endpoints: set_false_path -from [get_ports test_mode] -to [get_ports out_valid]
   exceptions: FAIL, 1 exceptions in func cover no endpoint

Cause and fix
-------------

The crossing bounds were written from clock to clock. On this layout they reach
only the two handshakes of the register block, 35 endpoints into the core domain
and 98 into the register port domain. Written that way, though, any later path
between ``clk`` and ``ctl_clk`` would be bounded at 13.333 ns and lose its hold
check without notice. They now name the holding words, requests and acknowledges
of ``u_control.u_config_crossing`` and ``u_control.u_counter_crossing``. They cover
the same endpoints as before, and the endpoint lists were compared pin by pin.

The functional reset bound covered six endpoints where its comment names four
synchroniser registers. The other two are the ``A1`` inputs of the test-mode
bypass multiplexers (``_26186_`` and ``_25757_``), where case analysis on
``test_mode`` cuts the path and the bound made internal endpoints of them. Both
reset exceptions now end at ``u_core_reset.stage*`` and ``u_port_reset.stage*``.
These patterns and the handshake patterns also match in synthesis's reading of the
RTL (33 holding words of the configuration handshake, two synchroniser registers
for ``u_core_reset``).

The reset exceptions of the scan modes reach the 1,302 asynchronous reset and set
pins, as their comment says, and the multicycles reach the seven chain inputs and
outputs that they name. These were left as they were.

Endpoints by exception
----------------------

Lines are those of the SDC before and after. Figures marked with an asterisk come
from ``flow/exception_count.tcl`` alone, since sign-off does not count case
analyses.

.. list-table:: Functional mode
   :header-rows: 1

   * - Line
     - Exception
     - Reason
     - Before
     - After
   * - 11
     - case analysis ``test_mode`` = 0
     - no reset bypass or forced clock gates in the field
     - 1,302*
     - 1,302*
   * - 13
     - case analysis ``scan_en`` = 0
     - the chains never shift
     - 8,095*
     - 8,095*
   * - 76
     - multicycle 2, setup, from ``scan_in[6:0]``
     - no functional path starts at the chain inputs
     - 7
     - 7
   * - 78
     - multicycle 1, hold, from ``scan_in[6:0]``
     - hold stays at the launch edge
     - 7
     - 7
   * - 81
     - multicycle 2, setup, to ``scan_out[6:0]``
     - nothing samples the chain outputs
     - 7
     - 7
   * - 83
     - multicycle 1, hold, to ``scan_out[6:0]``
     - hold stays at the launch edge
     - 7
     - 7
   * - 88, 91
     - max delay 13.333 ns from ``rst_n``, ``ctl_rst_n``
     - raw resets reach only the synchronisers
     - 6
     - 4
   * - 90, 93
     - false path, hold, from ``rst_n``, ``ctl_rst_n``
     - no clock relation to either domain
     - 6
     - 4
   * - 94, 107
     - max delay 13.333 ns into ``clk``
     - configuration word, request and counter acknowledge settle in a core period
     - 35
     - 35
   * - 96, 109
     - max delay 13.333 ns into ``ctl_clk``
     - counter word, request and configuration acknowledge alike
     - 98
     - 98
   * - 98, 111
     - false path, hold, into ``clk``
     - the synchronisers carry the timing
     - 35
     - 35
   * - 100, 113
     - false path, hold, into ``ctl_clk``
     - the synchronisers carry the timing
     - 98
     - 98

.. list-table:: Shift and capture modes (each)
   :header-rows: 1

   * - Line
     - Exception
     - Reason
     - Before
     - After
   * - 11
     - case analysis ``test_mode`` = 1
     - the tester bypasses the reset synchronisers and opens the clock gates
     - 1,302*
     - 1,302*
   * - 13
     - case analysis ``scan_en`` = 1 (shift), 0 (capture)
     - every register loads from its chain, or its functional data
     - 8,095*
     - 8,095*
   * - 58
     - max delay 13.333 ns from ``rst_n``, ``ctl_rst_n``
     - raw resets reach every reset and set pin in test mode
     - 1,302
     - 1,302
   * - 60
     - false path, hold, from ``rst_n``, ``ctl_rst_n``
     - no clock relation to either domain
     - 1,302
     - 1,302
   * - 64, 74
     - max delay 13.333 ns into ``clk``
     - as in functional mode
     - 35
     - 35
   * - 66, 76
     - max delay 13.333 ns into ``ctl_clk``
     - as in functional mode
     - 98
     - 98
   * - 68, 78
     - false path, hold, into ``clk``
     - the synchronisers carry the timing
     - 35
     - 35
   * - 70, 80
     - false path, hold, into ``ctl_clk``
     - the synchronisers carry the timing
     - 98
     - 98

.. list-table:: Totals
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Exceptions
     - 28
     - 28
   * - Excepted endpoints, functional mode
     - 306
     - 302
   * - Excepted endpoints, shift mode
     - 2,870
     - 2,870
   * - Excepted endpoints, capture mode
     - 2,870
     - 2,870
   * - Excepted endpoints, as sign-off counts them
     - 6,046
     - 6,042
   * - Endpoints under case analysis, each mode
     - 9,397
     - 9,397
   * - Timed endpoints
     - 53,591
     - 53,589

Runs
----

Before: the recorded sign-off run in ``build/pnr/signoff/final`` (the layout of
commit ``d93c50f``), and
``flow/exception_count.tcl`` on the constraints of commit ``cd525f5``, whose
exceptions stand on the same lines as in that run's audit, written to
``build/h_exc/count_before``.

After: the timing checks of sign-off on the same layout with the narrowed
constraints, and ``flow/exception_count.tcl`` again, written to
``build/h_exc/count_after``::

    signoff run signoff/photon_compressor.toml --only timing -j 3 -D build=build/pnr --out build/h_exc/so_timing

.. code-block:: text

   PASS  slack        66 of 66 items passed, 349 s
   PASS  constrained  26 of 26 items passed, 678 s
   PASS  exceptions   3 of 3 items passed, 678 s
   PASS  sdc          30 of 30 items passed, 678 s
   figures: period_ns=13.333 setup_slack_ns=1.7009 hold_slack_ns=0.096947 timed_endpoints=53589 exceptions=28 excepted_endpoints=6042 max_delays_ns=13.333 multicycles=3

The parasitics, electrical, corners and clocks checks passed as well, and the
setup and hold slack did not move. The two timed endpoints that are gone are the
multiplexer inputs above, which the new run no longer lists.

Open items
----------

Sign-off leaves every multicycle inside one clock to the project to prove
(``func.sdc`` lines 76, 78, 81 and 83). The chain-input pair rests on the
equivalence proof of the routed netlist with ``scan_en`` and ``test_mode`` held
at 0. That proof shows all 68 outputs and 8,084 of 8,095 register next states
equal to the RTL, where ``scan_in`` drives nothing. The 11 undecided points are
bits of ``u_ingest.u_round.sum``, none of them one of the seven chain heads
that the multicycle reaches.

The chain-output pair (lines 81 and 83) has neither a proof nor a testbench
assertion. Its only support is the interface's rule that ``scan_out`` has no
function outside shift mode. In the routed netlist the port carries a chain's
last register, which toggles in functional operation.

Not checked: the counts at the typical and fast corners, since both sign-off's
audit and the script count at the slow corner. Synthesis and the layout flow were
not run again with the narrowed constraints.

After the scan output gate
--------------------------

Each ``scan_out`` now passes an AND gate with ``scan_en``, so in functional mode
no path reaches the chain outputs and the two multicycles to ``scan_out[6:0]``
were removed. That leaves 26 exceptions. The first full sign-off run of the
layout with the spine counted 6,028 excepted endpoints of 53,609 timed ones. The
multicycles from ``scan_in[6:0]`` rest on the equivalence proof with ``scan_en``
held at 0, where the chain inputs drive nothing.

The counts below are from ``flow/exception_count.tcl`` on that layout's
successor with the antenna round (``BUILD=build/v4``, the same netlist and clock
tree as the release build). The case analyses reach eight more endpoints than
before, the AND gates, and 12 more through ``test_mode``.

.. list-table:: Endpoints by exception on the layout with the spine
   :header-rows: 1

   * - Mode
     - Line
     - Exception
     - Endpoints
   * - func
     - 11, 13
     - case analysis ``test_mode`` = 0, ``scan_en`` = 0
     - 1,314*, 8,103*
   * - func
     - 77, 79
     - multicycle 2 setup and 1 hold from ``scan_in[6:0]``
     - 7, 7
   * - func
     - 87, 89
     - max delay and false hold path from ``rst_n``, ``ctl_rst_n``
     - 4, 4
   * - func
     - 103, 107
     - max delay and false hold path into ``clk``
     - 35, 35
   * - func
     - 105, 109
     - max delay and false hold path into ``ctl_clk``
     - 98, 98
   * - shift, capture
     - 11, 13
     - case analysis ``test_mode`` = 1, ``scan_en`` = 1 or 0
     - 1,314*, 8,103*
   * - shift, capture
     - 58, 60
     - max delay and false hold path from ``rst_n``, ``ctl_rst_n``
     - 1,302, 1,302
   * - shift, capture
     - 74, 78
     - max delay and false hold path into ``clk``
     - 35, 35
   * - shift, capture
     - 76, 80
     - max delay and false hold path into ``ctl_clk``
     - 98, 98
