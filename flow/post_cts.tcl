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

# Delay each port tap to the mean clock arrival at the slow corner
# Sign-off counts the port budgets from the mean arrival and holds the port
# registers within 300 ps of it. The taps start early, so clkbuf_2 stages are
# added ahead of the tap inverter, where they drive only its input, until its
# registers sit within half a stage of the mean.
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clk(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]]
      lappend pins {*}[tap_registers [$output getNet]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 981 "no clk arrival at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}
set pad_master sky130_fd_sc_hd__clkbuf_2
foreach edge {west middle east} {
  set net [$block findNet clock_port_tap_${edge}_out]
  if {$net eq "NULL"} continue
  set pins [tap_registers $net]
  for {set stage 1} {$stage <= 12} {incr stage} {
    set target [mean_clock_arrival clk slow]
    set arrival [mean_arrival $pins slow]
    puts [format "Port tap: %s, %d registers at %.3f ns, mean of the tree %.3f ns" $edge [llength $pins] $arrival $target]
    if {$arrival > $target - 0.12} break
    set tap [$block findInst clock_port_tap_$edge]
    set tap_input [$tap findITerm A]
    set source [$tap_input getNet]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] port_pad_${edge}_$stage]
    set pad_net [odb::dbNet_create $block port_pad_${edge}_${stage}_out]
    $tap setDoNotTouch 0
    $source setDoNotTouch 0
    $tap_input disconnect
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $pad_net
    $tap_input connect $pad_net
    $pad setLocation {*}[$tap getLocation]
    $pad setPlacementStatus PLACED
    $pad_net setSigType CLOCK
    foreach cell [list $pad $tap] {
      set_dont_touch [get_cells [$cell getName]]
    }
    set_dont_touch [get_nets [$source getName]]
    estimate_parasitics -placement
  }
}

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
