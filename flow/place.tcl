# Placement stage of one level

source flow/load.tcl
read_db $out/3_pdn.odb
read_constraints constraints/$level.func.sdc
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros and partitions inside the core and apart
set blocks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 140 "[$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    utl::error FLW 141 "[$inst getName] is not fixed"
  }
  foreach other $blocks {
    if {$other eq $inst} {
      break
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 142 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Ties
foreach cell [list $tie_high_cell $tie_low_cell] {
  set lib_cell [get_lib_cells [lindex $cell 0]]
  repair_tie_fanout [get_full_name [get_property $lib_cell library]]/[lindex $cell 0]/[lindex $cell 1]
}

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. Clock
# ports keep their nets, so the tree starts at the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Ports under case analysis
# They get their buffer here, and the case analysis is lifted while
# repair_design buffers the net behind it, because the timer sees a
# constant there and leaves its slew unrepaired.
if {[info exists case_port_buffers]} {
  foreach name $case_port_buffers {
    set port_net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer_cell -net [$port_net getName] -buffer_name ${name}_port_buffer
  }
}

# Die-edge ports of the top
# The strips between the partitions and the north and south die edges have
# rows, and the placer filled them with fabric stage cells, whose nets then
# crossed the partitions on M7 (run cts_top_4). Only the link ports' buffers
# stay there: each is fixed, and kept from resizing, in the row nearest its
# port that has room, and a soft blockage keeps global placement out of the
# rest. Repair and legalization may still use the strips.
if {[info exists edge_port_pattern]} {
  set low_y [$core yMax]
  set high_y [$core yMin]
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "uwt_port"} {
      set low_y [expr {min($low_y, [[$inst getBBox] yMin])}]
      set high_y [expr {max($high_y, [[$inst getBBox] yMax])}]
    }
  }
  set strips [list south [list [$core yMin] $low_y] north [list $high_y [$core yMax]]]

  # Rows of each strip, nearest the die edge first, with the spans that taps
  # and other placed cells already take in them. Each span keeps a site free
  # on either side, the placement padding.
  set site_width_dbu [expr {round(0.054 * $dbu)}]
  set strip_rows [dict create south {} north {}]
  set row_orient [dict create]
  set row_top [dict create]
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach side {south north} {
      lassign [dict get $strips $side] strip_low strip_high
      if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high} {
        dict lappend strip_rows $side [$box yMin]
        dict set row_orient [$box yMin] [$row getOrient]
        dict set row_top [$box yMin] [$box yMax]
        dict set taken [$box yMin] {}
      }
    }
  }
  dict set strip_rows south [lsort -integer -increasing [dict get $strip_rows south]]
  dict set strip_rows north [lsort -integer -decreasing [dict get $strip_rows north]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict for {y top} $row_top {
      if {[$box yMin] < $top && $y < [$box yMax]} {
        dict lappend taken $y [list [expr {[$box xMin] - $site_width_dbu}] [expr {[$box xMax] + $site_width_dbu}]]
      }
    }
  }

  set fixed 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match $edge_port_pattern [$bterm getName]] || [$bterm getSigType] eq "CLOCK"} {
      continue
    }
    set net [$bterm getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [lindex $buffers 0]
    lassign [$bterm getFirstPinLocation] found px py
    set side [expr {$py > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
    set width [[$buffer getMaster] getWidth]
    set x [expr {[$core xMin] + (($px - [$core xMin]) / $site_width_dbu) * $site_width_dbu}]
    set placed 0
    foreach y [dict get $strip_rows $side] {
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set left [expr {$x + $shift * $width}]
        if {$left < [$core xMin] || $left + $width > [$core xMax]} {
          continue
        }
        set free 1
        set low [expr {$left - $site_width_dbu}]
        set high [expr {$left + $width + $site_width_dbu}]
        foreach span [dict get $taken $y] {
          if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
            set free 0
            break
          }
        }
        if {$free} {
          $buffer setOrient [dict get $row_orient $y]
          $buffer setLocation $left $y
          $buffer setPlacementStatus FIRM
          set_dont_touch [get_cells [$buffer getName]]
          dict lappend taken $y [list $low $high]
          set placed 1
          incr fixed
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 145 "no room in the $side strip for the buffer of [$bterm getName]"
    }
  }
  foreach side {south north} {
    lassign [dict get $strips $side] strip_low strip_high
    set blockage [odb::dbBlockage_create $block [$core xMin] $strip_low [$core xMax] $strip_high]
    $blockage setSoft
  }
  utl::info FLW 146 "$fixed link port buffers fixed in the die-edge strips"
}

# Global placement
set placement_modes -timing_driven
if {$routability_driven} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $place_density -pad_left 1 -pad_right 1

# Scan chains
# Scan inputs stay open until here, so the constraints are checked after.
source flow/stitch.tcl
check_constraints $out/reports/4_check_setup.txt
estimate_parasitics -placement

# Repair and legalize
# Setup is repaired here with a margin, because the placement estimate reads
# about 30 ps better than the first global route.
if {[info exists case_port_buffers]} {
  unset_case_analysis [get_ports $case_port_buffers]
}
repair_design
# As the functional SDC holds them
if {[info exists case_port_buffers]} {
  set_case_analysis 0 [get_ports $case_port_buffers]
}
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose -report_file_name $out/reports/4_check_placement.rpt} message]
if {$failed || ([string is integer -strict $message] && $message > 0)} {
  utl::error FLW 143 "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/4_power_grid_$net.rpt} message]} {
    utl::error FLW 144 "power grid $net: $message"
  }
}
estimate_parasitics -placement

write_db $out/4_place.odb
write_def $out/4_place.def

# Reports at SS, func mode
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report $out/reports/4_place.rpt
set channel [open $report w]
puts $channel [format "core %.3f x %.3f um, %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $channel [format "cells %d, %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format summary >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Global route trial
# Run after the database is written, so the routes only feed the overflow and
# wire-based timing reports.
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $out/reports/4_congestion.rpt
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "\nAfter the global route trial"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format summary >> $report
