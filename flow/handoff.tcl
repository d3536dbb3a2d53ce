# Hand-off views

set design photon_compressor
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set commit $::env(HANDOFF_COMMIT)
set session $::env(HANDOFF_SESSION)
file mkdir $views $work

# Put the commit into a written view as a comment line
# A SPEF must open with its own header line, so the stamp follows it there.
proc stamp {path line {after_header 0}} {
  set source [open $path rb]
  set target [open $path.stamped wb]
  if {$after_header} {
    puts $target [gets $source]
  }
  puts $target $line
  fcopy $source $target
  close $source
  close $target
  file rename -force $path.stamped $path
}

# Load the final layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "Handoff: $session session on $::env(DEF_FILE), [llength [$block getInsts]] instances, commit $commit"

if {$session eq "corner"} {
  set corner $::env(HANDOFF_CORNER)

  # Take the parasitics extracted for this corner as sign-off extracts them
  # The slow corner has the kit's maximum RC rules and the fast one the minimum.
  set spef $views/${design}_$corner.spef
  file copy -force $::env(HANDOFF_PARASITICS) $spef
  stamp $spef "// commit $commit" 1
  puts "Handoff: wrote $spef from $::env(HANDOFF_PARASITICS)"

  # Copy the functional constraints without the boundary driver
  # The timing model would count the clock port's driver into every arc, and the
  # cell named there belongs to one corner's library.
  set handle [open $::env(SDC_FILE)]
  set kept {}
  set dropped 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  close $handle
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
  read_spef $spef
  puts [format "Handoff: %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  # Write the timing view of this corner
  set liberty $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
  stamp $liberty "/* commit $commit */"
  puts "Handoff: wrote $liberty"
  exit
}

if {$session eq "mode"} {
  set mode $::env(HANDOFF_MODE)

  # Write the mode's constraints as they apply to the routed layout
  # The slow corner's parasitics are read first, so that the port delays refer
  # to a register at the routed mean clock arrival.
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set sdc $views/${design}_$mode.sdc
  write_sdc $sdc
  stamp $sdc "# commit $commit"
  puts "Handoff: wrote $sdc"
  exit
}

# Read the pin order of the port table
set handle [open $::env(PORT_ORDER)]
set order [split [string trim [read $handle]] "\n"]
close $handle
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ports] ne [lsort $order]} {
  utl::error FLW 974 "the layout's ports differ from the port table in $::env(PORT_ORDER)"
}
set supplies [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  $bterm getName
}]]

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

# Write the abstract with the pins in the port table's order, then the supplies
write_abstract_lef -bloat_occupied_layers $work/$design.lef
order_lef_pins $work/$design.lef $views/$design.lef [concat $order $supplies]
stamp $views/$design.lef "# commit $commit"
puts "Handoff: wrote $views/$design.lef"

# Write the netlist without fill and tap cells
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/$design.v
stamp $views/$design.v "// commit $commit"
puts "Handoff: wrote $views/$design.v"

# Copy the GDS with the commit in its library name
set source [open $::env(GDS_FILE) rb]
set target [open $views/$design.gds wb]
set named 0
while {[string length [set head [read $source 4]]] == 4} {
  binary scan $head SuSu length record
  set data [read $source [expr {$length - 4}]]
  if {$record == 0x0206} {
    set name "$design@$commit"
    if {[string length $name] % 2} {
      append name "\0"
    }
    puts -nonewline $target [binary format SS [expr {[string length $name] + 4}] 0x0206]$name
    set named 1
    break
  }
  puts -nonewline $target $head$data
}
fcopy $source $target
close $source
close $target
if {!$named} {
  utl::error FLW 975 "no library name in $::env(GDS_FILE)"
}
puts "Handoff: wrote $views/$design.gds"

# Copy the sign-off configuration
# The limits are locked by their sum, so that copy carries no stamp.
file mkdir $views/signoff
foreach path $::env(SIGNOFF_FILES) {
  set copy $views/signoff/[file tail $path]
  file copy -force $path $copy
  file mtime $copy [clock seconds]
  if {![string match *.limits.toml $path]} {
    stamp $copy "# commit $commit"
  }
  puts "Handoff: wrote $copy"
}

# Say where each view carries its commit
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set entries [list \
  $design.gds "routed layout" "library name, after the @" \
  $design.lef "abstract, pins in the port table's order" "first line" \
  $design.v "final netlist without fill and tap cells" "first line"]
foreach corner $corners {
  lappend entries ${design}_$corner.lib "timing view, $corner" "first line"
}
foreach corner $corners {
  lappend entries ${design}_$corner.spef "parasitics, $corner" "second line, after the SPEF header"
}
foreach mode $modes {
  lappend entries ${design}_$mode.sdc "constraints, $mode mode" "first line"
}
foreach path $::env(SIGNOFF_FILES) {
  if {[string match *.limits.toml $path]} {
    lappend entries signoff/[file tail $path] "sign-off limits, copied unchanged because they are locked" "none"
  } else {
    lappend entries signoff/[file tail $path] "sign-off configuration" "first line"
  }
}
set handle [open $views/README.rst w]
puts $handle "$design hand-off views"
puts $handle [string repeat = [string length "$design hand-off views"]]
puts $handle ""
puts $handle "These views were built from commit $commit of the block's repository. Each"
puts $handle "view carries that commit where the table says."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - File"
puts $handle "     - View"
puts $handle "     - Commit"
foreach {file view place} $entries {
  puts $handle "   * - ``$file``"
  puts $handle "     - $view"
  puts $handle "     - $place"
}
close $handle
puts "Handoff: wrote $views/README.rst"
