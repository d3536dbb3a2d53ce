# Core clock trunk estimate

# Builds the planned trunk in this session only and reports the delay from
# the clk pin to each tap at the loaded corner. Nothing is written back.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set repeater_master sky130_fd_sc_hd__clkinv_8
set tap_master sky130_fd_sc_hd__clkbuf_8
set tap_loads 2
set repeater_spacing 600.0
set repeater_width 1
if {[info exists ::env(TRUNK_SPACING)]} {set repeater_spacing $::env(TRUNK_SPACING)}
if {[info exists ::env(TRUNK_PARALLEL)]} {set repeater_width $::env(TRUNK_PARALLEL)}
set trunk_budget 1.6

# Route the trunk on met3 at double width and spacing
# Half the resistance of a single-width wire, and its capacitance, since the
# doubled spacing offsets the wider plate.
set_wire_rc -clock -resistance [expr {1.567e-04 / 2}] -capacitance 2.14962e-04

# Find the span from the clk pin to the farthest core clock sink
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set x_start [expr {[$pin_box xMax] + 5 * $dbu}]
set y_trunk [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x_end $x_start
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL"} {
    set x_end [expr {max($x_end, [[$iterm getBBox] xMax])}]
  }
}
set length [expr {($x_end - $x_start) / double($dbu)}]

# Space an even number of repeaters about 600 um apart, the first at the pin
set count [expr {2 * int(ceil(($length / $repeater_spacing + 1) / 2.0))}]
set spacing [expr {($x_end - $x_start) / ($count - 1)}]
puts [format "Trunk: %.0f um from the clk pin, %d x %d %s, %.0f um apart" \
  $length $count $repeater_width $repeater_master [expr {$spacing / $dbu}]]

# Detach the sinks and drive the trunk from the pin
set old_net [$clock_port getNet]
$clock_port disconnect
set net [odb::dbNet_create $block trunk_0]
$clock_port connect $net
set taps {}
for {set i 1} {$i <= $count} {incr i} {
  set x [expr {int($x_start + ($i - 1) * $spacing)}]
  set output [odb::dbNet_create $block "trunk_$i"]
  for {set j 0} {$j < $repeater_width} {incr j} {
    set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] "trunk_repeater_${i}_$j"]
    $repeater setLocation $x [expr {$y_trunk + int($j * 2.72 * $dbu)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
  }
  set net $output

  # Hang the subtree roots on each tap of true polarity
  if {$i % 2 == 0} {
    for {set j 0} {$j < $tap_loads} {incr j} {
      set load [odb::dbInst_create $block [$db findMaster $tap_master] "trunk_tap_${i}_$j"]
      $load setLocation [expr {$x + (20 + 40 * $j) * $dbu}] [expr {$y_trunk + 20 * $dbu}]
      $load setPlacementStatus PLACED
      [$load findITerm A] connect $net
    }
    lappend taps [list $i [expr {($x - $x_start) / double($dbu)}] "trunk_tap_${i}_0/A"]
  }
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# Report the delay to each tap
set worst 0.0
foreach tap $taps {
  lassign $tap index distance pin
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 951 "no clk arrival at $pin"
  }
  set worst [expr {max($worst, $late)}]
  puts [format "Trunk: tap after repeater %d at %6.0f um, arrival %.3f ns" $index $distance $late]
}
set verdict [expr {$worst <= $trunk_budget ? "within" : "over"}]
puts [format "Trunk: pin to farthest tap %.3f ns, %s the %.1f ns budget" $worst $verdict $trunk_budget]
