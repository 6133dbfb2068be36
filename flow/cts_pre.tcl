# Before the clock tree: clock wire estimate and the SRAM clock pins

# The platform's clock wire value is an average of the lower layers; the tree is routed on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers they exchange data with. Their clock pins leave the net here, and the step after
# the tree hangs each one on a leaf of the register tree of the same clock.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match $::env(SRAM_MASTERS) [$master getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 950 "The clock pin of [$inst getName] is unconnected."
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $pin disconnect
}
puts "Clock tree: [expr { [llength $::sram_clock_pins] / 2 }] SRAM clock pins off the tree while it is built"
