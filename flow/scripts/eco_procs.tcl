# STATE BEFORE
# Master, location, orientation and signal nets of a cell, compared before and after the change.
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

# Endpoints of the changed registers, timed on placement estimates before and after, for the run record.
proc report_endpoints {stage pins} {
  estimate_parasitics -placement
  set report [open $::env(REPORTS_DIR)/eco_${stage}_paths.rpt w]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_checks -path_delay max -corner $corner -to $pins -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -to $pins -group_path_count 5
    puts $report [sta::redirect_string_end]
    set setup [sta::worst_slack -corner $corner -max]
    puts [format "eco_netlist %s %s: worst setup %.4f ns, hold %.4f ns over the design (placement estimates)" \
      $stage $corner $setup [sta::worst_slack -corner $corner -min]]
  }
  close $report
}

# REPAIR OF THE NEW LOGIC
# The copied gates are synthesized at their smallest size, and their nets run as far as the registers that they join.
# Slew and capacitance repair may size and buffer only the new cells and the nets that touch them. Every other cell
# and net is held don't-touch, except the loads of those nets, because a buffer that splits a net's loads reconnects
# them. A load that repair resized gets its own master back, since it would then overlap its locked neighbours. Setup
# is repaired by sizing the new cells alone: with buffering, repair_timing stopped on route-8's database when it
# reconnected a pin to a held net (ODB-0373).
proc is_new {inst} {
  return [expr {![dict exists $::before [$inst getName]]}]
}

proc hold_all_but {free_insts free_nets} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend insts [$inst getName]
    }
  }
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets [$net getName]
    }
  }
  return [list $insts $nets]
}

proc release {held} {
  foreach name [lindex $held 0] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
  }
  foreach name [lindex $held 1] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
}

proc new_cell_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    if {[is_new $inst] && ![[$inst getMaster] isFiller]} { dict set names [$inst getName] 1 }
  }
  return $names
}

proc restore_masters {} {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    set master [lindex [dict get $::before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [$::db findMaster $master]
      incr restored
    }
  }
  return $restored
}

proc size_new_cells {} {
  set held [hold_all_but [new_cell_names] [dict create]]
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  source [file join $::eco_scripts approved_swap.tcl]
  release $held
}

proc repair_new_logic {} {
  set free_insts [new_cell_names]
  set free_nets [dict create]
  foreach name [dict keys $free_insts] {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set free_nets [$net getName] 1 }
    }
  }
  foreach name [dict keys $free_nets] {
    foreach iterm [[$::block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} { dict set free_insts [[$iterm getInst] getName] 1 }
    }
  }
  set held [hold_all_but $free_insts $free_nets]
  unset_case_analysis [get_ports scan_en]
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
  release $held
  puts "eco_netlist: [restore_masters] existing cells given their own masters back after repair"
  size_new_cells
  if {[restore_masters] > 0} { error "eco_netlist: repair resized an existing cell" }
}

# LEGALIZATION
# Every existing cell is locked, so only the new cells move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose}]} {
    puts "eco_netlist: padding check failed (listed above); placement checked again without padding"
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    source [file join $::eco_scripts padding.tcl]
  }
  global_connect
}

# ROUTING OF THE CHANGED NETS
# A net keeps its wires only if none of its cells changed, moved or was removed since the state given.
proc route_changed {stage start} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    if {[dict exists $start $name]} {
      set old [dict get $start $name]
      dict unset start $name
      if {$old eq $state} continue
      foreach {pin net} [lindex $old 3] { dict set changed $net 1 }
    }
    foreach {pin net} [lindex $state 3] { dict set changed $net 1 }
  }
  dict for {name state} $start {
    if {[string match "sky130_fd_sc_hd__fill_*" [lindex $state 0]]} continue
    foreach {pin net} [lindex $state 3] { dict set changed $net 1 }
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco_netlist $stage: [dict size $changed] nets changed, wires removed from $destroyed"

  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$stage.rpt
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_${stage}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_$stage.log -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(ECO_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
  log_cmd detailed_route {*}$arguments

  # Antennas, each repair routed again
  for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion
    log_cmd detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_${stage}_antennas.log
  puts "eco_netlist $stage: [drt::detailed_route_num_drvs] routing violations"
  if {![design_is_routed]} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco-failed.odb
    error "design has unrouted nets"
  }
}

# EXTRACTION
# As in the flow's post-route rounds: each corner is extracted as sign-off extracts it, in an openroad process of its
# own on a written database (scripts/handoff/spef.tcl), and this session only reads the SPEF.
proc read_extracted {odb} {
  set spef_script [file normalize [file join $::eco_scripts ../../scripts/handoff/spef.tcl]]
  foreach corner $::env(CORNERS) rules {max min} {
    set spef $::env(OBJECTS_DIR)/eco_$corner.spef
    file delete $spef
    set ::env(DATABASE) $odb
    set ::env(RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set ::env(OUTPUT) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $spef_script >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "eco_netlist: no SPEF written for $corner" }
    log_cmd read_spef -corner $corner $spef
  }
}

proc report_extracted {stage pins} {
  set report [open $::env(REPORTS_DIR)/eco_${stage}_paths.rpt w]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_checks -path_delay max -corner $corner -to $pins -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -to $pins -group_path_count 5
    report_check_types -max_slew -max_capacitance -violators -scenes $corner
    puts $report [sta::redirect_string_end]
    puts [format "eco_netlist %s %s: worst setup %.4f ns, hold %.4f ns over the design (extracted)" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  close $report
}

# FILLER CELLS BACK
# Each filler cell taken out is put back under its own name where no new cell has taken its sites.
proc put_fillers_back {fillers} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    if {![is_new $inst]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$::db findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  global_connect
  puts "eco_netlist: $restored filler cells put back, [llength $dropped] gave their sites to new cells: [lsort $dropped]"
}
