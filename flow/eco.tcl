# Timing and electrical ECO on the routed database of one level

source flow/load.tcl
set_thread_count 8

# Slow, typical and fast corners, on the routed wires' parasitics
foreach corner {TT FF} {
  foreach lib [level_liberty $corner] {
    read_liberty $lib
  }
}
define_scene SS -liberty [level_liberty SS]
define_scene TT -liberty [level_liberty TT]
define_scene FF -liberty [level_liberty FF]
set scenes {SS TT FF}

read_db $out/6_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_layers
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
set_wire_rc -clock -layer M5
set_dont_use $dont_use
foreach scene $scenes {
  read_spef -corner $scene $out/6_2_route.spef
}
# Again on the extracted wires, for the link flops' mean arrival (see
# flow/route.tcl).
read_constraints constraints/$level.func.sdc

proc report_slack {report title} {
  global scenes
  set channel [open $report a]
  puts $channel "\n$title"
  puts $channel [format "%-6s %12s %12s %12s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name $scenes {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $channel [format "%-6s %12.1f %12.1f %12.1f %12.1f" $name {*}$figures]
  }
  puts $channel "(ps)"
  close $channel
}

set report $out/reports/6_3_eco.rpt
file delete $report
report_slack $report "Before the ECO, extracted"

# Vt swaps
# The passes below run on the routed wires, and at a level whose rerouting
# step routes every net, once more on the new wires (see the end of this
# script). vt_db and vt_spef are the database and its extracted wires,
# vt_output the database written.
set vt_db $out/6_2_route.odb
set vt_spef $out/6_2_route.spef
set vt_output $out/6_3_eco.odb
set vt_start_router 1
set vt_passes {
# A swap between Vt flavours of one cell keeps its footprint and pins, so
# the routed wires stay as they are and no routing follows. Setup is
# repaired this way first. The global route only starts the router, because
# a repair without it crashed in the router's net callback (second ECO of
# the partition).
if {$vt_start_router} {
  global_route -allow_congestion
}
estimate_parasitics -placement
foreach scene $scenes {
  read_spef -corner $scene $vt_spef
}
read_constraints constraints/$level.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
proc cell_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_size_down

# The kit's Liberty has no footprints, so the repair also swaps cells of
# one size and function across types (HB4xp67 for BUFx4), whose pins
# differ. Those go back.
set vt_swaps 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} {
    utl::error FLW 183 "the Vt repair added $name"
  }
  set was [dict get $routed_masters $name]
  set now [[$inst getMaster] getName]
  if {$was eq $now} {
    continue
  }
  if {[cell_base $was] eq [cell_base $now]} {
    incr vt_swaps
  } else {
    $inst swapMaster [$db findMaster $was]
    incr reverted
  }
}
# The resizer puts placement estimates on the nets that it touches, so the
# extracted wires are read again before the passes below.
foreach scene $scenes {
  read_spef -corner $scene $vt_spef
}
report_slack $report "After $vt_swaps Vt swaps for setup ($reverted swaps to other cells taken back)"

proc worst_slack {side} {
  global scenes
  set worst 1.0
  foreach name $scenes {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] $side])}]
  }
  return $worst
}

proc path_hold_slack {pin} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

proc path_setup_slack {pin} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# Cells of the worst path into each endpoint that misses
proc missed_paths {side {below 0.0}} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max [sta::time_sta_ui $below]] {
    set cells {}
    # Cells are named as the database names them. The timing path's names
    # lack the database's escapes (config_rsp_msg[59]$_DFF_P_ against
    # config_rsp_msg\[59\]$_DFF_P_), so a lookup by them found no cell with
    # brackets in its name (run final_top_4).
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] > 0} {
        lappend cells [[sta::sta_to_db_inst [$pin instance]] getName]
      }
    }
    lappend misses [list [get_full_name [$path_end pin]] [lsort -unique $cells]]
  }
  return $misses
}

# A path's pins include its clock network. Clock buffers keep their
# flavour, since a swap there moves the clock of every register below.
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells that a Vt pass may swap. A register's clock pin is on the clock
# network, but its flavour moves only its own clock-to-output delay and
# setup and hold times; a register that drives a clock net (a clock gate or
# divider) keeps its flavour. On the top's routed database every hold miss
# left was a scan input fed straight from a register's output (run
# route_top_6), where only the launching register's flavour can add delay
# without new wires.
# Registers join the candidates at the top only: the partition's ECO
# (run route_port_7) met setup and hold with them left out, and its
# database stays as that run wrote it.
set swap_registers [dict get {uwt_port 0 uwt_top 1} $level]
proc swap_candidate {inst} {
  global swap_registers
  if {$inst eq "NULL"} {
    return 0
  }
  if {![[$inst getMaster] isSequential]} {
    return [expr {![on_clock_network $inst]}]
  }
  if {!$swap_registers} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst slack through a cell's signal pins, in seconds: its outputs, and for
# a register its data inputs too, whose setup and hold times move with its
# flavour. side is max (setup) or min (hold).
proc cell_slack {inst side} {
  set worst 1.0
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && !($sequential && [$iterm isInputSignal])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, [sta::time_ui_sta $slack])}]
    }
  }
  return $worst
}

proc cell_setup_slack {inst} {
  return [cell_slack $inst max]
}

# Setup by Vt
# The resizer took the delay cells of the link inputs' hold branches for
# faster buffers of another type (run route_port_6), so a cell on a setup
# path with less than the setup margin also takes its next faster flavour
# (R to L, L to SL) itself, where hold keeps the hold margin (or what it
# had, if less) and no worse setup appears elsewhere.
# Margins: this session of three scenes read setup at SS 3.0 ps better
# (+0.2 against -2.8 ps) and hold at FF about 6 ps better than the
# reports' sessions of one corner on the same database (route_port_6).
set setup_margin 5e-12
set hold_margin 8e-12
set setup_swaps 0
set hold_floor [expr {min($hold_margin, [worst_slack min])}]
for {set round 0} {$round < 4} {incr round} {
  set misses [missed_paths max $setup_margin]
  if {[llength $misses] == 0} {
    break
  }
  set round_swaps 0
  foreach miss $misses {
    lassign $miss end_pin cells
    foreach name $cells {
      set inst [$block findInst $name]
      if {![swap_candidate $inst]} {
        continue
      }
      set was [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $was -> base flavour]} {
        continue
      }
      set faster [$db findMaster $base[dict get {R L L SL} $flavour]]
      if {$faster eq "NULL"} {
        continue
      }
      set setup_before [path_setup_slack $end_pin]
      if {$setup_before >= $setup_margin} {
        break
      }
      set worst_before [worst_slack max]
      # A faster register shortens every hold path that it launches, so
      # the hold slack through it keeps the hold margin too.
      set register [[$inst getMaster] isSequential]
      if {$register} {
        set cell_hold_before [cell_slack $inst min]
      }
      $inst swapMaster $faster
      if {[worst_slack min] < $hold_floor || [path_setup_slack $end_pin] <= $setup_before
          || [worst_slack max] < $worst_before
          || ($register && [cell_slack $inst min] < min($hold_margin, $cell_hold_before))} {
        $inst swapMaster [$db findMaster $was]
      } else {
        incr round_swaps
      }
    }
  }
  incr setup_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
report_slack $report "After $setup_swaps more Vt swaps for setup, cell by cell"


# Hold by Vt
# A cell on a hold path with less than the hold margin takes its next
# slower flavour (SL to L, L to R) where the setup slack through it keeps
# the setup margin, or what the worst path had if less. Hold buffers would
# need new wires. A slower cell only delays the paths through it, so hold
# elsewhere cannot get worse. With the worst setup slack of the whole level
# checked after each trial swap, this pass had not ended after 75 minutes.
set hold_swaps 0
set setup_floor [expr {min($setup_margin, [worst_slack max])}]
for {set round 0} {$round < 4} {incr round} {
  set misses [missed_paths min $hold_margin]
  if {[llength $misses] == 0} {
    break
  }
  set round_swaps 0
  foreach miss $misses {
    lassign $miss end_pin cells
    set hold_now [path_hold_slack $end_pin]
    foreach name $cells {
      if {$hold_now >= $hold_margin} {
        break
      }
      set inst [$block findInst $name]
      if {![swap_candidate $inst]} {
        continue
      }
      set was [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $was -> base flavour]} {
        continue
      }
      set slower [$db findMaster $base[dict get {SL L L R} $flavour]]
      if {$slower eq "NULL"} {
        continue
      }
      $inst swapMaster $slower
      set hold_after [path_hold_slack $end_pin]
      if {[cell_setup_slack $inst] < $setup_floor || $hold_after <= $hold_now} {
        $inst swapMaster [$db findMaster $was]
      } else {
        set hold_now $hold_after
        incr round_swaps
      }
    }
  }
  incr hold_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
report_slack $report "After $hold_swaps Vt swaps for hold"

# Slew by Vt
# Sign-off reads the Liberty slew limit (320 ps) on the extracted wires,
# where the top's routed database had 177 pins over it at SS while the
# route stage's repair had met it on global route wires (run route_top_6,
# signoff_top_2). The driver of each net with a pin over the limit takes
# its next faster flavour where the net's worst slew falls, the hold slack
# through the driver keeps the hold margin (or what it had, if less) and
# the setup slack through it keeps the setup margin (or what it had, if
# less). Drivers that stay over need a larger
# cell, whose pins differ, so those nets wait for the next route.
proc slew_violators {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc scene_slacks {} {
  global scenes
  set figures {}
  foreach name $scenes {
    foreach side {max min} {
      lappend figures [sta::worst_slack_scene [sta::find_scene $name] $side]
    }
  }
  return $figures
}

# The earlier passes' swaps left placement estimates on their nets, so the
# extracted wires are read again first.
foreach scene $scenes {
  read_spef -corner $scene $vt_spef
}
set slew_before [llength [slew_violators SS]]
set slacks_before [scene_slacks]
set slew_swaps {}
set drivers [dict create]
foreach pin [slew_violators SS] {
  set slash [string last / $pin]
  if {$slash < 0} {
    continue
  }
  # The report's pin names lack the database's escapes (see missed_paths).
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1 || [$sta_pin instance] eq "NULL"} {
    continue
  }
  set inst [sta::sta_to_db_inst [$sta_pin instance]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [[$driver getInst] getName] [$iterm getNet]
  }
}
# A swapped cell's nets take placement estimates in this session (the
# resizer's callbacks, see the global route above), so a trial swap cannot
# be judged on the spot: in a trial that did so, the session read -850.9 ps
# of setup at SS after the pass, where a fresh session on the written
# database read -25.6 ps, as before it (trial top_eco_slew). The drivers
# are therefore swapped first where the hold slack through them has room,
# the extracted wires are read again, and each swap is judged on them: it
# stays where its net's worst slew fell and the setup and hold slack
# through the driver keep their margins (or what they had, if less).
set slew_swaps {}
set judged {}
dict for {name net} $drivers {
  set inst [$block findInst $name]
  if {![swap_candidate $inst]} {
    continue
  }
  set was [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $was -> base flavour]} {
    continue
  }
  set faster [$db findMaster $base[dict get {R L L SL} $flavour]]
  if {$faster eq "NULL"} {
    continue
  }
  set hold_was [cell_slack $inst min]
  if {$hold_was < 2 * $hold_margin} {
    continue
  }
  lappend judged [list $inst $was $net [net_worst_slew $net] $hold_was [cell_slack $inst max]]
}
foreach entry $judged {
  lassign $entry inst was
  regexp {^(.*_ASAP7_75t_)(R|L)$} $was -> base flavour
  $inst swapMaster [$db findMaster $base[dict get {R L L SL} $flavour]]
}
foreach scene $scenes {
  read_spef -corner $scene $vt_spef
}
set taken_back 0
foreach entry $judged {
  lassign $entry inst was net slew_was hold_was setup_was
  if {[net_worst_slew $net] >= $slew_was || [cell_slack $inst min] < min($hold_margin, $hold_was)
      || [cell_slack $inst max] < min($setup_margin, $setup_was)} {
    $inst swapMaster [$db findMaster $was]
    incr taken_back
  } else {
    lappend slew_swaps $inst $was
  }
}
foreach scene $scenes {
  read_spef -corner $scene $vt_spef
}
set channel [open $report a]
puts $channel "\n[llength $judged] drivers of nets over the slew limit swapped for a trial, $taken_back taken back on the extracted wires"
close $channel
# If any scene's worst setup or hold slack is now worse than before the
# pass, every swap of the pass goes back.
set worse 0
foreach before $slacks_before after [scene_slacks] {
  if {$after < $before - 0.05e-12} {
    set worse 1
  }
}
if {$worse} {
  foreach {inst was} $slew_swaps {
    $inst swapMaster [$db findMaster $was]
  }
  foreach scene $scenes {
    read_spef -corner $scene $vt_spef
  }
  set channel [open $report a]
  puts $channel "\n[expr {[llength $slew_swaps] / 2}] Vt swaps for slew taken back, since a scene's worst slack fell"
  close $channel
  set slew_swaps {}
}
set slew_swaps [expr {[llength $slew_swaps] / 2}]
report_slack $report "After $slew_swaps Vt swaps for slew ([llength [slew_violators SS]] pins over the limit at SS, $slew_before before)"

# The Vt swaps alone keep every wire, so their database is written first
# and stands unless a rerouting ECO below completes. In this session the
# router's callbacks drop the wires of a swapped cell's nets (293 nets open
# in sign-off's LVS, run route_port_6), so the swaps are made again on a
# copy of the routed database that no tool watches, and that copy is
# written.
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters [$inst getName]] ne $master} {
    lappend swaps [$inst getName] $master
  }
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $vt_db
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  set inst [$routed_block findInst $name]
  $inst swapMaster [$routed findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      utl::error FLW 184 "net [$net getName] of $name has no wire after the swap"
    }
  }
}
odb::write_db $routed $vt_output
set channel [open $report a]
puts $channel "\n[expr {[llength $swaps] / 2}] cells swapped on the routed database"
close $channel
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 1 -digits 1 >> $report
}
}
eval $vt_passes

# Rerouting ECO
# Only where misses remain. At the top it also mends what the Vt swaps
# cannot: the hold of scan inputs fed straight from registers, nets over the
# slew limit whose drivers need a larger cell, and the clock pins' slew
# (run final_top_4). Its detailed route works on the nets around the
# changed cells, or at a level that asks for it on every net.
# A trial may ask for the step where nothing misses (eco_force_reroute).
set eco_reroute [expr {min([worst_slack max], [worst_slack min]) < 0.0
                       || ([info exists eco_force_reroute] && $eco_force_reroute)}]
if {!$eco_reroute} {
  set channel [open $report a]
  puts $channel "\nVt swaps only, wires as routed"
  close $channel
  exit
}

# Cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Cells that stay as routed are locked during legalization, so only new and
# resized cells move and every other net keeps its wires.
proc legalize_changed {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}


# Port buffers
# A port that meets logic directly gets a buffer beside its pin, so the
# level's boundary sees one buffer's or inverter's load and drive. Clock
# ports and ports held by case analysis keep their nets.
# Since the placement stage buffers the ports (and the stitch the scan
# ports), sign-off's port buffer check finds none unbuffered on the routed
# partition (run route_port_5), so this step runs only where a level asks
# for it with eco_port_buffers.
set port_buffer BUFx4_ASAP7_75t_$primary_suffix
set dbu [$block getDbUnitsPerMicron]
set case_ports [get_ports scan_mode]
set port_buffers 0
if {![info exists eco_port_buffers]} {
  set eco_port_buffers 0
}
foreach bterm [expr {$eco_port_buffers ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set name [$bterm getName]
  if {[lsearch -exact [get_full_name $case_ports] $name] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set direct 0
  foreach iterm $iterms {
    if {![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1} {
    set direct 1
  }
  if {!$direct} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$port_buffers]
  set inside [odb::dbNet_create $block port_net_$port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    # The buffer takes every load of the port.
    foreach iterm $iterms {
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
  } else {
    # The driver keeps its other loads on the new net, and the buffer drives
    # the port alone.
    foreach iterm $iterms {
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 182 "$port_buffers port buffers inserted"
legalize_changed

# Clock pin slew
# Sign-off holds clock pins to 60 ps at TT, and 59 of the top's read up to
# 79 ps there on leaf nets of 9 to 21 sinks (run signoff_top_3). We judge
# them at SS on the wires before fill, which read lower than sign-off's,
# so every pin over 55 ps counts. Its leaf driver goes one size up, or two
# where a pin reads over 65 ps. Trunk and partition pin buffers keep the
# sizes that the balance chose.
set clock_pin_slew 55.0
set clock_ladder {BUFx4 BUFx8 BUFx12 BUFx16f}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $clock_pin_slew} {
      set name [$net getName]
      if {![dict exists $clock_nets $name] || [dict get $clock_nets $name] < $slew} {
        dict set clock_nets $name $slew
      }
    }
  }
}
set clock_resized 0
dict for {name slew} $clock_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]
      || [string match {clock_trunk*} [$inst getName]] || [string match {clock_pin*} [$inst getName]]} {
    continue
  }
  set step [expr {$slew > $clock_pin_slew + 10.0 ? 2 : 1}]
  set index [lsearch -exact $clock_ladder $size]
  if {$index < 0} {
    continue
  }
  set index [expr {min($index + $step, [llength $clock_ladder] - 1)}]
  set larger [$db findMaster [lindex $clock_ladder $index]_ASAP7_75t_$flavour]
  if {$larger ne "NULL" && $larger ne [$inst getMaster]} {
    $inst swapMaster $larger
    incr clock_resized
  }
}
utl::info FLW 185 "[dict size $clock_nets] clock nets with a pin over $clock_pin_slew ps at SS, $clock_resized drivers resized"

# Wire estimates
# The repair works on the extracted parasitics, so that it sees the misses
# that the reports show, and on placement estimates for the nets that it
# changes. Estimates from global routes of the routed database failed on
# nets whose routes reached only some of their pins (RSZ-0074), and after
# the Vt swaps the resizer took those again unless told otherwise.
estimate_parasitics -placement
foreach scene $scenes {
  read_spef -corner $scene $out/6_2_route.spef
}
read_constraints constraints/$level.func.sdc
report_slack $report "Before the repair"

# Repair
# Hold buffers go in with 5 ps to spare and no setup path may get worse.
# The slew repair keeps 10% from the limit, since new and moved cells are
# judged on estimated wires until the extraction below.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 5 -setup_margin 0

legalize_changed

set touched [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed_insts $inst
}
set changed [llength $changed_insts]

# Wires to route again
# Every signal net is routed again, as the route stage does, unless a level
# sets eco_full_reroute to 0; then the nets of the changed cells and of their
# neighbours go. flow/uwt_top.tcl gives the top's reason. On the partition,
# with only those nets destroyed, the router stopped with DRT-1231 (a pin
# without access point) on untouched scan inputs in the ECOs of route_port_12,
# and again after the wires around the blocked pin were cleared
# (runs/port_route_s16.rst). A route of every net ran two passes and half a
# third with no such stop (trial port_full_reroute_s16).
if {![info exists eco_full_reroute]} {
  set eco_full_reroute 1
}
if {$eco_full_reroute} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Neighbours of changed cells
# Their nets are routed again too. With only the changed cells' nets
# destroyed, the router stopped in its third pass with DRT-1231 (no access
# point) on two scan inputs of untouched nets (second ECO of the partition).
set reach [expr {$dbu / 2}]
set bin_size [expr {5 * $dbu}]
set bins [dict create]
foreach inst [expr {$eco_full_reroute ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
}
set neighbours {}
foreach inst [expr {$eco_full_reroute ? {} : $changed_insts}] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins "$bx $by"]} {
        continue
      }
      foreach other [dict get $bins "$bx $by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
            && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          lappend neighbours $other
        }
      }
    }
  }
}
foreach inst [concat $changed_insts $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [string match port_* [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 180 "ECO changed $changed cells, [dict size $touched] nets to route again"
# A global route of every net gives the guides for the nets without wires.
# Incremental global routing on the routed database stopped the repair with
# GRT-0703, since it holds no global routes of the untouched nets.
set eco_route_options {}
if {$eco_full_reroute && [info exists route_congestion_iterations]} {
  lappend eco_route_options -congestion_iterations $route_congestion_iterations
}
global_route -allow_congestion -congestion_report_file $out/reports/6_3_eco_congestion.rpt {*}$eco_route_options

# Detailed route
# The touched nets are routed, and the later passes also work on the
# violations left by the main route.
# A route of every net runs the route stage's passes and up to seven more;
# the router ends by itself once no violation is left. On the partition the
# five passes of its route stage left 15 violations (11,532, 1,555, 1,225, 53
# and 15 after each pass, route_port_13's first ECO), and the last two passes
# took under nine minutes together.
set eco_route_iterations [dict get {uwt_port 6 uwt_top 3} $level]
if {$eco_full_reroute && [info exists route_end_iteration]} {
  set eco_route_iterations [expr {$route_end_iteration + 7}]
}
set stage_start [clock seconds]
# Twice the router stopped in its third pass with DRT-1231 on two scan
# inputs beside changed cells (runs/port_eco.rst). The Vt swaps' database
# then stands.
if {[catch {detailed_route -output_drc $out/reports/6_3_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations} message]} {
  set channel [open $report a]
  puts $channel "\nRerouting ECO stopped ($message), Vt swaps only, wires as routed"
  close $channel
  exit
}
set route_seconds [expr {[clock seconds] - $stage_start}]

set failed [catch {check_placement -verbose -report_file_name $out/reports/6_3_check_placement.rpt} message]
if {$failed || ([string is integer -strict $message] && $message > 0)} {
  utl::error FLW 181 "check_placement: $message"
}
write_db $out/6_3_eco_route.odb

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_3_eco.spef
foreach scene $scenes {
  read_spef -corner $scene $out/6_3_eco.spef
}
read_constraints constraints/$level.func.sdc
report_slack $report "After the ECO, extracted"
set violations 0
if {[file exists $out/reports/6_3_eco_drc.rpt]} {
  set channel [open $out/reports/6_3_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
}
set channel [open $report a]
puts $channel "\n$port_buffers port buffers, $clock_resized clock drivers resized, $changed cells changed, [dict size $touched] nets routed again"
puts $channel "detailed route run time $route_seconds s, $violations DRC violations left"
close $channel
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 1 -digits 1 >> $report
}

# Vt swaps on the new wires
# A new route moves slack: on the partition, a route of every net again
# turned +5.1 ps of setup at SS into -17.4 ps on one path (trial
# port_full_reroute). The Vt passes therefore run once more, on the new
# wires, and keep them; their database is the stage's.
set channel [open $report a]
puts $channel "\nVt swaps on the new wires"
close $channel
set vt_db $out/6_3_eco_route.odb
set vt_spef $out/6_3_eco.spef
set vt_output $out/6_3_eco.odb
set vt_start_router 0
eval $vt_passes
