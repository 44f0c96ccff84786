# SRAM clock pins off the tree build

# The tree builder puts every macro on one macro tree and clocks it well
# ahead of the flops, which costs hold buffers on every SRAM input. The SRAM
# clock pins come off the clock net here, and cts_post.tcl hangs each on the
# nearest register leaf of the built tree.
# Each pin's clock port is kept, so that it goes back onto its own clock's
# tree.
set ::sram_clock_pins {}
set ::sram_clock_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 972 "SRAM clock [$inst getName]/clk is not on a clock port's net"
    }
    lappend ::sram_clock_pins $pin
    lappend ::sram_clock_ports [[lindex $bterms 0] getName]
    $pin disconnect
  }
}
utl::info FLW 970 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree build"
