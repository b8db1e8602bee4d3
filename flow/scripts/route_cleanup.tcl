source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# MORE DETAILED PASSES
# A routed database whose pass limit left violations gets further passes here. The router starts from the
# existing wires, so only the regions with markers are routed again.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_cleanup.log \
  -or_seed 1 -droute_end_iter $::env(CLEANUP_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments

# ANTENNAS
# Each round adds diodes by the nets that break the ratio and routes them again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_cleanup.log

if {![design_is_routed]} {
  error "design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
