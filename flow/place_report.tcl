# Placed design report

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE)
file mkdir $reports

# Load the stage at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $results/2_floorplan.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Write the DEF for the checks and sign-off
write_def $results/$stage.def
write_verilog $results/$stage.v
puts "Report: wrote $results/$stage.def and $stage.v"

# Report setup at the slow corner
set block [ord::get_db_block]
puts "Report: $stage, [llength [$block getInsts]] instances"
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
set timing [open $reports/${stage}_slow_setup.rpt w]
puts $timing [format "wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $timing
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format summary \
  >> $reports/${stage}_slow_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  >> $reports/${stage}_slow_setup.rpt
report_checks -path_delay max -group_path_count 12 -sort_by_slack -format summary
report_checks -path_delay max -digits 3 -fields {fanout cap}
puts "Report: worst paths in $reports/${stage}_slow_setup.rpt"

# Count what the constraints leave untimed
check_setup -verbose > $reports/${stage}_check_setup.rpt
puts "Report: constraint checks in $reports/${stage}_check_setup.rpt"

# Estimate the clock trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
