# core_clk trunk of the top, sourced by the clock tree stage
#
# A chain of repeaters along the spine takes core_clk from the west port to
# every partition column. At each column's tap, one buffer drives each of
# the column's two partition pins and one more drives the top's registers
# and clock gates of that stretch of the spine (its region). The tree
# builder then works only below the region buffers and the clock gates, and
# flow/clock_balance.tcl lines the branches up with delay buffers.

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# A clock buffer at (x, y) um that takes its input from a net and drives a
# new net of its own
proc clock_buffer {master name input x y} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Partition pins off the port's net
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macros} {
    set iterm [$inst findITerm core_clk]
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}

# Columns
# The north and south partitions of a column have their clock pins at the
# same x, on the two edges of the spine.
set columns [dict create]
set spine_low 1e30
set spine_high -1e30
foreach iterm $partition_clock_pins {
  lassign [pin_location $iterm] x y
  dict lappend columns [expr {round($x)}] $iterm
  set spine_low [expr {min($spine_low, $y)}]
  set spine_high [expr {max($spine_high, $y)}]
}
set trunk_y [expr {($spine_low + $spine_high) / 2.0}]
set column_x [lsort -integer [dict keys $columns]]

# Regions
# Each of the top's clock sinks joins the region of the nearest column.
set region_sinks [dict create]
foreach x $column_x {
  dict set region_sinks $x {}
}
foreach iterm [$port_net getITerms] {
  lassign [pin_location $iterm] x y
  set nearest [lindex $column_x 0]
  foreach candidate $column_x {
    if {abs($candidate - $x) < abs($nearest - $x)} {
      set nearest $candidate
    }
  }
  dict lappend region_sinks $nearest $iterm
}

# Trunk
# The first repeater stands beside the clock port. The trunk then runs on
# the spine's centre line with repeaters at most clock_trunk_step apart and
# a tap at each column.
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $dbu + 2.0}]
set port_y [expr {double($port_y) / $dbu}]
set trunk_input [clock_buffer $trunk_master clock_trunk_0 $port_net $port_x $port_y]
set repeaters 1
set last_x $port_x
set last_y $port_y
set pin_buffers [dict create]
set region_buffers [dict create]
set tree_nets {}
foreach x $column_x {
  set distance [expr {abs($x - $last_x) + abs($trunk_y - $last_y)}]
  set pieces [expr {int(ceil($distance / $clock_trunk_step))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    set trunk_input [clock_buffer $trunk_master clock_trunk_$repeaters $trunk_input \
      [expr {$last_x + $fraction * ($x - $last_x)}] [expr {$last_y + $fraction * ($trunk_y - $last_y)}]]
    incr repeaters
  }

  # Partition pins of the column
  foreach iterm [dict get $columns $x] {
    set name clock_pin_[string map {/core_clk {}} [[$iterm getInst] getName]]
    set output [clock_buffer $trunk_master $name $trunk_input $x $trunk_y]
    $iterm connect $output
    dict set pin_buffers [$iterm getName] [[$output getFirstOutput] getInst]
  }

  # Region of the column
  set region [llength [dict keys $region_buffers]]
  set output [clock_buffer $trunk_master clock_region_$region $trunk_input $x $trunk_y]
  foreach iterm [dict get $region_sinks $x] {
    $iterm disconnect
    $iterm connect $output
  }
  dict set region_buffers $x [[$output getFirstOutput] getInst]
  lappend tree_nets [$output getName]
  utl::info FLW 198 "region $region at x = $x um: [llength [dict get $region_sinks $x]] clock sinks"

  set last_x $x
  set last_y $trunk_y
}
utl::info FLW 197 "$repeaters trunk repeaters"

# Clock gates
# The builder makes a tree below each gate's output as well.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
