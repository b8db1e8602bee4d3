source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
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

# NETLIST EDITS
# The plan (scripts/eco_diff.py) names each existing net by its driver's instance and pin, with the drivers behind
# buffers as alternatives.
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_net {reference} {
  lassign $reference kind value
  if {$kind eq "new"} {
    set net [$::block findNet $value]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $value]
    }
    return $net
  }
  foreach candidate $value {
    lassign $candidate type name pin
    if {$type eq "port"} {
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
      continue
    }
    set inst [find_instance $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco_netlist: no net in the layout for $value"
}

set added {}
proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco_netlist: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { error "eco_netlist: cannot create $name" }
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend ::added $inst
}

set released {}
set moved_sinks {}
proc eco_sink {name pin reference} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} { error "eco_netlist: register $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [eco_net $reference]
  if {$old ne "NULL"} {
    lappend ::released [$old getName]
    $iterm disconnect
  }
  $iterm connect $new
  lappend ::moved_sinks "[$inst getName]/$pin"
}

# Nets that the change touches are routed again, and the rest keep their wires.
est::set_parasitics_src placement
log_cmd global_route -start_incremental

set sink_pins {}
foreach line [split [exec grep {^eco_sink} $::env(ECO_PLAN)] \n] {
  set inst [find_instance [lindex $line 1]]
  if {$inst ne "NULL"} {
    lappend sink_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [lindex $line 2]"]
  }
}
if {$::env(ECO_REPORT)} { report_endpoints before $sink_pins }

source $::env(ECO_PLAN)
puts "eco_netlist: [llength $added] cells added, [llength $moved_sinks] register pins moved"

# DEAD GATES
# Gates whose outputs no longer reach a load are removed, from the old drivers of the moved pins back through
# their fan-in. Registers, macros, clock and scan cells are never removed here.
proc is_kept {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return [regexp {dfxtp|dfxbp|dfrtp|edfxtp|dlclkp|sdlclkp|dlxtp|sky130_sram} $master]
}

# The work list holds names, because an instance may be listed twice and is gone after its first visit.
set work {}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend work [[$iterm getInst] getName] }
  }
}
set removed {}
while {[llength $work] > 0} {
  set inst [$block findInst [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL" || [is_kept $inst]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { set loaded 1 }
    foreach other [$net getITerms] {
      if {$other ne $iterm} { set loaded 1 }
    }
  }
  if {$loaded} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } else {
      lappend inputs [$net getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach name $outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach name $inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend work [[$iterm getInst] getName] }
    }
  }
}
puts "eco_netlist: [llength $removed] dead gates removed: [lsort $removed]"

# PLACEMENT
# Each new cell starts at the mean of one point per net: the mean of the other cells on a new net, and the existing
# pin nearest to the cell on an existing net, since such a net is routed again as one tree and a new load joins it
# where it already runs. The means are repeated so that chains of new cells settle between their ends. Filler cells
# give way within a window around each start point, and every other cell is locked during legalization, so no
# existing cell moves.
set added_set [dict create]
foreach inst $added { dict set added_set [$inst getName] 1 }

proc net_point {inst net} {
  lassign [$inst getLocation] here_x here_y
  set old_pins {}
  set new_pins {}
  foreach other [$net getITerms] {
    set owner [$other getInst]
    if {$owner eq $inst} continue
    set status [$owner getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} continue
    if {[dict exists $::added_set [$owner getName]]} {
      lappend new_pins [$owner getLocation]
    } else {
      lappend old_pins [$owner getLocation]
    }
  }
  if {[llength $old_pins] > 0} {
    set best {}
    set best_distance -1
    foreach point $old_pins {
      lassign $point x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    return $best
  }
  if {[llength $new_pins] == 0} { return {} }
  set sum_x 0
  set sum_y 0
  foreach point $new_pins {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $new_pins]}] [expr {$sum_y / [llength $new_pins]}]]
}

proc neighbour_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set point [net_point $inst $net]
    if {$point eq {}} continue
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The first pass starts every cell at the register that it feeds or at the centre of the changed registers.
set sink_x 0
set sink_y 0
foreach pin $moved_sinks {
  lassign [[$block findInst [file dirname $pin]] getLocation] x y
  incr sink_x $x
  incr sink_y $y
}
set sink_x [expr {$sink_x / [llength $moved_sinks]}]
set sink_y [expr {$sink_y / [llength $moved_sinks]}]
foreach inst $added {
  $inst setLocation $sink_x $sink_y
  $inst setPlacementStatus PLACED
}
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    set point [neighbour_mean $inst]
    if {$point eq {}} continue
    $inst setLocation {*}$point
  }
}

# REPAIR OF THE NEW LOGIC
# The copied gates are synthesized at their smallest size, and their nets are as long as the distance between the
# registers that they join. Repair may size and buffer only the new gates and their nets: every other cell and every
# net that touches no new gate is marked don't-touch, so the rest of the layout keeps its state.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
# Loads of those nets stay free too, because a buffer that splits a net's loads reconnects them.
set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
dict for {name flag} $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} { dict set added_names [[$iterm getInst] getName] 1 }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
log_cmd repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair may have sized an existing load, which would then overlap its locked neighbours, so each such cell gets its
# own master back. Setup is then repaired by sizing the new cells alone, every existing cell held.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set master [lindex [dict get $before $name] 0]
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $name
  }
}
puts "eco_netlist: $restored existing cells given their own masters back after repair_design"
# Delay cells would only slow these paths, so sizing leaves them out.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
source [file join [file dirname [info script]] approved_swap.tcl]
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

# No existing cell may change its master here, since it could then overlap its locked neighbours.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
if {[llength $resized] > 0} {
  error "eco_netlist: repair resized existing cells: $resized"
}

# Repair buffers join the new cells for legalization.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "eco_netlist: [llength $added] new cells after repair"

# FILLER CELLS
# Legalization and antenna repair need the filler cells out of the rows. Each is kept by name, master, place and
# orientation and put back at the end where no new cell or diode has taken its sites, so the rest stay as they were.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
log_cmd remove_fillers
puts "eco_netlist: [llength $fillers] filler cells taken out"

set added_set [dict create]
foreach inst $added { dict set added_set [$inst getName] 1 }

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::added_set [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# The new cells are sized once more at their legal places, every existing cell held, and legalized again.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
source [file join [file dirname [info script]] approved_swap.tcl]
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize

if {[catch {check_placement -verbose}]} {
  puts "eco_netlist: padding check failed (listed above); placement checked again without padding"
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join [file dirname [info script]] padding.tcl]
}
global_connect
foreach inst $added {
  puts "eco_netlist: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
if {$::env(ECO_REPORT)} { report_endpoints placed $sink_pins }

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
  if {[string match "sky130_fd_sc_hd__fill_*" [lindex $state 0]]} continue
  foreach {pin net} [lindex $state 3] { dict set changed $net 1 }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco_netlist: [dict size $changed] nets changed, wires removed from $destroyed: [lsort [dict keys $changed]]"

log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(ECO_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$arguments

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  log_cmd detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
puts "eco_netlist: [drt::detailed_route_num_drvs] routing violations"

if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco-failed.odb
  error "design has unrouted nets"
}
# Filler cells back where their sites are still free
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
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
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
global_connect
puts "eco_netlist: $restored filler cells put back, [llength $dropped] gave their sites to new cells: [lsort $dropped]"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
