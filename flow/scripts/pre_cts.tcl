source [file join [file dirname [info script]] padding.tcl]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAM clock pins on a macro tree of their own, which clocks them apart from the
# capture flops. They are taken off clk_core here and joined to the register tree after it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach pin $sram_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
set file [open $::env(RESULTS_DIR)/sram_clock_pins.txt w]
puts $file [join $sram_clock_pins \n]
close $file
puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_core"
