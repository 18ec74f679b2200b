# Router patches against supply shapes
#
# The detailed router adds patches to signal wires (a rectangle on a point of
# a path, for minimum area, step or end-of-line rules). Its own check does not
# see every supply shape beside them: on route_port_13 it left a patch of net
# _14001_ over the M4 landing of a VDD rail-to-strap via stack (x 39.269 to
# 39.321 um against the landing's west edge at 39.312 um), which sign-off's
# routing check read as a spacing and end-of-line keep-out fault while the
# router reported none. A patch is not needed to connect anything, so this
# step removes every patch of a signal net that overlaps a supply shape of its
# layer or comes closer to it than the layer's minimum spacing, and keeps all
# other patches and every path and via as they are. Sign-off's routing check
# judges the result.
#
# Called with the block loaded; returns the number of patches removed and
# writes one line for each to the report file.

# Opcodes of the wire's raw data (the database's wire codec)
set supply_patch_op_mask 0x1f
set supply_patch_op_rect 14
# Path, x, y, colinear point, via, tech via, iterm, bterm, operand, point
# property, rect and via colour; a rule, junction, short or virtual wire
# stops the step
set supply_patch_op_plain {0 4 5 6 7 8 9 10 11 12 14 16}

proc supply_patch_boxes {block layers bin} {
  # Supply shapes on the given layers, binned by lower-left bin corner
  set boxes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach vbox [$via getBoxes] {
            set layer [$vbox getTechLayer]
            if {$layer eq "NULL"} {
              continue
            }
            lappend shapes [list [$layer getName] \
              [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
              [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
          }
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach shape $shapes {
          lassign $shape name x1 y1 x2 y2
          if {$name ni $layers} {
            continue
          }
          for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
              dict lappend boxes "$name,$bx,$by" [list $x1 $y1 $x2 $y2 [$net getName]]
            }
          }
        }
      }
    }
  }
  return $boxes
}

proc supply_patch_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set gx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set gy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
  return [expr {hypot($gx, $gy)}]
}

# The patches of one wire in order: layer name and absolute rectangle
proc supply_patch_rects {wire} {
  set rects {}
  set raw_rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & $::supply_patch_op_mask) == $::supply_patch_op_rect} {
      lappend raw_rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set layer ""
  set x 0
  set y 0
  set k 0
  for {set op [$dec next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$dec next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$dec getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$dec getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$dec getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $raw_rects $k] dx1 dy1 dx2 dy2
      lappend rects [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] $dx1 $dy1 $dx2 $dy2]
      incr k
    }
  }
  if {$k != [llength $raw_rects]} {
    utl::error FLW 240 "[[$wire getNet] getName]: $k patches decoded, [llength $raw_rects] in the raw wire data"
  }
  return $rects
}

# Write the wire again without the patches whose order numbers are in drop,
# and with the patches in add (layer, point and the rectangle's offsets)
proc supply_patch_rewrite {wire drop {add {}}} {
  set net_name [[$wire getNet] getName]
  set raw_rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set op [expr {[$wire getOpcode $i] & $::supply_patch_op_mask}]
    if {$op == $::supply_patch_op_rect} {
      lappend raw_rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    } elseif {$op ni $::supply_patch_op_plain} {
      utl::error FLW 242 "$net_name: wire opcode $op (raw) cannot be written again by this step"
    }
  }
  # Read the whole wire first, then encode it
  set items {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set k 0
  for {set op [$dec next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$dec next]} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend items [list path [$dec getLayer] [$dec getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [concat point [$dec getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [concat point_ext [$dec getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$dec getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$dec getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$k ni $drop} {
        lappend items [concat rect [lindex $raw_rects $k]]
      } else {
        lappend items [list dropped]
      }
      incr k
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$dec getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$dec getBTerm]]
    } else {
      utl::error FLW 241 "$net_name: wire opcode $op cannot be written again by this step"
    }
  }
  # A path whose only content was a dropped patch is left out
  set paths {}
  set current {}
  foreach item $items {
    if {[lindex $item 0] eq "path"} {
      if {$current ne {}} {
        lappend paths $current
      }
      set current [list $item]
    } else {
      lappend current $item
    }
  }
  if {$current ne {}} {
    lappend paths $current
  }
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach path $paths {
    set body [lrange $path 1 end]
    set kept [lsearch -all -inline -not -exact -index 0 $body dropped]
    set points [lsearch -all -inline -exact -index 0 $kept point]
    if {[llength $kept] == [llength $points] && [llength $kept] < [llength $body]} {
      continue
    }
    set head [lindex $path 0]
    if {[llength $head] == 4} {
      $enc newPath [lindex $head 1] [lindex $head 2] [lindex $head 3]
    } else {
      $enc newPath [lindex $head 1] [lindex $head 2]
    }
    foreach item $kept {
      switch [lindex $item 0] {
        point { $enc addPoint [lindex $item 1] [lindex $item 2] }
        point_ext { $enc addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        tech_via { $enc addTechVia [lindex $item 1] }
        via { $enc addVia [lindex $item 1] }
        rect { $enc addRect {*}[lrange $item 1 4] }
        iterm { $enc addITerm [lindex $item 1] }
        bterm { $enc addBTerm [lindex $item 1] }
      }
    }
  }
  set tech [[[$wire getBlock] getDb] getTech]
  foreach patch $add {
    lassign $patch name x y dx1 dy1 dx2 dy2
    $enc newPath [$tech findLayer $name] ROUTED
    $enc addPoint $x $y
    $enc addRect $dx1 $dy1 $dx2 $dy2
  }
  $enc end
}

# Replacement patches
# A removed patch may have closed a gap that a rule needs closed. Each entry
# names a level, a net, the removed patch that it stands for (layer and
# absolute rectangle) and the patch that replaces it (layer, path point and
# offsets). An entry whose removed patch is not found stops the step, so a
# changed route cannot leave it behind unnoticed.
#
# uwt_port, _14001_: the removed M4 patches extended the wire on the track at
# y = 8.940 um east to x = 39.321 um, so that its end and the start of the
# net's wire on the track at y = 8.988 um (from x = 39.309 um) overlap, with
# no corner between them. Without them, sign-off's routing check read a
# corner spacing fault there (trial patch_s18). The replacement closes the
# same gap from the upper wire, extending it west to x = 39.237 um on its own
# track, 54 nm clear of the VDD landing.
set supply_patch_replacements {
  {uwt_port _14001_ {M4 39302 8928 39321 8952} {M4 39321 8988 -84 -12 0 12}}
}

proc remove_supply_patches {block report} {
  set bin 2000
  # Signal patches first, so that only their layers are indexed
  set patches {}
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set k 0
    foreach rect [supply_patch_rects $wire] {
      lappend patches [list $net $k $rect]
      if {[lindex $rect 0] ni $layers} {
        lappend layers [lindex $rect 0]
      }
      incr k
    }
  }
  set boxes [supply_patch_boxes $block $layers $bin]
  set tech [[$block getDb] getTech]
  set drop [dict create]
  set lines {}
  foreach patch $patches {
    lassign $patch net k rect
    lassign $rect name x1 y1 x2 y2
    set spacing [[$tech findLayer $name] getSpacing]
    set seen {}
    set nearest {}
    for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
      for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
        if {![dict exists $boxes "$name,$bx,$by"]} {
          continue
        }
        foreach box [dict get $boxes "$name,$bx,$by"] {
          set distance [supply_patch_distance [list $x1 $y1 $x2 $y2] [lrange $box 0 3]]
          if {$distance < $spacing && ($nearest eq {} || $distance < [lindex $nearest 0])} {
            set nearest [list $distance [lindex $box 4] {*}[lrange $box 0 3]]
          }
        }
      }
    }
    if {$nearest ne {}} {
      dict lappend drop [$net getName] $k
      lappend lines [format "%s %s patch (%d %d %d %d) is %.0f dbu from %s (%d %d %d %d), spacing %d" \
        [$net getName] $name $x1 $y1 $x2 $y2 [lindex $nearest 0] [lindex $nearest 1] \
        {*}[lrange $nearest 2 5] $spacing]
    }
  }
  set add [dict create]
  foreach entry $::supply_patch_replacements {
    lassign $entry level name removed patch
    if {$level ne $::level} {
      continue
    }
    set found 0
    foreach line $lines {
      if {[lindex $line 0] eq $name && [lrange $line 1 2] eq [list [lindex $removed 0] patch]} {
        set box [string map {( "" ) ""} [lrange $line 3 6]]
        if {$box eq [lrange $removed 1 4]} {
          set found 1
        }
      }
    }
    if {!$found} {
      utl::error FLW 243 "$name: the patch $removed that a replacement names was not removed"
    }
    dict lappend add $name $patch
    lappend lines "$name [lindex $patch 0] patch added at ([lindex $patch 1] [lindex $patch 2]) offsets ([lrange $patch 3 6])"
  }
  dict for {name ks} $drop {
    set extra [expr {[dict exists $add $name] ? [dict get $add $name] : {}}]
    supply_patch_rewrite [[$block findNet $name] getWire] $ks $extra
  }
  dict for {name added} $add {
    if {![dict exists $drop $name]} {
      utl::error FLW 244 "$name: a replacement patch for a net with no removed patch"
    }
  }
  set file [open $report w]
  puts $file "# Signal patches removed for supply shapes ([llength $patches] patches read, [dict size $drop] nets), and replacements"
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "supply patches: [llength $patches] read, [expr {[llength $lines] - [dict size $add]}] removed on [dict size $drop] nets, [dict size $add] nets with replacements"
  foreach line $lines {
    puts "  $line"
  }
  return [llength $lines]
}
