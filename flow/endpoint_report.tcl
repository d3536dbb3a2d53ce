# Setup endpoints of a saved stage at the slow corner, one line each

# Lists every endpoint whose worst setup slack lies below ENDPOINT_SLACK_MAX
# (0 by default), with its slack and the start point of its worst path, for
# flow/endpoints_by_unit.py. A placed stage is timed on the placement's wire
# estimate with ideal clocks; a routed stage is timed on the parasitics in
# SPEF_FILE with propagated clocks.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE)
set out $::env(ENDPOINT_REPORT)
set slack_max [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0.0}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
# A routed stage loads its parasitics and marks the tree built before the
# constraints, so that the port budgets count from the mean arrival of the
# propagated clock, as in sign-off.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics "parasitics of [file tail $::env(SPEF_FILE)], propagated clocks"
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_max -sort_by_slack]
set handle [open $out w]
puts $handle "# stage $stage, slow corner, $parasitics, constraints [file join [file tail [file dirname $::env(SDC_FILE)]] [file tail $::env(SDC_FILE)]]"
puts $handle "# worst slack [format %.3f [sta::worst_slack -max]] ns, endpoints below $slack_max ns: [llength $ends]"
puts $handle "# slack_ns start end"
foreach path_end $ends {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  puts $handle [format "%.3f %s %s" [sta::time_sta_ui [$path_end slack]] $start $end]
}
close $handle
puts "Endpoints: [llength $ends] below $slack_max ns in $out, worst [format %.3f [sta::worst_slack -max]] ns"
