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
# over the middle level for the 600 signals to and from the south level. M8 and M9 carry power only.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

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
define_pdn_grid -macro -cells egcf_tile -name tile -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files
# Their supply pins run across them on M4 and meet the spine's M5 straps.
define_pdn_grid -macro -cells fakeregfile_64x64 -name sram -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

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
