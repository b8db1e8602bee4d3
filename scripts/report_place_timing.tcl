# openroad -no_init -exit scripts/report_place_timing.tcl, with VARIANT naming the flow variant
set variant $::env(VARIANT)
set results build/flow/results/sky130hd/ces_top/$variant
set stdcells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $stdcells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns

# FAILING ENDPOINTS BY UNIT
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts "setup violators: [llength $paths]"
set worst [dict create]
foreach path $paths {
  set start [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set end [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  set key "[regsub {\[.*} $start {}] -> [regsub {\[.*} $end {}]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 1] + 1 : 1}]]
  } else {
    dict set worst $key [list [lindex [dict get $worst $key] 0] [expr {[lindex [dict get $worst $key] 1] + 1}]]
  }
}
dict for {key value} $worst {
  puts [format "%8.3f %6d  %s" {*}$value $key]
}
