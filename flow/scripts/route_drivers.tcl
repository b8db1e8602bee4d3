source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# EXTRACTION
# Nothing times the wires that the last ECO round and the cleanup routed: route-9's cleanup took a hold delay cell's
# net around a jitter macro (190.6 fF, 2.85 ns of slew at ss). Each corner is extracted as sign-off extracts it, in a
# process of its own (route_eco.tcl).
set spef_script [file normalize [file join [file dirname [info script]] ../../scripts/handoff/spef.tcl]]
foreach corner $::env(CORNERS) rules {max min} {
  set spef $::env(OBJECTS_DIR)/5_2_route_drivers_$corner.spef
  file delete $spef
  set ::env(DATABASE) $::env(RESULTS_DIR)/5_2_route.odb
  set ::env(RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set ::env(OUTPUT) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $spef_script >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "route_drivers: no SPEF written for $corner" }
  log_cmd read_spef -corner $corner $spef
}

# SLOW DRIVERS
# Only the drivers step of the ECO rounds runs here: upsizing, and a buffer where no larger size serves (a delay cell
# of hold repair driving a net around a macro, for instance). Its new cells are named as a round's after the last.
set ::eco_round [expr {[llength $::env(ECO_ROUNDS)] + 1}]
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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

est::set_parasitics_src placement
log_cmd global_route -start_incremental
source [file join [file dirname [info script]] eco_slow_drivers.tcl]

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
if {[catch {check_placement -verbose}]} {
  puts "route_drivers: padding check failed (listed above); placement checked again without padding"
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join [file dirname [info script]] padding.tcl]
}
global_connect

# CHANGED NETS
# A net keeps its wires only if none of its cells changed, moved or was removed (a diode, for instance).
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
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
puts "route_drivers: [dict size $changed] nets changed"
if {![dict size $changed]} {
  puts "route_drivers: no driver over a limit, so the database stays as it is"
  exit
}
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_drivers.rpt

# DETAILED ROUTING
# Antennas are repaired in a process of its own (route_antennas.tcl): in this session repair_antennas stopped on
# signal 11 in dbInst::getBBox, on route-9's routed database, with and without the diodes of the changed net.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drivers_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_drivers.log \
  -or_seed 1 -droute_end_iter $::env(CLEANUP_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$arguments
puts "route_drivers: [drt::detailed_route_num_drvs] routing violations"

if {![design_is_routed]} {
  error "design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
