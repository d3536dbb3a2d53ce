# Hand-off views

set design photon_compressor
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
file mkdir $views $work

# Load the final layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "Handoff: $corner session on $::env(DEF_FILE), [llength [$block getInsts]] instances"

# Order the ports as they stand on the edges
# West-edge pins come first, north to south, then the east edge, then the supplies.
proc port_order {block} {
  set die [$block getDieArea]
  set west {}
  set east {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      lappend west [list $y $name]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend east [list $y $name]
    } else {
      utl::error FLW 971 "port $name is on neither the west nor the east edge"
    }
  }
  set order {}
  foreach edge [list $west $east] {
    foreach entry [lsort -integer -decreasing -index 0 $edge] {
      lappend order [lindex $entry 1]
    }
  }
  return [concat $order [lsort $supplies]]
}

# Rewrite a LEF with its PIN sections in the given order
proc order_lef_pins {source target order} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set head {}
  set tail {}
  set pins [dict create]
  set current ""
  foreach line $lines {
    if {$current ne ""} {
      dict append pins $current "$line\n"
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $current} {
        set current ""
      }
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set current $name
      dict set pins $name "$line\n"
    } elseif {[dict size $pins]} {
      lappend tail $line
    } else {
      lappend head $line
    }
  }
  if {[lsort [dict keys $pins]] ne [lsort $order]} {
    utl::error FLW 972 "the LEF pins differ from the design's ports"
  }
  set handle [open $target w]
  puts -nonewline $handle "[join $head "\n"]\n"
  foreach name $order {
    puts -nonewline $handle [dict get $pins $name]
  }
  puts -nonewline $handle [join $tail "\n"]
  close $handle
}

if {$corner eq "layout"} {
  # Write the abstract with the pins in edge order
  write_abstract_lef -bloat_occupied_layers $work/$design.lef
  order_lef_pins $work/$design.lef $views/$design.lef [port_order $block]
  puts "Handoff: wrote $views/$design.lef"

  # Write the netlist without fill and tap cells
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/$design.v
  puts "Handoff: wrote $views/$design.v"

  # Write the functional constraints as the layout applies them
  # The slow corner's parasitics are read first, so that the port delays refer
  # to a register at the routed mean clock arrival.
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $views/$design.sdc
  puts "Handoff: wrote $views/$design.sdc"
  exit
}

# Give the cut layers the kit's nominal via resistance
# The flow's technology LEF has none, and the extraction would guess it from the cut size.
set tech [ord::get_db_tech]
set handle [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer_name ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} continue
  if {[regexp {^END\s} $line]} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      puts "Handoff: $layer_name $ohms ohm a cut"
    }
  }
}
close $handle

# Extract with the kit's rules of this corner
# The slow corner takes the maximum RC and the fast one the minimum, as sign-off does.
set rc_models [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_models $corner].calibre
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${design}_$corner.spef
puts "Handoff: wrote $views/${design}_$corner.spef ([dict get $rc_models $corner] RC)"

# Copy the constraints without the driving cells
# The timing model would count the clock port's driver into every arc, and the
# cell named there belongs to one corner's library.
set handle [open $::env(SDC_FILE)]
set sdc_text [read $handle]
close $handle
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  utl::error FLW 973 "no set_driving_cell line found in $::env(SDC_FILE)"
}
set view_sdc $work/func_views.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "Handoff: $view_sdc without $dropped set_driving_cell lines"

# Time the layout on its own parasitics
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef
puts [format "Handoff: %s setup wns %.3f ns, hold wns %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Handoff: wrote $views/${design}_$corner.lib"
