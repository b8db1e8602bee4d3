# CORE SIZE FROM THE SYNTHESIZED AREA
set utilization 0.45
set aspect 1.6
set tap_fraction [expr {0.46 / 28.0}]    ;# tapvpwrvgnd_1 every 28 um of each row (distance 14, checkerboard)
set site_width 0.46
set row_height 2.72
set margin_x 20.24
set margin_y 21.76                       ;# eight rows; the floorplan snaps the core to the row grid

set channel [open $::env(REPORTS_DIR)/synth_stat.txt]
set report [read $channel]
close $channel
if {![regexp {Chip area for top module '\\ces_top': ([0-9.]+)} $report -> chip_area]} {
  error "synth_stat.txt has no chip area for ces_top"
}
set hierarchy [string range $report [string first "=== design hierarchy ===" $report] end]

# MACRO AREA FROM THE LEF
set macro_area 0.0
set macro_count 0
foreach lef $::env(ADDITIONAL_LEFS) {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regexp {MACRO (\S+)} $text -> master
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
  if {![regexp "\n\\s*(\\d+)\\s+\\S+\\s+$master\n" $hierarchy -> count]} {
    error "synth_stat.txt has no count of $master"
  }
  set macro_area [expr {$macro_area + $count * $width * $height}]
  incr macro_count $count
}
if {$macro_count != 10} {
  error "synthesis kept $macro_count macros, not 10"
}
set cell_area [expr {$chip_area - $macro_area}]

# SCAN FLOPS
# The floorplan swaps every flop for its scan twin, so the core is sized for the twins' area.
set liberty ""
foreach lib $::env(LIB_FILES) {
  set channel [open $lib]
  append liberty [read $channel]
  close $channel
}
proc cell_area {liberty cell} {
  set start [string first "cell (\"$cell\")" $liberty]
  if {$start < 0 || ![regexp -start $start {area : ([0-9.]+)} $liberty -> area]} {
    error "no area for $cell in LIB_FILES"
  }
  return $area
}
set scan_growth 0.0
foreach {flop twin} {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
} {
  if {![regexp "\n\\s*(\\d+)\\s+\\S+\\s+$flop\n" $hierarchy -> count]} continue
  set scan_growth [expr {$scan_growth + $count * ([cell_area $liberty $twin] - [cell_area $liberty $flop])}]
}
set cell_area [expr {$cell_area + $scan_growth}]

# Taps fill a fixed share of the rows outside the macros, so the core is
# (cells + macros (1 - t)) / (utilization - t).
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_fraction)) / ($utilization - $tap_fraction)}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# OUTLINE FIXED AT RTL FREEZE
# RTL mended after the freeze keeps the frozen core, and the size derived here is only reported beside it.
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  puts [format "derived core %.2f x %.2f um, frozen core %s um" $core_width $core_height $::env(FROZEN_CORE_SIZE)]
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set result [format "export DIE_AREA = 0 0 %.2f %.2f\nexport CORE_AREA = %.2f %.2f %.2f %.2f\n" \
  $die_width $die_height $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "scan twins add %.0f um2" $scan_growth]
puts [format "cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um" $cell_area $macro_area \
  [expr {$tap_fraction * ($core_width * $core_height - $macro_area)}] $core_width $core_height]

set path $::env(RESULTS_DIR)/core_area.mk
set old ""
if {[file exists $path]} {
  set channel [open $path]
  set old [read $channel]
  close $channel
}
set result "# made by flow/scripts/core_size.tcl from synth_stat.txt\n$result"
if {$old ne $result} {
  set channel [open $path w]
  puts -nonewline $channel $result
  close $channel
}
