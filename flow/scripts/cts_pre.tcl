# SRAM clock pins off the tree build

# The tree builder puts every macro on one macro tree and clocks it well
# ahead of the flops, which costs hold buffers on every SRAM input. The SRAM
# clock pins come off the clock net here, and cts_post.tcl hangs each on the
# nearest register leaf of the built tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 970 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree build"
