# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set pin_layer met3
set track_pitch 0.68
set track_offset 0.34
set pin_size {1.0 0.3}

# Expand buses in ascending bit order
proc port_list {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
        lappend matched [list [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    if {$matched eq ""} {
      utl::error FLW 921 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc on_track {y pitch offset} {
  return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

# Place a list of pins north to south from y at a fixed pitch
proc place_column {names x y pitch} {
  upvar pin_layer layer pin_size size track_pitch track track_offset offset
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $y $track $offset]] \
      -pin_size $size -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

set west_north [port_list {ctl_req ctl_write ctl_addr ctl_wdata ctl_ack ctl_rdata
  test_mode scan_en scan_in scan_out ctl_clk ctl_rst_n}]
set west_middle [port_list {clk rst_n}]
set west_south [port_list {pix_valid pix_ready pix_data pix_sof pix_eor}]
set east [port_list {out_valid out_ready out_last out_data}]

set placed [llength [concat $west_north $west_middle $west_south $east]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 922 "pin plan covers $placed of [llength [$block getBTerms]] ports"
}

# West edge, clk and rst_n at the middle
set middle [expr {$die_y1 / 2}]
set top [expr {$core_y1 - 20.0}]
set pitch [expr {floor(($top - $middle) / ([llength $west_north] + 1) / $track_pitch) * $track_pitch}]
puts [format "Pins: west pitch %.2f um, %d north of the middle, %d south" $pitch [llength $west_north] [llength $west_south]]
place_column $west_middle $die_x0 [expr {$middle + $pitch / 2}] $pitch
place_column $west_north $die_x0 [expr {$middle + $pitch / 2 + $pitch * [llength $west_north]}] $pitch
place_column $west_south $die_x0 [expr {$middle - $pitch * 1.5}] $pitch

# East edge, centred on the channel between the segment macros
set tallest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tallest [expr {max($tallest, [[$inst getMaster] getHeight] / double($dbu))}]
  }
}
set channel [expr {$core_y1 - $core_y0 - 2 * $tallest - 60.0}]
set east_pitch [expr {min($pitch, floor($channel / [llength $east] / $track_pitch) * $track_pitch)}]
set east_span [expr {$east_pitch * ([llength $east] - 1)}]
puts [format "Pins: east pitch %.2f um over a channel of %.1f um" $east_pitch $channel]
place_column $east $die_x1 [expr {$middle + $east_span / 2}] $east_pitch
