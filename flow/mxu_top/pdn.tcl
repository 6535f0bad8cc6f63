# mxu_top power grid

# Connect the cell, SRAM and tile supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every strap layer repeats at its pitch for each net, VSS half a pitch
# after VDD. The vertical straps sit at a fixed offset from the tile origins,
# and the tile pitch is a multiple of the M7 pitch, so the M7 straps land on
# the same points of every tile's M6 straps.
set pitch $::env(PDN_MESH_PITCH_UM)
set half [expr {$pitch / 2.0}]
set m7_pitch $::env(PDN_M7_PITCH_UM)
set landing $::env(PDN_TILE_LANDING_UM)

# Move the landing east along the M7 tracks while a strap would end partly
# over the end of a tile's M6 straps, which leaves a via narrower than its
# cut. The straps of both nets repeat every half M7 pitch.
set tile_master [[ord::get_db] findMaster mxu_tile]
set strap_ends {}
foreach net_name {VDD VSS} {
  foreach mpin [[$tile_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend strap_ends [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
      }
    }
  }
}
set strap_ends [lsort -unique -real $strap_ends]
set clearance [expr {0.544 / 2.0 + 0.064}]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
while {1} {
  set partial 0
  for {set centre $landing} {$centre < $tile_width} {set centre [expr {$centre + $m7_pitch / 2.0}]} {
    foreach end $strap_ends {
      if {abs($centre - $end) < $clearance} {
        set partial 1
      }
    }
  }
  if {!$partial} {
    break
  }
  set landing [expr {$landing + 0.064}]
}
utl::info FLW 159 [format "M7 straps land %.3f um east of every tile origin." $landing]

set vertical_offset [expr {fmod($::tile_array_x + $landing - $core_x0, $pitch)}]
set m7_offset [expr {fmod($vertical_offset, $m7_pitch)}]
set horizontal_offset $::env(PDN_HORIZONTAL_OFFSET_UM)

# Run the rails on M1 and M2, the cell straps on M5 and M6 and the mesh on
# M7, M8 and M9, with the top's supply pins on M9. Stripe offsets count
# from the core's lower left corner to the strap's centre line. M8 and M9
# repeat at the M7 pitch, 1.4 um wide, because the deck wants 1 um between
# wide straps and M9 may be at most 2 um wide.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$half / 2.0 - 0.12}] -pitch $half \
  -offset [expr {fmod($vertical_offset, $half / 2.0)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing [expr {$half - 0.288}] -pitch $pitch \
  -offset $horizontal_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing [expr {$m7_pitch / 2.0 - 1.4}] -pitch $m7_pitch \
  -offset $horizontal_offset
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing [expr {$m7_pitch / 2.0 - 1.4}] -pitch $m7_pitch \
  -offset $m7_offset

# Space the V6 and V8 arrays wider than pdngen's default, which breaks the
# deck's cut spacing on V6 and the GDS wire check on V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH_UM)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(PDN_V8_CUT_PITCH_UM)

# Strap each SRAM over its whole area with its own M5 and M6, joined down
# to its M4 supply pins and up to the M7 straps. The solver feeds a macro at
# the middle of each pin, and the retry log has only eight pins of each net
# for its 3 mW, so an M5 strap must stand near the middle of every pin and
# M6 must cross every few pins.
set sram_m5_pitch 1.2
set sram_m6_pitch 2.4
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} \
  -orient {R0 MY} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing [expr {$sram_m5_pitch / 2.0 - 0.216}] \
  -pitch $sram_m5_pitch -offset 0.3 -snap_to_grid
add_pdn_stripe -grid sram -layer M6 -width 0.544 -spacing [expr {$sram_m6_pitch / 2.0 - 0.544}] \
  -pitch $sram_m6_pitch -offset 0.6 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH_UM)

# Join every tile's M6 supply pins to the M7 straps that cross it
define_pdn_grid -name tile -macro -cells mxu_tile -orient R0 -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH_UM)

pdngen
