# Scan flop swap of one level, run between floorplan and power grid

source flow/load.tcl
read_db $out/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# Every DFFHQN becomes the SDFH of the same drive and Vt, which also has QN.
# SI stays open here and is stitched by location after global placement.
# The reset synchronizers use asynchronous flops of another type and stay out
# of the chains. The name test keeps it so if they ever get a plain flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match *reset_sync* $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 120 "no scan twin $twin_name for $name"
  }
  set connections {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet]
    $iterm disconnect
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}

set others 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]} {
    incr others
  }
}
utl::info FLW 121 "scan flops $swapped, plain flops kept $kept, other sequential cells $others"

write_db $out/2_scan.odb
