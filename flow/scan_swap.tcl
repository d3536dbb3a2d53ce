# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin with the same connections
set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [regsub {__(e?df)} $master_name {__s\1}]
  if {$twin_name ne $master_name} {
    lappend flops [list $inst $twin_name]
  }
}
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin $twin_name"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$scan findITerm [[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      utl::error FLW 932 "$twin_name lacks pin [[$iterm getMTerm] getName] of $name"
    }
    $pin connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped $twin_name
}

# Report the swap
set total 0
foreach {twin count} $swapped {
  puts [format "Scan swap: %5d %s" $count $twin]
  incr total $count
}
puts "Scan swap: $total flops now scan flops"
if {$total == 0} {
  utl::error FLW 933 "no flop found to swap"
}
