# Top clock tree preparation

source $::env(FLOW_COMMON)/pre_cts.tcl

# Take the SRAM clock pins off their nets before the tree is built. The tree
# builder would otherwise put them on the macro tree with the tiles, whose
# clock pins are about 240 ps early to allow for the tiles' own insertion
# delay. post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
