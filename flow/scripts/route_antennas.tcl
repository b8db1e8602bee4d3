source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# ANTENNAS AFTER THE DRIVERS STEP
# The drivers step routes its changed nets again, and a new route can break the antenna ratio. repair_antennas
# stopped on signal 11 in RepairAntennas::setDiodeLoc (dbInst::getBBox) on the drivers step's database of route-9,
# in the drivers step's session and in a session of its own, on one net (a buf_4 driving a scan flop's D pin across
# a jitter macro). So each pin that check_antennas reports over the ratio gets a diode of its own here, placed
# beside its cell and legalized with every other cell locked, and its net is routed again. Nothing is changed when no
# net breaks the ratio.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {$diode_master eq "NULL"} { error "route_antennas: no sky130_fd_sc_hd__diode_2 master" }

proc violating_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins [list $net $pin]] < 0} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return $pins
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_antennas_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_antennas.log \
  -or_seed 1 -droute_end_iter $::env(CLEANUP_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/drt_antennas_drivers_round$round.log
  if {![check_antennas -report_file $report]} {
    break
  }
  set pins [violating_pins $report]
  if {![llength $pins]} { error "route_antennas: check_antennas failed, but no violating pin was read from $report" }
  log_cmd global_route -start_incremental
  set nets [dict create]
  set new {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set sink [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$sink eq "NULL" || $net eq "NULL"} { error "route_antennas: $pin_name on $net_name is not in the database" }
    set diode [odb::dbInst_create $block $diode_master ANTENNA_DRIVERS_$added]
    [$diode findITerm DIODE] connect $net
    set box [$sink getBBox]
    $diode setOrient [$sink getOrient]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend new $diode
    dict set nets $net_name 1
    puts "route_antennas: round $round, ANTENNA_DRIVERS_$added beside $pin_name on $net_name"
    incr added
  }
  # Only the new diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose}]} {
    puts "route_antennas: padding check failed (listed above); placement checked again without padding"
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    source [file join [file dirname [info script]] padding.tcl]
  }
  global_connect
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_antennas.rpt
  log_cmd detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_drivers.log
puts "route_antennas: $added diodes added, [drt::detailed_route_num_drvs] routing violations"
if {!$added} {
  puts "route_antennas: no antenna violation, so the database stays as it is"
  exit
}
if {![design_is_routed]} {
  error "design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
