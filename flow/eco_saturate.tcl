# Metal-only ECO saturate on the routed base

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(ECO_STAGE)
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Load the routed base at the slow and fast corners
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
    puts [format "ECO saturate: %-6s %-4s setup wns %7.3f tns %8.3f ns, hold wns %7.3f tns %8.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Time the base as it stands
extract_corners ${stage}_before
timing_line before

# Note each cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# Open the incremental global route and apply the edits on the spare cells
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 974 "net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 972 "no $inst_name or no $net_name for pin $pin_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  touch $old
  with_touch_allowed [list $inst $old $net] {
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# Spare cells and their tie nets are kept from the repairs: lift that for one edit
proc with_touch_allowed {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $body
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Move a tie cell's load from one output to the other
proc eco_move {inst_name from to} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "no $inst_name"
  }
  set net [[$inst findITerm $from] getNet]
  set open [[$inst findITerm $to] getNet]
  if {$net eq "NULL" || ($open ne "NULL" && [llength [$open getITerms]] > 1)} {
    utl::error FLW 976 "$inst_name does not drive its load from $from alone"
  }
  with_touch_allowed [list $inst $net] {
    [$inst findITerm $from] disconnect
    if {$open ne "NULL"} {
      $open setDoNotTouch 0
      [$inst findITerm $to] disconnect
      odb::dbNet_destroy $open
    }
    [$inst findITerm $to] connect $net
  }
  touch $net
}

source $::env(ECO_EDITS)

# Take the wires of every touched net off and route them again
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
puts "ECO saturate: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

# Refuse any change to the cells
set added 0
set removed 0
set moved 0
set resized 0
set after [cell_places]
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    incr added
    puts "ECO saturate: added $name"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
    incr resized
    puts "ECO saturate: resized $name"
  } elseif {[dict get $before $name] ne $entry} {
    incr moved
    puts "ECO saturate: moved $name"
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    incr removed
    puts "ECO saturate: removed $name"
  }
}
puts "ECO saturate: cells $added added, $removed removed, $moved moved, $resized resized"
if {$added + $removed + $moved + $resized > 0} {
  utl::error FLW 977 "the ECO changed cells"
}

# Report the timing on fresh parasitics
extract_corners ${stage}_after
timing_line after

# Write the database, the DEF and the netlist
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] $results/$stage.v
puts "ECO saturate: wrote $results/$stage.odb, $stage.def and $stage.v"
