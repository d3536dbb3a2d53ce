# Functional ECO budget on the routed release

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(ECO_STAGE)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set hold_margin 0.05

# Load the routed release at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc extract_corners {name} {
  global reports
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/${name}_$corner.spef
    read_spef -corner $corner $reports/${name}_$corner.spef
  }
}

proc timing_line {label} {
  foreach corner {slow fast} {
    puts [format "ECO budget: %-6s %-4s setup wns %7.3f tns %8.3f ns, hold wns %7.3f tns %8.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Time the release as it stands
extract_corners ${stage}_before
timing_line before

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getPlacementStatus]]
}
set fill_pattern {^sky130_fd_sc_hd__(fill|decap)_}

# Take the fill out and open the incremental global route
remove_fillers
global_route -start_incremental

# Apply the edits that the netlist comparison wrote
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
# Brackets in a new register's name are stored escaped, as the DEF reader stores
# those of every other register, so that timing finds its pins in the parasitics.
proc eco_cell {name master x y} {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "cannot add $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 972 "no $inst_name or no $net_name for pin $pin_name"
  }
  set iterm [$inst findITerm $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc eco_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "no $inst_name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
proc eco_drop_net {net_name} {
  global touched
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
source $::env(ECO_EDITS)
global_connect

# Buffer and size the nets that the new cones load beyond the slew and capacitance limits
estimate_parasitics -placement
repair_design

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {600 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the cells added, removed and moved, and collect their nets
set added 0
set moved 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp $fill_pattern $master]} continue
  dict set now $name 1
  set box [$inst getBBox]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lrange [dict get $before $name] 1 2] eq [list [$box xMin] [$box yMin]] \
    && [lindex [dict get $before $name] 0] eq $master} {
    continue
  } else {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {![regexp $fill_pattern [lindex $entry 0]] && ![dict exists $now $name]} {
    incr removed
  }
}

# Route the touched nets again
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO budget: $added cells added, $removed removed, $moved moved, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

# Repair timing on the routed result only where it misses
extract_corners ${stage}_routed
timing_line routed
set repair_setup [expr {[worst_slack -max] < 0}]
set repair_hold [expr {[worst_slack -min] < 0}]
if {$repair_setup || $repair_hold} {
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_repair $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {600 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq \
        [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired [$net getName] $net
      }
    }
  }
  dict for {name net} $repaired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    touch $net
  }
  puts "ECO budget: timing repair touched [dict size $repaired] nets"
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_repair_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the timing on fresh parasitics
extract_corners ${stage}_after
timing_line after
puts "ECO budget: [dict size $touched] nets rerouted in all"

# Write the database, the DEF and the netlist
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] $results/$stage.v
puts "ECO budget: wrote $results/$stage.odb, $stage.def and $stage.v"
