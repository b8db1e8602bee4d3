# FEED POINTS FOR IR DROP
# The grid is fed at both ends of every met5 strap, on the west and east die edges.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lines [list "# made by flow/scripts/power_sources.tcl from the power grid of [$block getName]" {[power]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set inset [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]
      lappend points [format {["met5", %.3f, %.3f]} [expr {[$box xMin] / $dbu + $inset}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {[$box xMax] / $dbu - $inset}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "$name has no met5 strap across the die"
  }
  lappend lines "sources.$name = \[[join $points {, }]\]"
  puts "power sources: $name fed at [llength $points] points"
}
set channel [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $channel [join $lines \n]
close $channel
