source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# NETS WITH MARKERS
# The ECO rounds' incremental global route allows congestion, so a net that they route again can be guided through a
# macro's obstructions, where no detailed pass clears it (route-9, round 2: 273 markers on three nets that cross a
# jitter macro, unchanged from the 3rd pass to the 10th). Each signal net named in the markers of the given report
# loses its wires and its antenna diodes, and is routed again from a new global route of its own. The routed design
# keeps some global overflow elsewhere, so the call allows congestion (GRT-0116), with more iterations than the
# rounds give it to move the new routes off overflowed regions.
set marked [dict create]
set report [open $::env(CLEANUP_MARKERS)]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} { dict set marked $name 1 }
  }
}
close $report
if {![dict size $marked]} {
  puts "route_cleanup: no net in the markers of $::env(CLEANUP_MARKERS), so the database stays as it is"
  exit
}

log_cmd global_route -start_incremental
set diodes 0
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_cleanup: marked net $name is not in the database" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_cleanup: [dict size $marked] nets with markers ([dict keys $marked]) routed again, $diodes diodes removed"
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_cleanup.rpt

# MORE DETAILED PASSES
# The router starts from the existing wires, so only the regions with markers and the nets above are routed again.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_cleanup.log \
  -or_seed 1 -droute_end_iter $::env(CLEANUP_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments

# ANTENNAS
# They are left to flow/scripts/route_antennas.tcl after the drivers step: repair_antennas stopped on signal 11 here
# on route-10 (RepairAntennas::setDiodeLoc, one net over the ratio), as it had in the drivers step on route-9.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_cleanup.log
puts "route_cleanup: [drt::detailed_route_num_drvs] routing violations"

if {![design_is_routed]} {
  error "design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
