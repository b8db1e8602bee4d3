source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Layer adjustments, routing layers and padding as the flow's global routing had them.
source $::env(PRE_GLOBAL_ROUTE_TCL)

# EXTRACTION
# extract_parasitics rewrites the wires of the database that it reads, and the router then stops on non-orthogonal
# segments (DRT-1010). Each extraction therefore runs in an openroad process of its own on a written database, and
# this session only reads the SPEF. Each corner is extracted as sign-off extracts it, by the hand-off's script
# (scripts/handoff/spef.tcl: the kit's cut resistances, the kit's max rules at ss and min rules at ff). The first
# round on route-6 extracted both corners with the platform's single model and read setup -0.366 ns on 147
# endpoints after repair, where sign-off read -0.636 ns on 592.
set eco_round $::env(ECO_ROUND)
set spef_script [file normalize [file join [file dirname [info script]] ../../scripts/handoff/spef.tcl]]
proc read_extracted {odb stage} {
  global eco_round spef_script
  foreach corner $::env(CORNERS) rules {max min} {
    set spef $::env(OBJECTS_DIR)/5_2_route_eco${eco_round}_${stage}_$corner.spef
    file delete $spef
    set start [clock seconds]
    set ::env(DATABASE) $odb
    set ::env(RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set ::env(OUTPUT) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $spef_script >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "route_eco: no SPEF written for $corner" }
    puts "route_eco: $stage extraction at $corner ($rules rules) took [expr {[clock seconds] - $start}] seconds"
    log_cmd read_spef -corner $corner $spef
  }
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set report [open $::env(REPORTS_DIR)/5_2_route_eco${::eco_round}_${stage}_$corner.rpt w]
    set counts {}
    foreach check {-max_delay -min_delay -max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -scenes $corner -format end
      set text [sta::redirect_string_end]
      puts $report $text
      lappend counts [regexp -all {VIOLATED} $text]
    }
    close $report
    lassign $counts setup_count hold_count slew_count cap_count
    puts [format "route_eco round %d %s %s: setup %.3f ns, TNS %.2f ns, %d endpoints; hold %.3f ns, TNS %.3f ns,\
      %d endpoints; %d slew, %d capacitance" $::eco_round $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] $setup_count \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] $hold_count \
      $slew_count $cap_count]
  }
}

read_extracted $::env(RESULTS_DIR)/5_2_route.odb before
report_corners before

# ECO ROUND
# Master, location, orientation and signal nets of a cell, compared before and after the round.
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# Nets that the repairs touch get placement estimates, and every other net keeps its extracted RC.
est::set_parasitics_src placement
log_cmd global_route -start_incremental

source [file join [file dirname [info script]] eco_clock_slew.tcl]
# The last round makes no clock change (flow.mk, ECO_PORT_SKEW).
if {$::env(ECO_PORT_SKEW)} {
  source [file join [file dirname [info script]] eco_port_skew.tcl]
} else {
  puts "route_eco: round $eco_round moves no clock leaf for port-register skew"
}

# Every net that repair does not touch keeps its extracted wires here, so repair takes no margin: with the margins of
# the placement stages (30% slew, 20% capacitance) the first round on route-6 resized 380 cells and rerouted 2,805
# nets, and one of them was guided across the packing macro's obstructions (66 markers left).
log_cmd repair_design -verbose
source [file join [file dirname [info script]] eco_slow_drivers.tcl]
# Buffer removal stopped in the router on this database (GRT-0703, no segment at the pin), so it is skipped.
# Rebuffering can meet a net whose global route no longer reaches all its pins after an earlier round (RSZ-0074, in
# round 3 of the first route-9 run), and the resizer then stops. The repair is then repeated without rebuffering.
# The last round aims above zero by ECO_SETUP_MARGIN, since no round follows to repair what its routing loses
# (route-10: each round's repair read +0.004 ns at ss and its routed result was 0.13 to 0.44 ns below that).
set setup_margin $::env(ECO_SETUP_MARGIN)
if {[catch {log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose} message]} {
  if {![string match *RSZ-0074* $message]} { error $message }
  puts "route_eco: repair_timing stopped ($message); repeated without rebuffering"
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering -verbose
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] approved_swap.tcl]
report_corners repaired

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# route-4's routed database already has two tie cells whose one-site padding is short (u_acr/_13443__9 and
# u_reassembler/u_counters/_1840__43, seen with check_placement on 5_2_route.odb before any change; its DRC run
# passed). If the padding check fails, placement is checked again without padding, and that check must pass.
if {[catch {check_placement -verbose}]} {
  puts "route_eco: padding check failed (listed above); placement checked again without padding"
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join [file dirname [info script]] padding.tcl]
}
global_connect

# CHANGED NETS
# A net keeps its wires only if none of its cells changed, moved or was removed.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $state} continue
    foreach {pin net} [lindex $old 3] { dict set changed $net 1 }
  }
  foreach {pin net} [lindex $state 3] { dict set changed $net 1 }
}
dict for {name state} $before {
  foreach {pin net} [lindex $state 3] { dict set changed $net 1 }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "route_eco: [dict size $changed] nets changed, wires removed from $destroyed"

# The routed design kept global-route overflow, so the incremental call must allow it too (GRT-0116). It gets five
# overflow iterations, as the flow's own incremental calls do.
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco${eco_round}.rpt

# DETAILED ROUTING
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco${eco_round}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco${eco_round}.log \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(ECO_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$arguments

# ANTENNAS
# The incremental global route ended with congestion on route-4's ECO (GRT-0115), and repair_antennas then stops
# unless it is allowed (GRT-0232).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  log_cmd detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco${eco_round}.log
puts "route_eco: [drt::detailed_route_num_drvs] routing violations"

if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco${eco_round}-failed.odb
  error "design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

read_extracted $::env(RESULTS_DIR)/5_2_route.odb after
report_corners after
