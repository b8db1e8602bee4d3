# SCAN ENABLE TREE, BUILT AGAIN AFTER THE CLOCK TREE
# scan_stitch.tcl gives each chain a trunk, branches and leaves of 32 flops, which reached 2.7 ns of slew at ss on
# route-4. The clock-gate clones of gate_clones.tcl add 2,700 test-enable pins. Here every test-enable pin is
# collected and the tree is built again below the root buffer beside the scan_en pin, in two parts: one for the clock
# gates, whose enable is checked against the gate's own clock, and one for the flops. Each part has a buf_4 for each
# cluster of at most 16 pins within 150 um (half perimeter), a buf_8 for each cluster of at most 8 of those within
# 600 um, and then a clkbuf_16 for each group of up to four, placed at its member nearest the root, until at most
# four are left, which the root drives. A load farther than 800 um from its driver is reached through clkbuf_16
# repeaters. scan_en is timed in func against its budget, which leaves about 5 ns from the pin to a gated register
# at ss. A binary tree of buf_8 with its buffers at the clusters' centres took 6.6 ns on cts-8 (16 stages).
source [file join [file dirname [info script]] clusters.tcl]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set root [$block findInst scan_enable_root]
set root_net [[$root findITerm X] getNet]

# Every load below the root, and the old tree's buffers and nets.
set loads {}
set old_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match scan_enable_* [$inst getName]] && [string match *buf_* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The point of a cluster where its buffer goes: the member nearest its centroid, since a centroid can fall in a macro.
proc member_near_centre {cluster} {
  set x [expr {[::tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / double([llength $cluster])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / double([llength $cluster])}]
  set best [lindex $cluster 0]
  foreach entry $cluster {
    if {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) < abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)} {
      set best $entry
    }
  }
  return [lrange $best 1 2]
}

# The point of an upper cluster where its buffer goes: the member nearest the root, so that the path from the root to
# a far pin runs away from the root all the way, where a buffer at the centre sent it back over its own span.
proc member_near_root {cluster} {
  lassign $::scan_enable_root_at root_x root_y
  set best [lindex $cluster 0]
  foreach entry $cluster {
    if {abs([lindex $entry 1] - $root_x) + abs([lindex $entry 2] - $root_y) <
        abs([lindex $best 1] - $root_x) + abs([lindex $best 2] - $root_y)} {
      set best $entry
    }
  }
  return [lrange $best 1 2]
}

set gate_entries {}
set flop_entries {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "scan_enable_tree: [[$iterm getInst] getName] has no location" }
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_entries [list $iterm $x $y]
  } else {
    lappend flop_entries [list $iterm $x $y]
  }
}

# Joins ITERM at TO to NET, driven from FROM, through a clkbuf_16 for every STEP of distance beyond the first.
proc join_far {net from to iterm step} {
  upvar buffers buffers
  set block [ord::get_db_block]
  set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {int(ceil($distance / double($step))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set name scan_enable_r$buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $inst setLocation [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
      [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_x]
    [$inst findITerm X] connect $net
    incr buffers
  }
  $iterm disconnect
  $iterm connect $net
}

# One part of the tree, named by PART, from its pins up to at most four top buffers, whose entries it returns.
proc build_part {part entries} {
  upvar buffers buffers step step
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set level 1
  while {$level <= 2 || [llength $entries] > 4} {
    switch $level {
      1 { lassign [list 16 [expr {150 * $unit}] sky130_fd_sc_hd__buf_4] count span master }
      2 { lassign [list 8 [expr {600 * $unit}] sky130_fd_sc_hd__buf_8] count span master }
      default { lassign [list 4 1e12 sky130_fd_sc_hd__clkbuf_16] count span master }
    }
    set next {}
    set number 0
    foreach cluster [clusters $entries $count $span] {
      if {[llength $cluster] == 1 && $level > 2} {
        lappend next [lindex $cluster 0]
        continue
      }
      set where [expr {$level > 2 ? [member_near_root $cluster] : [member_near_centre $cluster]}]
      set name scan_enable_${part}_l${level}_$number
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_x]
      [$inst findITerm X] connect $net
      $inst setLocation [expr {round([lindex $where 0])}] [expr {round([lindex $where 1])}]
      $inst setPlacementStatus PLACED
      foreach entry $cluster {
        join_far $net $where [lrange $entry 1 2] [lindex $entry 0] $step
      }
      lappend next [list [$inst findITerm A] {*}$where]
      incr number
      incr buffers
    }
    puts "scan_enable_tree: $part level $level, $number $master"
    set entries $next
    incr level
  }
  return $entries
}

set buffers 0
set step [expr {800 * $unit}]
lassign [$root getLocation] root_x root_y
set ::scan_enable_root_at [list $root_x $root_y]
$root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tops [concat [build_part gate $gate_entries] [build_part flop $flop_entries]]
foreach entry $tops {
  join_far $root_net [list $root_x $root_y] [lrange $entry 1 2] [lindex $entry 0] $step
}
puts "scan_enable_tree: [llength $loads] test-enable pins ([llength $gate_entries] on clock gates),\
  [llength $old_buffers] old buffers removed, $buffers new"
