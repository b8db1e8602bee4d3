source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

set eco_scripts [file dirname [info script]]
source [file join $eco_scripts eco_procs.tcl]

# STATE BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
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
report_endpoints before $sink_pins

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

# TAPS
# An existing net that gains loads feeds them through a buffer of its own, placed where the net already runs, so the
# paths of its existing loads see one more input pin and nothing else. Without it, a circuit_clear line that fed the
# new select directly slowed a playout path of release 1.0 by 0.24 ns at ss (record 17).
set added_set [dict create]
foreach inst $added { dict set added_set [$inst getName] 1 }
set tapped [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} continue
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver ne {} && [dict exists $added_set [$driver getName]]} continue
    if {$driver ne {} && [string match "sky130_fd_sc_hd__conb_*" [[$driver getMaster] getName]]} continue
    dict lappend tapped [$net getName] $iterm
  }
}
set taps {}
set tap_master [$db findMaster sky130_fd_sc_hd__buf_2]
set index 0
dict for {name loads} $tapped {
  set hierarchy [file dirname [[[lindex $loads 0] getInst] getName]]
  set tap [odb::dbInst_create $block $tap_master $hierarchy/${prefix}tap_$index]
  set tap_net [odb::dbNet_create $block $hierarchy/${prefix}tap_net_$index]
  [$tap findITerm A] connect [$block findNet $name]
  [$tap findITerm X] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend added $tap
  lappend taps [list $tap $name]
  incr index
}
puts "eco_netlist: $index existing nets feed their new loads through a tap buffer"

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

# Each tap then moves to the existing pin of its net nearest to the mean of its loads, and the other new cells
# settle again.
foreach tap $taps {
  lassign $tap inst name
  set point [net_point $inst [[$inst findITerm X] getNet]]
  if {$point ne {}} { $inst setLocation {*}$point }
  set point [net_point $inst [$block findNet $name]]
  if {$point ne {}} { $inst setLocation {*}$point }
}
set tap_names [dict create]
foreach tap $taps { dict set tap_names [[lindex $tap 0] getName] 1 }
foreach pass {1 2 3 4} {
  foreach inst $added {
    if {[dict exists $tap_names [$inst getName]]} continue
    set point [neighbour_mean $inst]
    if {$point eq {}} continue
    $inst setLocation {*}$point
  }
}

# ROUND 1, ON PLACEMENT ESTIMATES
estimate_parasitics -placement
repair_new_logic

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

legalize
estimate_parasitics -placement
size_new_cells
legalize
puts "eco_netlist: [dict size [new_cell_names]] new cells placed"
report_endpoints placed $sink_pins
route_changed first $before

# The second round runs in a session of its own on extracted parasitics (eco_repair.tcl). It needs the names of
# release 1.0's cells and the filler cells taken out.
set channel [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
dict for {name state} $before {
  if {![string match "sky130_fd_sc_hd__fill_*" [lindex $state 0]]} { puts $channel $name }
}
close $channel
set channel [open $::env(RESULTS_DIR)/eco_fillers.txt w]
foreach filler $fillers { puts $channel $filler }
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_first.odb

