# Timing exception coverage

# Read the routed layout at the slow corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# Read one mode's constraints as they stand after the clock tree
set sdc_file [file normalize $::env(SDC_FILE)]
set mode [file rootname [file tail $sdc_file]]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Collect the exception commands with their line numbers
set commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set uncounted {set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense}
set exceptions {}
set stream [open $sdc_file]
set number 0
set text ""
foreach line [split [read $stream] "\n"] {
  incr number
  if {$text eq ""} {
    set first $number
  }
  if {[string index $line end] eq "\\"} {
    append text [string range $line 0 end-1] " "
    continue
  }
  set command [string trim "$text$line"]
  set text ""
  if {[lindex [split $command] 0] in $uncounted} {
    puts "exceptions: FAIL, line $first has an exception that this count does not follow: $command"
    exit 1
  }
  if {[lindex [split $command] 0] in $commands} {
    lappend exceptions [list $first $command]
  }
}
close $stream
if {![llength $exceptions]} {
  puts "exceptions: FAIL, no exception found in $sdc_file"
  exit 1
}

# Sort the words of an exception into its side and its path lists
proc path_options {words} {
  set side max
  set paths {}
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        incr index
        lappend paths $word [lindex $words $index]
      }
      {^-hold$} {
        set side min
      }
      {^-comment$} {
        incr index
      }
    }
    incr index
  }
  return [list $side $paths]
}

# Name the endpoints of the paths that match, once each
proc endpoints {side paths} {
  set names {}
  set ends [find_timing_paths -path_delay $side {*}$paths -unconstrained \
    -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    dict set names [get_full_name [$end pin]] 1
  }
  return [lsort [dict keys $names]]
}

# Count each exception's endpoints
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "mode\tline\tcommand\tendpoints"
set listing [open [file rootname $report_file].endpoints w]
set total 0
set empty 0
foreach exception $exceptions {
  lassign $exception line command
  set name [lindex [split $command] 0]
  set words [uplevel #0 "list [string range $command [string length $name] end]"]

  # Lift a case analysis, follow the paths from its ports, then hold them again
  if {$name eq "set_case_analysis"} {
    set ports [lindex $words 1]
    unset_case_analysis $ports
    set found [lsort -unique [concat [endpoints max [list -from $ports]] [endpoints min [list -from $ports]]]]
    uplevel #0 $command
  } else {
    lassign [path_options $words] side paths
    if {$name eq "set_max_delay"} {
      set side max
    } elseif {$name eq "set_min_delay"} {
      set side min
    } elseif {$name eq "set_false_path" && "-hold" ni $words && "-setup" ni $words} {
      set side min_max
    }

    # Lift a false path, since the timer returns no path that it removes, then set it again
    if {$name eq "set_false_path"} {
      set flags [lmap flag {-setup -hold} { if {$flag in $words} { set flag } else continue }]
      unset_path_exceptions {*}$flags {*}$paths
      set found [endpoints $side $paths]
      uplevel #0 $command
    } else {
      set found [endpoints $side $paths]
    }
  }

  set count [llength $found]
  incr total $count
  if {$count == 0} {
    incr empty
  }
  puts $report "$mode\t$line\t$command\t$count"
  foreach pin $found {
    puts $listing "$mode\t$line\t$pin"
  }
  puts [format "exceptions: %s line %3d covers %5d endpoints: %s" $mode $line $count $command]
}
close $listing
close $report

# Fail on an exception that matches no path
puts "exceptions: $mode, [llength $exceptions] exceptions, $total endpoints in all, report in $report_file"
if {$empty} {
  puts "exceptions: FAIL, $empty exceptions in $mode cover no endpoint"
  exit 1
}
