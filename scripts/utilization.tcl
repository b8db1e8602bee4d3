# openroad -no_init -exit scripts/utilization.tcl, with DATABASE naming a floorplan database (taps placed), or a DEF
# of sky130hd cells
# Starting utilization counts cells, macros and taps over the core area; the specification sets it at 45%.
set target 45.0
set tolerance 0.5

if {[string match *.def $::env(DATABASE)]} {
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $cells/lef/sky130_fd_sc_hd.lef
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__(fill|decap)_} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% (%.0f um2 of %.0f um2 core), target %.1f%% +/- %.1f" \
  $utilization $used $core_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL: utilization off target"
  exit 1
}
puts "PASS: utilization"
