# mxu_top clock tree setup

set block [ord::get_db_block]

# Take the SRAM and tile clock pins off the clock net. The tree builder puts
# macros on a tree of their own and pads the registers to match it, which
# clocked the SRAMs apart from the registers that talk to them. cts_post.tcl
# hangs the SRAMs on the register tree and each tile where the tree arrives
# early by the tile's own insertion delay.
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [$inst getName]
  } elseif {$master eq "mxu_tile"} {
    set iterm [$inst findITerm core_clk]
    lappend ::tile_clock_pins [$inst getName]
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    utl::error FLW 210 "[$inst getName] is not clocked by core_clk."
  }
  $iterm disconnect
}
utl::info FLW 211 "Took [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins off core_clk for the tree."
