# Fill, extraction and hand-off files of one level

source flow/load.tcl
set_thread_count 8
# The ECO database goes through the late Vt pass (flow/late_vt.tcl)
# first.
read_db $out/6_4_vt.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Router patches against supply shapes (flow/supply_patches.tcl)
source flow/supply_patches.tcl
remove_supply_patches $block $out/reports/6_supply_patches.rpt

# Fill
# Decaps go first and plain fillers close the gaps. Neither has a signal pin,
# so the routed wires stay as they are.
# Each Vt has its own wells, so each gets fill of its own flavour.
set fill_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
filler_placement -prefix FILL_ $fill_masters

# Supply pins
# global_connect skips cells marked dont_touch (ODB-0383), which left the
# top's 1,848 fixed link port buffers without VDD and VSS in the database,
# and sign-off's grid check failed on them (run signoff_top_1). The mark is
# lifted while the supplies are connected.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 171 "$unconnected supply pins on no net after global_connect"
}
set failed [catch {check_placement -verbose -report_file_name $out/reports/6_final_placement.rpt} message]
if {$failed || ([string is integer -strict $message] && $message > 0)} {
  utl::error FLW 170 "check_placement: $message"
}

# Antennas
sta::redirect_string_begin
check_antennas -report_file $out/reports/6_antennas.rpt
set antenna_text [sta::redirect_string_end]
puts -nonewline $antenna_text

write_db $out/6_final.odb
write_def $out/6_final.def

# Netlist without physical-only cells
set physical_only {}
foreach master [concat $fill_masters [list TAPCELL_ASAP7_75t_$primary_suffix]] {
  lappend physical_only $master
}
write_verilog -remove_cells $physical_only $out/6_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef

# Summary
set cell_count 0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILL_* [$inst getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set channel [open $out/reports/6_final.rpt w]
puts $channel [format "cells %d (%.1f um2), fill and decap %.1f um2" $cell_count $cell_area $fill_area]
puts $channel [string trim $antenna_text]
close $channel
