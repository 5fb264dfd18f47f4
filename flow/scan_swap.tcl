# Scan flops: every DFFHQN becomes its SDFH twin, with scan enable joined

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
    continue
  }
  set twin [scan_twin $name]
  if {$twin eq ""} {
    if {[string match DFFASRHQN* $name]} {
      lappend kept [$inst getName]
    } elseif {![is_scan_flop $name]} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan twin $twin of [$inst getName] is not in the libraries"
  }

  # Rebuild the instance under its own name: SDFH has two pins more than DFFHQN,
  # so the master cannot simply be swapped.
  set inst_name [$inst getName]
  set connections {}
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    lappend connections $term $net
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin_master $inst_name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}

if {[llength $refused] > 0} {
  puts "scan swap: [llength $refused] flops without a scan twin:"
  foreach entry [lrange $refused 0 19] {
    puts "  $entry"
  }
  error "scan swap refused [llength $refused] flops"
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept: [lsort $kept]"
