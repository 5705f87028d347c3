# Top power grid

source [file join $::env(FLOW_DIR) top top_stage.tcl]
open_top_stage
set block [ord::get_db_block]

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell rails and the spine's straps
# The tiles block M5 and M6, so these straps stay in the spine, the channels and the margins.
# The M9 straps are the top's supply pins, fed from bumps on a 40 um pitch per rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# straps over the whole die
# M7 pairs every 10.8 um take 20 of the 169 tracks in each pitch, which leaves about 5,000 tracks
# over the middle level for the 600 signals to and from the south level. M8 and M9 carry power only,
# at the 2 um maximum width. The M9 straps keep their centres, since the bump feed points stand on
# them (bumps.tcl). The M8 pitch divides the 40 um bump pitch, and each rail's M8 strap runs through
# its own bumps' rows (VSS on multiples of 40 um, VDD 20 um off), so a bump's current enters M8
# right under its pad.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
set bump_pitch 40.0
set m8_pitch [expr {$bump_pitch / 5}]
set core_y [microns [[$block getCoreArea] yMin]]
set m8_offset [expr {$m8_pitch - fmod($core_y, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch $m8_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0

# vias
# pdngen packs V6 cuts 34 nm apart where the rules want 45, and V8 arrays need a wider pitch too.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# A tile's M6 straps are its supply pins; the M7 straps above join them.
# The halo stays under the rows' 2 um, so that the core's M5 straps reach the last rail beside a
# tile. At 2 um that rail had no via, and its cells were fed along M1 and M2 (22 mV on VSS).
define_pdn_grid -macro -cells egcf_tile -name tile -voltage_domains CORE -halo {1.8 1.8 1.8 1.8}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files
# Each one draws 11 mA per rail in the drop analysis, through 18 M4 strips of each rail that run
# across it. Its own grid follows the placement and mirror of every copy: seven M5 pairs cross all
# strips, ten M6 pairs join them, and three M7 pairs take the current up to M8. The straps stay
# inside the macro and keep 0.4 um clear of its pin edge. The halo is small, so that the core's
# straps beside a macro survive and the rows next to its pins stay close to a strap.
proc centred_offset {extent count pitch width spacing} {
  set span [expr {($count - 1) * $pitch + 2 * $width + $spacing}]
  return [expr {($extent - $span) / 2.0 + $width / 2.0}]
}
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
define_pdn_grid -macro -cells fakeregfile_64x64 -name sram -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 \
  -offset [centred_offset $sram_width 7 1.2 0.12 0.072]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
  -offset [centred_offset $sram_height 10 2.7 0.288 0.096]
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5 -pitch 2.8 \
  -offset [centred_offset $sram_width 3 2.8 0.544 0.5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# remove the M7 to M8 vias that stand on a sliver
# A register file's M7 strap can end 28 nm inside an M8 strap, and pdngen then puts a via7_8 on
# that overlap, partly outside M8 (V7.AUX.1 in run 021). The strap's other vias carry its current.
proc enclosed {box wires} {
  foreach wire $wires {
    if {[$box xMin] >= [$wire xMin] && [$box xMax] <= [$wire xMax]
        && [$box yMin] >= [$wire yMin] && [$box yMax] <= [$wire yMax]} {
      return 1
    }
  }
  return 0
}
foreach net_name {VDD VSS} {
  set straps [dict create M7 {} M8 {}]
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [[$wire getBlockVia] getName] : [[$wire getTechVia] getName]}]
        if {[string match via7_8* $via]} {
          lappend vias $wire
        }
      } elseif {[dict exists $straps [[$wire getTechLayer] getName]]} {
        dict lappend straps [[$wire getTechLayer] getName] $wire
      }
    }
  }
  set removed 0
  foreach via $vias {
    if {![enclosed $via [dict get $straps M7]] || ![enclosed $via [dict get $straps M8]]} {
      odb::dbSBox_destroy $via
      incr removed
    }
  }
  puts "pdn: $removed $net_name vias from M7 to M8 removed from slivers"
}

# check every supply pin and both nets
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# check that every macro supply pin is on the grid
# A pin counts as reached when a via of its net stands on one of the pin's shapes, on its layer.
set open_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set signal [$iterm getSigType]
    if {$signal ne "POWER" && $signal ne "GROUND"} {
      continue
    }
    set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "macro supply: $pin is on no net"
      incr open_pins
      continue
    }
    set landed 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {$landed || ![$wire isVia]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer shape
          if {[$via getBottomLayer] eq $layer
              && [$wire xMin] < [$shape xMax] && [$wire xMax] > [$shape xMin]
              && [$wire yMin] < [$shape yMax] && [$wire yMax] > [$shape yMin]} {
            set landed 1
            break
          }
        }
      }
    }
    if {!$landed} {
      puts "macro supply: $pin has no via"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 30 "$open_pins macro supply pins are not reached"
}
puts "macro supply: every macro supply pin is reached"

report_stage pdn
save_stage
