# Flat timing of uwt_top, with every partition copy timed through its own cells

source flow/platform.tcl

# Known kit warnings
# The ASAP7 Liberty files give timing groups on some output pins (1212), and
# tap cells have no Liberty (198). Black boxes are checked after linking.
suppress_msg 1212 198

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Output of a command as text
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^(?:Warning|Error)[: ].*$} $text]
}

# Exceptions on partition pins
# The top's constraints were written for the partition's timing view, where a
# pin such as u_port_3/core_rst_n is an endpoint. Here it is a hierarchical pin
# that no path ends at, and OpenSTA would keep the exception but never apply
# it. Each -from or -to that names only hierarchical pins is therefore read as
# -through those pins, which covers the same paths, now continued to the leaf
# flops inside the partition. A list that mixes them with leaf pins stops the run.
proc through_partition_pins {command args} {
  set mapped {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^-(rise_|fall_)?(from|to)$} $word -> edge]} {
      incr index
      set objects [lindex $args $index]
      set inner 0
      foreach object $objects {
        if {[sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
          incr inner
        }
      }
      if {$inner > 0 && $inner < [llength $objects]} {
        error "$command $word mixes partition pins with leaf objects"
      }
      if {$inner > 0} {
        set word -${edge}through
        lappend ::partition_pin_exceptions "$command $word [llength $objects] pins"
      }
      lappend mapped $word $objects
    } else {
      lappend mapped $word
    }
  }

  # OpenSTA finds the SDC line by reading each calling frame's command as a
  # list, so the call is built first and every frame stays a proper list.
  set call [linsert $mapped 0 ::flat_original::$command]
  return [uplevel 1 $call]
}

# Libraries, netlists, parasitics and constraints of one corner and mode
proc load_flat_design {corner mode {port_budgets 1}} {
  global liberty macro_liberty vt_list
  set top_netlist [setting FLAT_TOP_NETLIST build/uwt_top/6_final.v]
  set port_netlist [setting FLAT_PORT_NETLIST build/uwt_port/6_final.v]
  set top_spef [setting FLAT_TOP_SPEF build/uwt_top/6_final.spef]
  set sdc constraints/uwt_top.$mode.sdc
  set ::with_parasitics [expr {[setting FLAT_NO_SPEF 0] eq "0"}]

  # Liberty of this corner
  # Repair may place SLVT cells even where the flow's list leaves them out,
  # so their libraries are read as well.
  set libraries $liberty($corner)
  if {"SLVT" ni $vt_list} {
    lappend libraries {*}[vt_liberty $corner SLVT]
  }
  lappend libraries {*}$macro_liberty($corner)

  # Inputs present
  set copies {}
  for {set n 0} {$n < 8} {incr n} {
    lappend copies u_port_$n
    set port_spef($n) [setting FLAT_PORT_SPEF_$n [setting FLAT_PORT_SPEF build/uwt_port/6_final.spef]]
  }
  set inputs [concat $libraries [list $top_netlist $port_netlist $sdc]]
  if {$::with_parasitics} {
    lappend inputs $top_spef
    foreach n [lsort [array names port_spef]] {
      lappend inputs $port_spef($n)
    }
  }
  set missing {}
  foreach path [lsort -unique $inputs] {
    if {![file readable $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing] > 0} {
    error "missing [join $missing {, }]"
  }
  set ::flat_inputs [lsort -unique $inputs]

  foreach path $libraries {
    read_liberty $path
  }

  # Netlists
  read_verilog $top_netlist
  read_verilog $port_netlist
  link_design uwt_top
  foreach copy $copies {
    set instance [get_cells -quiet $copy]
    if {[llength $instance] != 1 || [$instance is_leaf] || [[$instance cell] name] ne "uwt_port"} {
      error "$copy is not linked to the netlist of uwt_port"
    }
  }

  # Cells without a timing view
  # Tap and filler cells come through as black boxes with nothing connected.
  # Any other cell without Liberty would cut paths, so it stops the run.
  set blind {}
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} {
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin net] ne "NULL"} {
        lappend blind "[get_full_name $instance] ([[$instance cell] name])"
        break
      }
    }
    $pins finish
  }
  if {[llength $blind] > 0} {
    error "[llength $blind] connected cells have no Liberty, first [lrange $blind 0 4]"
  }

  # Parasitics
  # The top is read first. Each partition's file then joins its nets to the
  # top's at the partition pins, whereas the reverse order would drop them.
  set ::spef_warnings {}
  if {$::with_parasitics} {
    set text [captured [list read_spef $top_spef]]
    foreach n [lsort [array names port_spef]] {
      append text [captured [list read_spef -path u_port_$n $port_spef($n)]]
    }
    set ::spef_warnings [warnings_in $text]
  }

  # Constraints
  # Port budgets count from the built tree. Marking it built makes each
  # at_mean_arrival search every register, minutes per clock on this netlist,
  # so a session that needs no port budgets leaves it unmarked.
  set ::clock_tree_built $port_budgets
  set ::partition_pin_exceptions {}
  namespace eval ::flat_original {}
  set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
  foreach command $exception_commands {
    rename ::$command ::flat_original::$command
    interp alias {} ::$command {} through_partition_pins $command
  }
  set failed [catch {captured [list read_sdc $sdc]} text]
  foreach command $exception_commands {
    interp alias {} ::$command {}
    rename ::flat_original::$command ::$command
  }
  if {$failed} {
    error "reading $sdc failed: $text"
  }
  set warnings [warnings_in $text]
  if {[llength $warnings] > 0} {
    error "$sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  set_propagated_clock [all_clocks]

  # Crossings inside the partitions
  # The top's constraints leave the link FIFOs to the partitions, whose own
  # constraints bound each crossing between core_clk and lnk_clk to one core
  # period without a hold check. In the flat netlist each partition's link
  # clock is the top's lnk_clk_n, so the same bounds are set per link clock.
  if {$mode eq "func"} {
    set core [get_clocks core_clk]
    set period [get_property $core period]
    foreach link [get_clocks lnk_clk_*] {
      set_max_delay $period -ignore_clock_latency -from $core -to $link
      set_max_delay $period -ignore_clock_latency -from $link -to $core
      set_false_path -hold -from $core -to $link
      set_false_path -hold -from $link -to $core
    }
  } else {
    # In the shift mode one scan clock drives both of a partition's trees,
    # and the partition's shift constraints take the hold check off the
    # first stage of each pointer synchronizer, whose D input is a
    # functional crossing (constraints/uwt_port.shift.sdc). The same
    # exception is set on those pins of every partition. Before it, the
    # flat shift analysis of route_top_6 found its worst hold there
    # (-392.9 ps at SS, u_port_4 completion_fifo.write_pointer_sync).
    set first_stages [get_pins -hierarchical *_pointer_sync.first_stage*/D]
    if {[llength $first_stages] == 0} {
      error "no pointer synchronizer first stages found for the shift mode's hold exception"
    }
    set_false_path -hold -to $first_stages
  }
}

# Annotation of every driver, as text, counts and failures
# A driver whose net has no load, such as a dummy clock load or an unused
# input port, has no wire to extract. OpenSTA lists it as unannotated, so it
# is counted apart and passes.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set loaded 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

proc parasitic_problems {} {
  set ::parasitic_failures {}
  if {!$::with_parasitics} {
    lappend ::parasitic_failures "no parasitics, not a sign-off figure"
    return [list "no parasitics read" - - -]
  }
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text \
      -> listed names partial]} {
    lappend ::parasitic_failures "annotation report unreadable"
    return [list $text ? ? ?]
  }
  set names [regexp -all -inline {\S+} $names]
  if {[llength $names] != $listed} {
    lappend ::parasitic_failures "annotation report lists [llength $names] of $listed drivers"
  }
  set unannotated 0
  set unloaded 0
  foreach name $names {
    if {[has_load $name]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $partial > 0} {
    lappend ::parasitic_failures "$unannotated unannotated and $partial partially annotated drivers"
  }
  if {[llength $::spef_warnings] > 0} {
    lappend ::parasitic_failures "[llength $::spef_warnings] SPEF names not in the netlist, first: [lindex $::spef_warnings 0]"
    append text "\n[join $::spef_warnings \n]"
  }
  return [list $text $unannotated $partial $unloaded]
}

if {[info exists flat_load_only]} {
  return
}

# Session
set corner [setting CORNER SS]
set mode [setting MODE func]
if {$corner ni $corners || $mode ni {func shift}} {
  puts "flat timing $mode $corner: FAIL (CORNER must be one of $corners and MODE func or shift)"
  exit 1
}
set out [setting FLAT_OUT build/work_flat]
file mkdir $out
set report_file $out/flat_${mode}_$corner.rpt
set title "flat timing $mode $corner"

if {[catch {load_flat_design $corner $mode} message]} {
  puts "$title: FAIL ($message)"
  exit 1
}

set failures {}
set notes {}
set report [open $report_file w]
puts $report "Flat timing of uwt_top, $mode mode at $corner (ps)\n"
foreach path $flat_inputs {
  puts $report "read [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}] $path"
}

# Annotation
lassign [parasitic_problems] annotation unannotated partial unloaded
puts $report "\n$annotation"
lappend failures {*}$::parasitic_failures
foreach mapped $partition_pin_exceptions {
  lappend notes "read as $mapped"
}

# Slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    lappend failures "slack unreadable ($value)"
  }
}
set setup_judged [expr {$corner eq "SS"}]
if {$setup_judged && [string is double -strict $setup_wns] && $setup_wns < 0} {
  lappend failures "setup slack [format %.1f $setup_wns]"
}
if {[string is double -strict $hold_wns] && $hold_wns < 0} {
  lappend failures "hold slack [format %.1f $hold_wns]"
}

# Paths across partition pins
set boundary [get_pins {u_port_*/*}]
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  set crossing($side) "none"
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set start [[$end path] start_path]
    set crossing($side) [format "%.1f from %s to %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [$start pin]] [get_full_name [$end pin]]]
  }
  puts $report "\nWorst $label paths through a partition pin\n"
  puts $report [captured [list report_checks -through $boundary -path_delay $side \
    -group_path_count 5 -fields {slew cap input_pin} -digits 1]]
  puts $report "\nWorst $label paths\n"
  puts $report [captured [list report_checks -path_delay $side -group_path_count 3 \
    -fields {slew cap input_pin} -digits 1]]
  puts $report [captured [list report_checks -path_delay $side -group_path_count 20 -format end -digits 1]]
}
puts $report "\nConstraint check\n"
puts $report [captured {check_setup -verbose}]
close $report

# Summary
proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %9.1f $value]
  }
  return [format %9s $value]
}
set caveat [expr {$with_parasitics ? "" : ", no parasitics, not a sign-off figure"}]
puts "\nFlat timing of uwt_top, $mode mode at $corner$caveat (ps)"
puts "check      WNS       TNS  judged"
puts "setup [figure $setup_wns] [figure $setup_tns]  [expr {$setup_judged ? "yes" : "no, SS only"}]"
puts "hold  [figure $hold_wns] [figure $hold_tns]  yes"
puts "worst setup through a partition pin: $crossing(max)"
puts "worst hold through a partition pin: $crossing(min)"
puts "unannotated drivers: $unannotated, partially annotated: $partial, without load (not judged): $unloaded"
foreach note $notes {
  puts "note: $note"
}
puts "report: $report_file"
if {[llength $failures] > 0} {
  puts "$title: FAIL ([join $failures {; }])"
  exit 1
}
puts "$title: PASS"
