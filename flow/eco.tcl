# Routed timing repair

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set hold_margin 0.05

# Load the final database at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract with the kit's rules for each corner, as sign-off does
proc extract_corners {name} {
  global reports
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/${name}_$corner.spef
    read_spef -corner $corner $reports/${name}_$corner.spef
  }
}

# Take the sign-off parasitics where a run left them, else extract here
set spef_corners [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set spef_found 1
foreach corner {slow fast} {
  set spef [file join $::env(ECO_SPEF_DIR) "[dict get $spef_corners $corner].spef"]
  if {![file exists $spef]} {set spef_found 0}
}
if {$::env(ECO_SPEF_DIR) ne "" && $spef_found} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) "[dict get $spef_corners $corner].spef"]
  }
  puts "ECO: parasitics from $::env(ECO_SPEF_DIR)"
} else {
  extract_corners 7_eco_before
  puts "ECO: parasitics extracted from the routed database"
}

proc timing_line {label} {
  puts [format "ECO: %-6s setup wns %.3f tns %.3f ns, hold wns %.3f ns, slew violations %d" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}
timing_line before

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getPlacementStatus]]
}

# Repair only what misses: slew and capacitance, then setup, then hold
# Each repair is kept to the failing paths, so that the routed cells stay where they are.
remove_fillers
global_route -start_incremental

# Bring each port tap's registers to the mean arrival on the routed parasitics
# The tree stage delays each port tap to the mean with clkbuf_2 stages, timed
# on the placement estimate. That estimate puts the long wires of the port
# taps' trees about 0.18 ns slower at the slow corner than extraction does,
# and the lane trees about right, so the port registers end up early once
# routed. Where ECO_PORT_TAP_WINDOW is set, stages of the same kind go ahead
# of the tap until its registers lie within that window below the mean.
if {[info exists ::env(ECO_PORT_TAP_WINDOW)] && $::env(ECO_PORT_TAP_WINDOW) ne ""} {
  proc port_tap_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]]
        lappend pins {*}[port_tap_registers [$output getNet]]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    return $pins
  }
  proc port_tap_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin]}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 993 "no clk arrival at $pin"
      }
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
  }
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  foreach edge {west middle east} {
    set net [$block findNet clock_port_tap_${edge}_out]
    if {$net eq "NULL"} continue
    set pins [port_tap_registers $net]
    for {set stage 1} {$stage <= 4} {incr stage} {
      set target [mean_clock_arrival clk slow]
      set arrival [port_tap_arrival $pins]
      puts [format "ECO: port tap %s, %d registers at %.3f ns, mean of the tree %.3f ns" $edge [llength $pins] $arrival $target]
      if {$arrival > $target - $::env(ECO_PORT_TAP_WINDOW)} break
      set tap [$block findInst clock_port_tap_$edge]
      set tap_input [$tap findITerm A]
      set source [$tap_input getNet]
      set pad [odb::dbInst_create $block $pad_master port_pad_${edge}_eco_$stage]
      set pad_net [odb::dbNet_create $block port_pad_${edge}_eco_${stage}_out]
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
        $cell setDoNotTouch 1
      }
      $source setDoNotTouch 1
      $pad_net setDoNotTouch 1
      puts "ECO: port tap $edge, stage [$pad getName] ahead of the tap"
    }
  }
  timing_line taps
  # The later port registers take hold time from the inputs that they capture,
  # whose earliest input delay is zero. The new stages' wires have no
  # parasitics here yet, which read hold about 50 ps better than the routed
  # result did, and a repair of every end to a wider margin cost 0.37 ns of
  # setup. So each data pin of a port tap's registers whose hold slack lies
  # below ECO_PORT_TAP_HOLD_MARGIN gets one buf_1, about 60 ps at the fast
  # corner and 0.2 ns at the slow one, where its setup slack leaves room.
  set delay_cell [get_lib_cells */sky130_fd_sc_hd__buf_1]
  set delays 0
  foreach edge {west middle east} {
    set net [$block findNet clock_port_tap_${edge}_out]
    if {$net eq "NULL"} continue
    foreach clock_pin [port_tap_registers $net] {
      set inst_name [file dirname $clock_pin]
      foreach data {D SCD} {
        set pin [get_pins -quiet "$inst_name/$data"]
        if {$pin eq "" || [get_property $pin slack_min] >= $::env(ECO_PORT_TAP_HOLD_MARGIN)} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$setup < 0.35} {
          puts [format "ECO: port tap %s, %s/%s hold %.3f ns, setup %.3f ns leaves no room for a buffer" \
            $edge $inst_name $data $hold $setup]
          continue
        }
        set box [[$block findInst $inst_name] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name port_hold_$delays -net_name port_hold_${delays}_net \
          -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        puts [format "ECO: port tap %s, buffer before %s/%s, hold %.3f ns, setup %.3f ns" $edge $inst_name $data $hold $setup]
        incr delays
      }
    }
  }
  puts "ECO: $delays buffers before port tap registers"
  timing_line delays
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Put a diode beside each pin that the antenna check of an earlier round named
# The router's own check passes these pins, which the open check that sign-off
# runs finds on the routed wires.
if {[info exists ::env(ECO_ANTENNA_PINS)] && $::env(ECO_ANTENNA_PINS) ne ""} {
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set gap [expr {int(4 * [$block getDbUnitsPerMicron])}]
  set handle [open $::env(ECO_ANTENNA_PINS)]
  set diodes 0
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 991 "antenna pin $inst_name/$pin_name is not in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    set pin [$iterm getBBox]
    set cell [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Step out of the cell across the edge nearest the pin
    set edges [list [list [expr {$x - [$cell xMin]}] [expr {[$cell xMin] - $gap}] $y] \
      [list [expr {[$cell xMax] - $x}] [expr {[$cell xMax] + $gap}] $y] \
      [list [expr {$y - [$cell yMin]}] $x [expr {[$cell yMin] - $gap}]] \
      [list [expr {[$cell yMax] - $y}] $x [expr {[$cell yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set diode [odb::dbInst_create $block $diode_master "antenna_eco_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
    incr diodes
  }
  close $handle
  puts "ECO: $diodes antenna diodes beside the pins in $::env(ECO_ANTENNA_PINS)"
}

# Split each scan enable net that drives more than ECO_SCAN_ENABLE_FANOUT enables
# The repairs can rebuffer the scan enable tree into wider nets than the
# floorplan and scan check allows. A copy of the net's buffer or inverter on the
# same input takes the eastern half of the enables.
if {[info exists ::env(ECO_SCAN_ENABLE_FANOUT)] && $::env(ECO_SCAN_ENABLE_FANOUT) ne ""} {
  set splits 0
  foreach net [$block getNets] {
    set enables {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        set box [$iterm getBBox]
        lappend enables [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $enables] <= $::env(ECO_SCAN_ENABLE_FANOUT)} continue
    set inputs {}
    foreach iterm [expr {$driver eq "" ? {} : [$driver getITerms]}] {
      if {[$iterm isInputSignal]} {lappend inputs $iterm}
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 992 "scan enable net [$net getName] has [llength $enables] enables and no buffer or inverter to copy"
    }
    set moved [lrange [lsort -integer -index 1 $enables] [expr {[llength $enables] / 2}] end]
    set x_sum 0
    set y_sum 0
    foreach entry $moved {
      incr x_sum [lindex $entry 1]
      incr y_sum [lindex $entry 2]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "scan_en_split_$splits"]
    $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block "scan_en_split_${splits}_out"]
    set input_name [[[lindex $inputs 0] getMTerm] getName]
    [$copy findITerm $input_name] connect [[lindex $inputs 0] getNet]
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {$iterm connect $output}
    }
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    puts "ECO: [$net getName] drove [llength $enables] scan enables, [llength $moved] of them now on scan_en_split_$splits"
    incr splits
  }
  puts "ECO: $splits scan enable nets split"
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets of new, resized or moved cells
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  if {[dict exists $before [$inst getName]] && [lrange [dict get $before [$inst getName]] 0 2] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the repaired timing on fresh parasitics
extract_corners 7_eco_after
timing_line after
check_antennas -report_file $reports/7_eco_antennas.log

# Write the database, the DEF and the netlist
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] $results/7_eco.v
puts "ECO: wrote $results/7_eco.odb, 7_eco.def and 7_eco.v"
