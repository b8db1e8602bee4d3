# Sourced as FOOTPRINT_TCL in the floorplan. The pins are FIXED here, so the stock pin placer later finds none to place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Nearest routing track; the sky130hd tracks count from the die origin.
proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# EDGES AND ORDER FROM THE PIN-ORDER FILE
set edge(south) {}
set edge(west) {}
set channel [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {south west}} {
    error "pin order line '$line' is not 'south NAME' or 'west NAME'"
  }
  lappend edge([lindex $line 0]) [lindex $line 1]
}
close $channel

# EVERY PORT ON EXACTLY ONE EDGE
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set listed [concat $edge(south) $edge(west)]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "a port is listed twice for the edges"
}
set missing {}
foreach port $ports {
  if {$port ni $listed} { lappend missing $port }
}
set unknown {}
foreach port $listed {
  if {$port ni $ports} { lappend unknown $port }
}
if {[llength $missing] || [llength $unknown]} {
  error "pin edges: not placed {$missing}, not ports {$unknown}"
}

# PLACEMENT
# Pins are spread evenly along the core's span of each edge.
set pitch [expr {($core_right - $core_left) / [llength $edge(south)]}]
set index 0
foreach pin $edge(south) {
  set x [on_track [expr {$core_left + ($index + 0.5) * $pitch}] 0.23 0.46]
  place_pin -pin_name $pin -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
  incr index
}

set pitch [expr {($core_top - $core_bottom) / [llength $edge(west)]}]
set index 0
foreach pin $edge(west) {
  set y [on_track [expr {$core_bottom + ($index + 0.5) * $pitch}] 0.34 0.68]
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size {1.0 0.30} -force_to_die_boundary
  incr index
}
