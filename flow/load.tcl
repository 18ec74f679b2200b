# Session setup shared by the physical stages

source flow/platform.tcl
set level $::env(LEVEL)
set out build/$level
source flow/$level.tcl

# Trial runs
# A trial writes to its own folder and may override settings from a file.
if {[info exists ::env(TRIAL)]} {
  set out build/trials/$::env(TRIAL)
  source $out/settings.tcl
}
file mkdir $out/reports $out/logs
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Timing views of one corner, SS unless a session asks for another
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]

# The top is planned, placed and routed against the routed partition's
# views. With the early views, from the partition's global route, the top's
# layout held an abstract that sign-off's macro check no longer matched
# (run signoff_top_1).
set partition_views build/uwt_port/views

proc level_liberty {corner} {
  global level liberty macro_liberty partition_views
  set files $liberty($corner)
  if {$level eq "uwt_top"} {
    lappend files {*}$macro_liberty($corner) $partition_views/uwt_port_$corner.lib
  }
  return $files
}
foreach lib [level_liberty $corner] {
  read_liberty $lib
}

# Constraints
# Every stage times scan_en as a free input (see the functional SDC).
set ::scan_enable_free 1

# Any warning while reading the SDC fails the stage, because a pattern that
# matches nothing (STA-0366 and the like) silently drops a constraint.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 101 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
  if {[llength $warnings] > 0} {
    utl::error FLW 102 "$sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and broken generated
# clocks stop the stage. Missing port delays show up as unconstrained
# endpoints, so they are only listed.
proc check_constraints {report} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set channel [open $report w]
  puts $channel $text
  close $channel
  set fatal [regexp -all -inline -line {^Warning: .*(?:unclocked|loop|generated).*$} $text]

  # Unconstrained endpoints
  # An endpoint that only an unclocked input reaches, such as a partition's raw
  # reset pin at the top, is timed by its set_max_delay alone, which check_setup
  # still lists. Such an endpoint passes if that bound applies to it.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [sta::redirect_string_end]
  set loose {}
  foreach line [split $endpoints "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    sta::redirect_string_begin
    report_checks -to $pins -path_delay max -format end
    set bound [sta::redirect_string_end]
    if {[llength $pins] == 0 || ![regexp {max_delay|path delay} $bound]} {
      lappend loose $name
    } else {
      utl::info FLW 104 "$name is timed by set_max_delay alone"
    }
  }
  if {[llength $loose] > 0} {
    lappend fatal "[llength $loose] unconstrained endpoints: [lrange $loose 0 9]"
  }
  if {[llength $fatal] > 0} {
    utl::error FLW 103 "check_setup: [join $fatal {; }] (see $report)"
  }
}

# Routing layers and wire models
proc set_layers {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

# Strap settings as add_pdn_stripe options
proc strap_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}
