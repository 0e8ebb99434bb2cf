# ------------------------------------------------------------------------
# pre_cts.tcl  SRAM clock pins off the tree builder's sinks
# ------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead
# of the registers, which spends the SRAMs' hold on skew. Their clock pins
# are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FP_SRAM_MASTER)} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
      lappend ::sram_clock_pins $pin
    }
  }
}
puts "pre cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
