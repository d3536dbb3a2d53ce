# Clock path of the latest registers

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE)
set count [expr {[info exists ::env(CLOCK_PATH_COUNT)] ? $::env(CLOCK_PATH_COUNT) : 3}]

# Load the stage at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set spef $reports/${stage}_clock_slow.spef
if {[string match 7_* $stage] || [string match 6_* $stage]} {
  if {![file exists $spef]} {
    utl::error FLW 981 "no parasitics for $stage: $spef"
  }
  read_spef $spef
  set parasitics "extracted $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock path: $stage, slow corner, $parasitics"

# Rank the core registers by late arrival
set head "(clk ^) r "
set arrivals {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    lappend arrivals [list [get_full_name $pin] $late]
  }
}
if {![llength $arrivals]} {
  utl::error FLW 982 "no clk arrival at any register"
}
set arrivals [lsort -real -decreasing -index 1 $arrivals]

# Name the part of the tree that drives each pin
proc stage_of {name cell} {
  if {$name eq "clk"} {return "port"}
  if {[regexp {^clock_spine_(\d+)} $name -> k]} {return "spine $k"}
  if {[regexp {^clock_lane_feed_(\d+)} $name -> k]} {return "lane feed $k"}
  if {[regexp {^clock_(port_)?tap} $name]} {return "tap"}
  if {[string match *dlclkp* $cell]} {return "clock gate"}
  if {[regexp {clkbuf|clkinv|buf|inv} $cell]} {return "tree"}
  return "register"
}

# Late arrival of the clock edge at a pin, rising or falling
proc late_arrival {pin edge} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
  if {![regexp "\\(clk \\^\\) r \[-0-9.\]+:(\[-0-9.\]+) f \[-0-9.\]+:(\[-0-9.\]+)" $text -> rise fall]} {
    utl::error FLW 983 "no clk arrival at $pin"
  }
  return [expr {$edge eq "r" ? $rise : $fall}]
}

# Net load at the slow corner, pins and wire
proc net_load {net} {
  with_output_to_variable text {report_net $net}
  if {[regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    return [expr {$high ne "" ? $high : $low}]
  }
  return 0.0
}

# Walk each path back from the register to the clk port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry [lrange $arrivals 0 [expr {$count - 1}]] {
  lassign $entry clock_pin latest
  set iterm [$block findITerm $clock_pin]
  set hops {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {set driver $pin}
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq ""} {
      lappend hops [list [$iterm getName /] [[$inst getMaster] getName] [$net getName] $fanout $x $y ""]
      break
    }
    lappend hops [list [$iterm getName /] [[$inst getMaster] getName] [$net getName] $fanout $x $y [$driver getName /]]
    set source [$driver getInst]
    set input [$source findITerm A]
    if {$input eq "NULL"} {set input [$source findITerm CLK]}
    set iterm $input
  }

  # Report from the port down, each driver's cell delay and its net's wire delay
  set hops [lreverse $hops]
  set edge r
  set previous 0.0
  set cells 0.0
  set wires 0.0
  puts [format "Clock path: register %s, late arrival %.3f ns" $clock_pin $latest]
  puts [format "Clock path: %-12s %-44s %-24s %6s %6s %6s %8s %5s %7s %6s %6s" part driver cell cell_ns wire_ns at_ns load_pf loads slew_ns x_um y_um]
  foreach hop $hops {
    lassign $hop load_pin master net fanout x y driver_pin
    if {$driver_pin eq ""} {
      set driver_at 0.0
      set driver_cell port
      set driver_name clk
    } else {
      set driver_name [lindex [split $driver_pin /] 0]
      set driver_cell [[[$block findInst $driver_name] getMaster] getName]
      if {[string match *inv* $driver_cell]} {set edge [expr {$edge eq "r" ? "f" : "r"}]}
      set driver_at [late_arrival $driver_pin $edge]
    }
    set load_at [late_arrival $load_pin $edge]
    set cell_delay [expr {$driver_at - $previous}]
    set wire_delay [expr {$load_at - $driver_at}]
    set cells [expr {$cells + $cell_delay}]
    set wires [expr {$wires + $wire_delay}]
    set previous $load_at
    set load_inst [[$block findITerm $load_pin] getInst]
    lassign [$load_inst getLocation] lx ly
    puts [format "Clock path: %-12s %-44s %-24s %6.3f %6.3f %6.3f %8.3f %5d %7.3f %6.0f %6.0f" \
      [stage_of $driver_name $driver_cell] $driver_name [string map {sky130_fd_sc_hd__ ""} $driver_cell] \
      $cell_delay $wire_delay $load_at [net_load $net] $fanout [get_property [get_pins $load_pin] slew_max] \
      [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
  }
  puts [format "Clock path: total %.3f ns, cells %.3f ns, wires %.3f ns" $previous $cells $wires]
}
