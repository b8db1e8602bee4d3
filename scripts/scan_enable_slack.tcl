# openroad -no_init -exit scripts/scan_enable_slack.tcl, with DATABASE, SPEF, CORNER (ss_100C_1v60 or ff_n40C_1v95)
# and MODE (shift, or func with scan_en free as the flow times it) in the environment (SPEF=placement for an unrouted
# database): worst setup and hold slack from scan_en to each clock's SE and SCE pins
set corner $::env(CORNER)
set stdcells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $stdcells/sky130_fd_sc_hd__$corner.lib
foreach view [glob build/flow/sram/*_TT_1p8V_25C.lib] {
  read_liberty $view
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc sdc/$mode.sdc
if {$::env(SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# SLACK BY CLOCK
puts "scan_en in $mode, $corner, ns"
puts [format "%-9s %-6s %9s %9s %s" clock check endpoints failing worst]
foreach clock {clk_core pclk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $paths]} {
      puts "FAIL: no $check path from scan_en to $clock"
      exit 1
    }
    set failing 0
    set worst 1e30
    set worst_pin ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} { incr failing }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "%-9s %-6s %9d %9d %.4f at %s" $clock $check [llength $paths] $failing $worst $worst_pin]
  }
}
