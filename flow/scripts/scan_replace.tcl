# SCAN FLOP REPLACEMENT
# swapMaster refuses masters with more pins, so each flop is destroyed and
# created again as its scan twin under the same name. SCD and SCE stay open
# until the chains are stitched after global placement. With SCE on scan_en
# here, repair_design in timing-driven placement spent over 40 minutes on that
# one net of 12,800 pins.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    lappend flops $inst
  } elseif {$master ni [dict values $twins] && [regexp {__(s?df|s?edf|dl[rx])} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  error "registers without a scan twin: [lrange $others 0 9]"
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
}
puts "scan: [llength $flops] flops replaced by their scan twins"

# CONSTRAINTS FOR THE LATER STAGES
# Exceptions read before the replacement have lost their flops, and write_sdc
# would print them with an empty -from. The stage therefore passes on the SDC
# source itself, so that placement evaluates it afresh on the scan netlist; the
# scan enable's bound into pclk exists only once scan flops do.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(RESULTS_DIR)/1_2_yosys.sdc $output_file
}
