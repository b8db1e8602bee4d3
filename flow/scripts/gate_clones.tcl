# CLOCK GATES CLONED PER CLUSTER OF THEIR BANK
# Synthesis gives each enable one clock gate, and its bank of registers follows the data across the logic region: on
# route-4 a segmenter bank of 48 flops spanned 983 x 337 um. The tree builder then hung a two-level tree of its own
# below the gate, which clocked the banks 1.3 ns after the gate, left 2,920 clock pins over 150 ps of slew at tt, and
# made it delay the free registers by 1.7 ns to match (runs, record 14). Here each bank is cut into clusters of at
# most CLUSTER_SINKS registers within CLUSTER_SPAN um (half perimeter), by halving along the longer side of its box,
# and each cluster gets a gate of its own beside it, with the same clock, enable and test enable. The first cluster
# keeps the synthesized gate. Every gate becomes a sink of the register tree, so a bank is clocked one gate after the
# tree's leaves. An sdlclkp_4 drove clusters of 12 registers in 200 um with up to 250 ps of slew at tt (cts-6b, placement
# parasitics), so a cluster holds at most 8 within 150 um.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set cluster_sinks 8
set cluster_span [expr {150 * $unit}]

source [file join [file dirname [info script]] clusters.tcl]

set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set core [$block getCoreArea]
set clones 0
foreach gate $gates {
  set bank_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$bank_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "gate_clones: [[$iterm getInst] getName] has no location" }
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  $gate swapMaster $gate_master
  set number 0
  foreach cluster [clusters $sinks $cluster_sinks $cluster_span] {
    if {$number == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_clone$number"]
      foreach pin {CLK GATE SCE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$bank_net getName]_clone$number"]
      $net setSigType [$bank_net getSigType]
      [$inst findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr number
  }
}
global_connect
puts "gate_clones: [llength $gates] clock gates, $clones clones, sdlclkp_4 throughout"
