# Timing view and abstract of a finished level, one corner a session:
# LEVEL=uwt_port CORNER=SS openroad -exit flow/abstract.tcl

source flow/load.tcl

read_db $out/6_final.odb
read_spef $out/6_final.spef
set views $out/views
file mkdir $views

# Timing model
# Drivers stay out of the SDC here, because write_timing_model would add the
# driving cell's delay to every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Abstract
# The level routes M1 up to its top layer, so the abstract blocks those layers
# over the whole block and leaves only a reserved band open, as the
# partition's M6 band for the top's fabric buses. The fences stop 0.2 um
# inside the edge to keep the pins reachable.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set inset [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set x1 [expr {[$die xMin] + $inset}]
  set y1 [expr {[$die yMin] + $inset}]
  set x2 [expr {[$die xMax] - $inset}]
  set y2 [expr {[$die yMax] - $inset}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend bands [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set banded {}
  foreach band $bands {
    lassign $band layer low high
    lappend banded $layer
    set layer [$tech findLayer $layer]
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $low
    odb::dbObstruction_create $block $layer $x1 $high $x2 $y2
  }
  set top_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_number} {
      continue
    }
    if {[$layer getName] ni $banded} {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
  }
  write_abstract_lef $views/$level.lef
}
