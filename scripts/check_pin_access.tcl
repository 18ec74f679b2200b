# Pin access of the partition's abstract, as the top's router sees it
#   openroad -exit scripts/check_pin_access.tcl
#   ABSTRACT=file.lef REPORT=file.txt openroad -exit scripts/check_pin_access.tcl
#
# Places eight copies of the abstract where the top places its partitions (R0
# in the north row, MX in the south row), in an empty block of the top's
# outline with the platform's tracks, gives every pin a net of its own and runs the detailed router's pin access
# on the top's routing layers. A pin without an access point stopped the
# top's route stage at its start (DRT-0073, run route_top_9), so that error,
# or any other, fails the check. The report names what was read and the
# outcome.

source flow/platform.tcl
source flow/uwt_top.tcl
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "build/uwt_port/views/uwt_port.lef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/uwt_port/views/uwt_port_pin_access.txt"}]
set report_channel [open $report w]
puts $report_channel "Pin access of $abstract on $min_routing_layer to $max_routing_layer"

proc fail {message} {
  global report_channel
  puts $report_channel "FAIL: $message"
  close $report_channel
  puts "FAIL: $message"
  exit 1
}

if {![file exists $abstract]} {
  fail "abstract $abstract is missing"
}
read_lef $tech_lef
foreach lef $cell_lef {
  read_lef $lef
}
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster uwt_port]
if {$master eq "NULL"} {
  fail "no macro uwt_port in $abstract"
}
set dbu [$tech getDbUnitsPerMicron]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# The top's outline and partition places, as flow/floorplan.tcl sets them from
# the top's settings, so that every copy has the top's offsets from the tracks.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set die_width [expr {$west_margin + 4 * $partition_width + 3 * $channel + $east_margin}]
set die_height [expr {2 * $edge_margin + 2 * $partition_height + $spine_height}]
set die_width [snap_up $die_width 0.108]
set die_height [snap_up $die_height 0.27]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip pin_access]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
# The top's core outline, which place_macro checks against, and two rows on it.
$block setCoreArea [odb::new_Rect [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($die_width - $core_margin) * $dbu)}] [expr {round(($die_height - $core_margin) * $dbu)}]]
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
    break
  }
}
set site_count [expr {int(($die_width - 2 * $core_margin) / 0.054)}]
foreach {row y} [list row_bottom $core_margin row_top [expr {$die_height - $core_margin - 0.27}]] {
  odb::dbRow_create $block $row $site [expr {round($core_margin * $dbu)}] [expr {round($y * $dbu)}] \
    R0 HORIZONTAL $site_count [$site getWidth]
}
source $platform_dir/openRoad/make_tracks.tcl

set pins 0
set north_y [expr {$die_height - $edge_margin - $partition_height}]
for {set index 0} {$index < 8} {incr index} {
  set name u_port_$index
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$west_margin + ($index % 4) * ($partition_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $edge_margin] -orientation MX
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [odb::dbNet_create $block "${name}_[$mterm getName]"]
    $iterm connect $net
    incr pins
  }
  set location [$inst getLocation]
  puts $report_channel [format "%s %s at %.3f %.3f um" $name [$inst getOrient] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
puts $report_channel "$pins pins on eight copies"

set_routing_layers -signal $min_routing_layer-$max_routing_layer
utl::teeStringBegin
set failed [catch {pin_access -verbose 0} message]
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*ERROR*} $line]} {
    puts $report_channel $line
  }
}
if {$failed} {
  fail "pin access stopped: $message"
}
puts $report_channel "PASS: every pin has an access point"
close $report_channel
puts "PASS: pin access of $abstract"
