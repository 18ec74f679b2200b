# Late Vt pass of a level, with the SLVT flavour
# LEVEL=uwt_top ASAP7_USE_VT="RVT LVT SLVT" openroad -exit flow/late_vt.tcl
#
# The ECO's Vt passes (setup, hold, slew) run once more on the ECO's
# database and its extracted wires, now with SLVT among the flavours that a
# cell may take. The flow keeps SLVT out until timing asks for it
# (flow/platform.tcl). On the ECO's database of run final_top_6, sign-off
# missed setup at SS by 35.9 ps on 150 endpoints of the fabric response
# channels (signoff_only_s12), whose paths were of the LVT flavour
# throughout, so that no swap of the flows' two flavours was left. A swap
# keeps the cell's footprint and pins, so every wire stays and no routing
# follows. The passes are the ECO's own, read from flow/eco.tcl, so that the
# two stages run one code. The level must keep SLVT under 35% of its cells
# (scripts/check_targets.tcl).

source flow/load.tcl
if {"SLVT" ni $vt_list} {
  utl::error FLW 196 "the late Vt pass needs SLVT among the flavours, not only $vt_list (ASAP7_USE_VT)"
}
set_thread_count 8

# The ECO's report procedure and Vt passes
proc eco_commands {heads} {
  set channel [open flow/eco.tcl]
  set lines [split [read $channel] "\n"]
  close $channel
  set found [dict create]
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    foreach head $heads {
      if {[string first $head $command] == 0} {
        dict set found $head $command
      }
    }
    set command ""
  }
  foreach head $heads {
    if {![dict exists $found $head]} {
      utl::error FLW 197 "flow/eco.tcl has no command that starts with '$head'"
    }
  }
  return [dict values $found]
}
foreach command [eco_commands {"proc report_slack " "set vt_passes "}] {
  uplevel #0 $command
}

# Slow, typical and fast corners, as in the ECO
foreach corner {TT FF} {
  foreach lib [level_liberty $corner] {
    read_liberty $lib
  }
}
define_scene SS -liberty [level_liberty SS]
define_scene TT -liberty [level_liberty TT]
define_scene FF -liberty [level_liberty FF]
set scenes {SS TT FF}

# The database holds the cell libraries of the flow's two flavours; the SLVT
# cells join it here, and the passes' clean copy (vt_db) is written with
# them, before any cell changes.
read_db $out/6_3_eco.odb
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
write_db $out/6_4_vt_in.odb

set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_layers
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
set_wire_rc -clock -layer M5
set_dont_use $dont_use
# The ECO's last Vt passes changed no wire after its extraction, so these
# are the database's wires. An ECO whose reroute stopped keeps the routed
# wires and writes no parasitics of its own, so the route stage's stand.
set vt_spef $out/6_3_eco.spef
if {![file exists $vt_spef]} {
  set vt_spef $out/6_2_route.spef
  utl::info FLW 205 "the ECO kept the routed wires, so $vt_spef is read"
}
foreach scene $scenes {
  read_spef -corner $scene $vt_spef
}
read_constraints constraints/$level.func.sdc

set report $out/reports/6_4_vt.rpt
file delete $report
report_slack $report "Before the late Vt pass, extracted"

set vt_db $out/6_4_vt_in.odb
set vt_output $out/6_4_vt.odb
set vt_start_router 1

# Registers
# Here registers take a faster flavour at both levels, where the ECO lets
# them do so at the top only. On the partition of route_port_13 sign-off
# missed setup at SS by 4.9 ps on nine endpoints after this pass, at
# plane0_header[58] behind fab_pl0_hdr[70]; the path's gates were SLVT
# already or got slower as SLVT (their input pins load the stage before),
# and only the register's own setup time was left: its LVT flavour gave the
# path +6.6 ps with 24 ps of hold through it at the worst corner.
set register_rule {set swap_registers [dict get {uwt_port 0 uwt_top 1} $level]}
if {[string first $register_rule $vt_passes] < 0} {
  utl::error FLW 232 "flow/eco.tcl's Vt passes no longer set swap_registers as this stage expects"
}
set vt_passes [string map [list $register_rule {set swap_registers 1}] $vt_passes]
eval $vt_passes

# Flavour count
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
set channel [open $report a]
puts $channel [format "\nFlavours of %d core cells: RVT %d, LVT %d, SLVT %d (%.2f%%)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
close $channel
file delete $out/6_4_vt_in.odb
