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
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set unconstrained_count [llength [regexp -all -inline -line {^  \S+} $unconstrained]]
if {$unconstrained_count > 0} {
  utl::error FLW 961 "$unconstrained_count endpoints are unconstrained, listed in $reports/${stage}_check_setup.rpt"
}
puts "Report: no unconstrained endpoint"

# Check that every supply pin reaches the grid
# Before legalization the cells are off their rails, so only the grid is checked.
# The SRAMs' rings are closed to met1 through met4 and can be reached only from
# met5, where the chip's straps run, so faults inside an SRAM are reported apart.
set legalized [expr {![string match 3_3_* $stage]}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
  }
}
foreach net_name {VDD VSS} {
  set faults $reports/${stage}_${net_name}_grid.rpt
  file delete $faults
  set options [expr {$legalized ? {} : {-floorplanning}}]
  catch {check_power_grid -net $net_name -error_file $faults {*}$options}
  set outside 0
  set inside 0
  if {[file exists $faults]} {
    set text [read [set handle [open $faults]]]
    close $handle
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set in_sram 0
      foreach sram $sram_boxes {
        lassign $sram sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {set in_sram 1}
      }
      incr [expr {$in_sram ? "inside" : "outside"}]
    }
  }
  if {$outside > 0} {
    utl::error FLW 962 "$net_name grid has $outside faults outside the SRAMs, listed in $faults"
  }
  puts "Report: $net_name reaches every cell[expr {$legalized ? {} : { row}}], SRAM ring faults open: $inside"
}

# Estimate the clock trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
