# mxu_top congestion picture outlines

source $::env(FLOW_DIR)/lib/macros.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set channel [open $::env(PICTURE_BOXES) w]

# Write the die and the macros
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set group [expr {[[$inst getMaster] getName] eq "mxu_tile" ? "tile" : "sram"}]
  puts $channel "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
