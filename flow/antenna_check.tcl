# Antenna check of a routed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
check_antennas -verbose -report_file $::env(REPORT_FILE)

# List each violating pin by instance and pin
set handle [open $::env(REPORT_FILE)]
set pins {}
set pin ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst term]} {
    set pin [list $inst $term]
  } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
    lappend pins $pin
  }
}
close $handle
set handle [open $::env(PINS_FILE) w]
foreach pin $pins {
  puts $handle $pin
}
close $handle
puts "Antenna check: [llength $pins] pins break a rule, listed in $::env(PINS_FILE)"
