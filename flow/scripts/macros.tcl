set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# MACROS BY ROLE
# Row 1 holds the packing pair, context and ACR state from west to east.
# Rows 2 and 3 hold the jitter low and high halves, pair 0 at the west.
set jitter_master sky130_sram_2kbyte_1rw1r_32x512_8
set state_master sky130_sram_1kbyte_1rw1r_32x256_8
array set role {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regsub {[./]u_macro$} $name {} wrapper
  if {[regexp {pack\D*?(lo|hi)} $wrapper -> half]} {
    set key 1,[expr {$half eq "lo" ? 0 : 1}]
    set expected $jitter_master
  } elseif {[regexp {context} $wrapper]} {
    set key 1,2
    set expected $state_master
  } elseif {[regexp {acr} $wrapper]} {
    set key 1,3
    set expected $state_master
  } elseif {[regexp {jitter\D*?(\d+)\D*?(lo|hi)} $wrapper -> pair half]} {
    set key [expr {$half eq "lo" ? 2 : 3}],$pair
    set expected $jitter_master
  } else {
    error "macro $name has no place in the floorplan"
  }
  if {$master ne $expected} {
    error "macro $name is $master, expected $expected"
  }
  if {[info exists role($key)]} {
    error "macros [$role($key) getName] and $name both claim place $key"
  }
  set role($key) $inst
}
foreach key {1,0 1,1 1,2 1,3 2,0 2,1 2,2 3,0 3,1 3,2} {
  if {![info exists role($key)]} {
    error "no macro for row and column $key"
  }
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# BANDS
# The height left by the three rows is shared out as 300 : 372 : 88 : 60
# between the south band, channel 1, channel 2 and the north band. Channel 1
# carries most of the horizontal wiring along the die, and channel 2 only the
# jitter read capture.
set row_height [lindex [size_of $role(2,0)] 1]
set spare [expr {$core_height - 3 * $row_height}]
set share [expr {$spare / 820.0}]
set row_bottom(1) [expr {$core_bottom + 300 * $share}]
set row_bottom(2) [expr {$row_bottom(1) + $row_height + 372 * $share}]
set row_bottom(3) [expr {$row_bottom(2) + $row_height + 88 * $share}]
set orientation(1) MX
set orientation(2) R0
set orientation(3) MX

# COLUMNS
# Row 1 spreads its four macros with equal gaps. The jitter columns are packed
# to the east with 100 um gaps, so the west of rows 2 and 3 holds APB and configuration.
set widths 0.0
foreach column {0 1 2 3} {
  set widths [expr {$widths + [lindex [size_of $role(1,$column)] 0]}]
}
set gap [expr {($core_width - $widths) / 5.0}]
set x [expr {$core_left + $gap}]
foreach column {0 1 2 3} {
  set column_left(1,$column) $x
  set x [expr {$x + [lindex [size_of $role(1,$column)] 0] + $gap}]
}
set jitter_gap 100.0
set jitter_width [lindex [size_of $role(2,0)] 0]
foreach column {0 1 2} {
  set x [expr {$core_right - (3 - $column) * ($jitter_width + $jitter_gap)}]
  set column_left(2,$column) $x
  set column_left(3,$column) $x
}

# PLACEMENT
# A top edge 0.8 um above a multiple of 6.9 um routes on sky130hd, so each
# macro moves down to the nearest such edge. x goes on the 0.46 um site grid.
set macro_grid 6.9
set macro_lift 0.8
foreach key [lsort [array names role]] {
  lassign [split $key ,] row column
  set inst $role($key)
  lassign [size_of $inst] width height
  set top [expr {$row_bottom($row) + $height}]
  set top [expr {$macro_grid * floor(($top - $macro_lift) / $macro_grid) + $macro_lift}]
  set y [expr {$top - $height}]
  set x [expr {$core_left + 0.46 * round(($column_left($key) - $core_left) / 0.46)}]
  # Rows under 14 um get no tap, so such a sliver is closed by moving the macro to the core edge.
  if {$x - $core_left < 14.0} { set x $core_left }
  if {$core_right - ($x + $width) < 14.0} { set x [expr {$core_right - $width}] }
  if {$y - $core_bottom < 14.0} { set y $core_bottom }
  if {$core_top - ($y + $height) < 14.0} { set y [expr {$core_top - $height}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation($row) -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s row %d  %s  at %.2f %.2f" [$inst getName] $row $orientation($row) $x $y]
}

# CHANNEL MOUTHS
# The rows stop 5 um from every macro (flow/scripts/tapcell.tcl). The gaps
# between macros of a row get soft blockages, so only repair buffers land there.
set halo 5.0
foreach row {1 2 3} {
  set edges {}
  foreach key [array names role $row,*] {
    set box [$role($key) getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges [expr {$i - 1}]] - west_end west_bottom west_top
    lassign [lindex $edges $i] east_start - east_bottom east_top
    set blockage [odb::dbBlockage_create $block [expr {round(($west_end + $halo) * $dbu)}] \
      [expr {round(max($west_bottom, $east_bottom) * $dbu)}] [expr {round(($east_start - $halo) * $dbu)}] \
      [expr {round(min($west_top, $east_top) * $dbu)}]]
    $blockage setSoft
  }
}
