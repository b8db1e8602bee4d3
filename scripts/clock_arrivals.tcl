# openroad -no_init -exit scripts/clock_arrivals.tcl, with DATABASE, SPEF, CORNER (slow or fast) and MODE (func or
# shift) in the environment (SPEF=placement for an unrouted database); FAULT=1 delays one SRAM clock pin by twelve buffers and must fail
set corner $::env(CORNER)
set mode $::env(MODE)
set stdcells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]

read_liberty $stdcells/$corner_lib.lib
foreach view [glob build/flow/sram/*_TT_1p8V_25C.lib] {
  read_liberty $view
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
# SPEF=placement estimates wires from placement, for a look at an unrouted tree.
if {$::env(SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
set block [ord::get_db_block]
set failures {}

# FAULT
# Twelve buffers ahead of the first SRAM clock pin stand for a tree that clocks the macro late.
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
  set pin [lindex [get_pins -hierarchical */u_macro/clk1] 0]
  for {set count 0} {$count < 12} {incr count} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin -buffer_name fault_delay_$count \
      -net_name fault_clock_$count
  }
  estimate_parasitics -placement
  puts "fault: twelve buffers ahead of [get_full_name $pin]"
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend values $arrival
  }
  return [lsort -real $values]
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%5d %7.3f %7.3f %7.3f %7.3f" [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

puts "clock arrivals, $mode mode, $corner corner, ns"
puts [format "%-28s %5s %7s %7s %7s %7s" group pins min mean max skew]

# SRAM CLOCK PINS AGAINST THEIR CAPTURE FLOPS
# Read data comes after the falling edge and is taken at the next rising edge, so the macro must be clocked no later
# than the flops that capture it.
foreach pin [get_pins -hierarchical */u_macro/clk*] {
  set name [get_full_name $pin]
  regexp {^(.*)/u_macro/clk([01])$} $name -> wrapper port
  set captures [get_pins -quiet $wrapper/p${port}_rdata*/CLK]
  if {![llength $captures]} {
    puts [format "%-28s port $port drives no capture flop" $wrapper/clk$port]
    continue
  }
  set macro [lindex [arrivals [list $pin]] 0]
  set flops [arrivals $captures]
  puts [format "%-28s %s  macro %.3f" "$wrapper/clk$port" [summary $flops] $macro]
  if {$macro > [lindex $flops 0]} {
    lappend failures [format "%s clk%s arrives at %.3f ns, after its first capture flop at %.3f ns" \
      $wrapper $port $macro [lindex $flops 0]]
  }
}

# PORT REGISTERS
# The first flops behind each input group and the last ahead of each output group, found from the timed paths.
set groups {
  psn_in {psn_in_*}
  psn_out {psn_out_*}
  ts_in {ts_in_*}
  ts_out {ts_out_*}
  freq {freq_*}
  apb {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
}
foreach {group patterns} $groups {
  set clock_pins {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 1e30] {
      set inst [get_cells -of_objects [get_property $path endpoint]]
      lappend clock_pins {*}[get_pins -quiet -of_objects $inst -filter "is_clock"]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
                    -slack_max 1e30] {
      set start [get_property $path startpoint]
      if {[catch {get_cells -of_objects $start} inst]} continue
      lappend clock_pins {*}[get_pins -quiet -of_objects $inst -filter "is_clock"]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    lappend failures "no port register found for $group"
    continue
  }
  puts [format "%-28s %s" "registers at $group" [summary [arrivals $clock_pins]]]
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "PASS: clock arrivals, $mode mode, $corner corner"
