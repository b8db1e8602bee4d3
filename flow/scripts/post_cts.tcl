# CLOCK ROOT REPEATERS
# The tree builder moves each port buffer to the middle of its tree, and the port then drove 1.6 mm of wire: 0.58 pF
# and 0.96 ns of slew at tt on clk_core (cts-6b). Each port buffer goes back beside its pin, and one clkbuf_16 for every
# 600 um of distance stands on the line from it to the tree's first buffers. All registers get the same delay, so skew
# does not change.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CLOCK PINS LEFT OPEN
# On cts-6d the tree builder left the clock pin of one clone gate unconnected, and signoff's equiv check found its
# two registers' clocks changed. A clock gate whose clock pin is open joins the clock net of the nearest gate that has
# one; a register whose clock pin is open stops the flow.
set open_gates {}
set clocked_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  if {[string match *__sdlclkp_* $master]} {
    if {[$clock_pin getNet] eq "NULL"} { lappend open_gates $inst } else { lappend clocked_gates $inst }
  } elseif {[regexp {__s?dfx} $master] && [$clock_pin getNet] eq "NULL"} {
    error "post_cts: [$inst getName] has no clock"
  }
}
foreach inst $open_gates {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other $clocked_gates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  puts "post_cts: [$inst getName] had an open clock pin, joined to [$net getName]"
}
estimate_parasitics -placement

foreach port {clk_core pclk} {
  set buffer [$block findInst ${port}_port_buffer]
  set net [$block findNet ${port}_port_tree]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + 10 * $unit}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$buffer getLocation] from_x from_y
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
    lappend ys [lindex [[$iterm getInst] getLocation] 1]
  }
  set to_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set to_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set count [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / (600.0 * $unit))}]
  # Each insertion puts the new buffer ahead of the net's loads, so they go in from the port's end.
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {($from_x + $fraction * ($to_x - $from_x)) / double($unit)}]
    set y [expr {($from_y + $fraction * ($to_y - $from_y)) / double($unit)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net ${port}_port_tree -location [list $x $y] \
      -buffer_name ${port}_root_repeater_$index -net_name ${port}_root_wire_$index
  }
  puts "post_cts: $count repeaters between ${port}_port_buffer and its tree"
}

source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] sram_branches.tcl]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Port delays count from the mean clock arrival once the tree is built, so the
# SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# PORT BUFFERS
# The scan ports were stitched after the flow buffered the ports, so scan_in[7] and every scan_out reached their flops
# unbuffered on route-4. Each gets a buf_4 beside its pin.
foreach name [concat {scan_in[7]} [lmap index {0 1 2 3 4 5 6 7} {string cat scan_out\[ $index \]}]] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 1 && [string match *__buf_* [lindex $loads 0]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - 10 * $unit))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - 10 * $unit))}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "[regsub -all {[][]} $name _]port_buffer"]
  set inner [odb::dbNet_create $block "[regsub -all {[][]} $name _]port_inner"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "post_cts: $name buffered"
}
source [file join [file dirname [info script]] scan_enable_tree.tcl]
global_connect
estimate_parasitics -placement

# The tree builder moves each clock gate to the middle of its bank, which leaves its enable driver on a long wire
# (an o21ai_0 at 6 ns on 0.14 pF). Slew and load are repaired before timing.
# Routed wires run longer than the placement estimate, so they get a margin: route-4 had 1,303 slew misses at ss
# on nets that passed here.
# From here on the flow times scan_en against its func budget: the SDC holds it at 0 only while CES_HOLD_SCAN_EN is
# set.
unset_case_analysis [get_ports scan_en]
set ::env(CES_HOLD_SCAN_EN) 0
repair_design -slew_margin 30 -cap_margin 20 -verbose
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] approved_swap.tcl]
detailed_placement
check_placement -verbose
