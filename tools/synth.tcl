# Synthesis of the compressor channel
#
# Words after the script name, as key value pairs: top, sources, sdc, liberty, macro_liberty,
# lef, dont_use, threads, netlist, stages, reports, and optionally defines (NAME=VALUE words).

set options [dict create {*}$argv]
foreach key {top sources sdc liberty macro_liberty lef dont_use threads netlist stages reports} {
    if {![dict exists $options $key]} { error "synth.tcl: missing word '$key'" }
}
file mkdir [dict get $options reports]
set_thread_count [dict get $options threads]

# Read the slow corner, then the SRAMs, since the first library sets the units
read_liberty [dict get $options liberty]
foreach macro [dict get $options macro_liberty] {
    read_liberty $macro
}
read_lef -tech [dict get $options lef]

# Bar the cells off the approved list
set barred {}
set list [open [dict get $options dont_use]]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend barred [string trim $line] }
}
close $list
puts "synth: [llength $barred] cells off the approved list"

# Bar the scan flops, which scan insertion places, and the enable flops, whose scan twins are slow
lappend barred sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# Bar every other flop that has no scan twin
foreach cell [get_lib_cells sky130_fd_sc_hd__df*] {
    set name [get_name $cell]
    set twin [string map {__df __sdf} $name]
    if {[llength [get_lib_cells -quiet $twin]] == 0} {
        puts "synth: $name has no scan twin"
        lappend barred $name
    }
}

# Bar the power-domain and probe cells, which this single-supply block never needs
lappend barred sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*
set_dont_use $barred

# Keep registers as the RTL names them, for the register checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set define_options {}
if {[dict exists $options defines]} {
    foreach define [dict get $options defines] { lappend define_options -define $define }
}
read_rtl -top [dict get $options top] {*}$define_options {*}[dict get $options sources]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build for the slow corner
synthesize -stages [dict get $options stages]

# Report and write
set reports [dict get $options reports]
report_results > $reports/results.txt
report_checks -path_count 4 > $reports/paths.txt
report_worst_slack -max > $reports/worst_slack.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_check_types > $reports/electrical.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat [dict get $options netlist]
report_results
report_worst_slack -max
