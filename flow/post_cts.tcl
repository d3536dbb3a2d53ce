# Timing repair on the built tree

# Read the constraints again, which now count the port budgets from the mean
# clock arrival of the tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the output ports that a register drives along with other logic
# The scan chains end on functional registers, so some scan_out ports share
# their net with the core and have no cell of their own.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {set driver [[$iterm getInst] getMaster]}
  }
  if {$driver eq "" || [string match *__conb_* [$driver getName]]} continue
  if {[llength [$net getITerms]] == 1} continue
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_buffer"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  $buffer setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "Port buffer: [$bterm getName] now driven by [$buffer getName]"
}
global_connect

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
