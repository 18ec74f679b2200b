# Power grid stage of one level

source flow/load.tcl
read_db $out/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top straps, partitions and banks
# V6 cuts need 45 nm of spacing, and pdngen's default arrays place them 34 nm
# apart, so every M6 to M7 connection gets an explicit cut pitch.
# The partitions are fenced off on M5 and M6 while the grid is built, because
# pdngen would otherwise fit top straps between theirs, over the reserved band.
# M7 crosses them and lands on their M6 supply pins.
set fences {}
if {$level eq "uwt_top"} {
  add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

  set tech [[ord::get_db] getTech]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uwt_port"} {
      set box [$inst getBBox]
      foreach layer {M5 M6} {
        lappend fences [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  define_pdn_grid -name partitions -macro -cells uwt_port -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

  define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid banks -layer M5 {*}[strap_options $strap_bank_m5]
  add_pdn_connect -grid banks -layers {M4 M5}
  add_pdn_connect -grid banks -layers {M5 M6}
}

pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# Every supply pin on its net and every net joined to its pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/3_power_grid_$net.rpt} message]} {
    utl::error FLW 130 "power grid $net: $message"
  }
}

# Every partition joined to both nets from M7
# check_power_grid does not look at the pins of hardened blocks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uwt_port"} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set landings 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] ||
            [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6"} {
          incr landings
        }
      }
    }
    if {$landings == 0} {
      utl::error FLW 131 "[$inst getName] has no M6 to M7 via on $net"
    }
    utl::info FLW 132 "[$inst getName] $net: $landings M6 to M7 vias"
  }
}

write_db $out/3_pdn.odb
