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
  # Pin edges
  # write_abstract_lef adds the level's own wires beyond the fences. A pin
  # whose stub stood alone got an obstruction one wire wide over its inner
  # end, and that sliver's end-of-line keep-out covered the rest of the pin,
  # so the top's router found no access point (DRT-0073 on fab_pl0_held, run
  # route_top_9). On each pin layer of each edge that holds pins, a strip from
  # one minimum width inside the pins' inner end to the fence gives every pin
  # the shape that pins in a row already had. The top has no wire there.
  set strips [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$box xMin] == [$die xMin]} {
          set edge left
          set depth [expr {[$box xMax] - [$die xMin]}]
        } elseif {[$box xMax] == [$die xMax]} {
          set edge right
          set depth [expr {[$die xMax] - [$box xMin]}]
        } elseif {[$box yMin] == [$die yMin]} {
          set edge bottom
          set depth [expr {[$box yMax] - [$die yMin]}]
        } elseif {[$box yMax] == [$die yMax]} {
          set edge top
          set depth [expr {[$die yMax] - [$box yMin]}]
        } else {
          utl::error FLW 230 "pin [$bterm getName] lies on no edge of the die"
        }
        set key [list $edge [$layer getName]]
        set start [expr {$depth - [$layer getWidth]}]
        if {![dict exists $strips $key] || $start < [dict get $strips $key]} {
          dict set strips $key $start
        }
      }
    }
  }
  dict for {key start} $strips {
    lassign $key edge layer_name
    set layer [$tech findLayer $layer_name]
    switch $edge {
      left {odb::dbObstruction_create $block $layer [expr {[$die xMin] + $start}] $y1 $x1 $y2}
      right {odb::dbObstruction_create $block $layer $x2 $y1 [expr {[$die xMax] - $start}] $y2}
      bottom {odb::dbObstruction_create $block $layer $x1 [expr {[$die yMin] + $start}] $x2 $y1}
      top {odb::dbObstruction_create $block $layer $x1 $y2 $x2 [expr {[$die yMax] - $start}]}
    }
    utl::info FLW 231 [format "pin strip on %s, %s edge, from %.3f um" $layer_name $edge \
      [expr {double($start) / [$block getDbUnitsPerMicron]}]]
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
