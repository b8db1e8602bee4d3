# SLOW DRIVERS IN THE ECO ROUND
# After repair_design, route-7's second round still had 20 pins over the 1.5 ns slew limit at ss, by 0.01 to 0.08 ns:
# a buf_2 whose read-data net crosses a macro row with a dozen antenna diodes on it, the drivers of two macros'
# din0[19] and two ts_out_data ports. repair_design left them as they were. Each cell that drives a pin over its slew
# limit at either corner takes the next listed drive strength of its own function (the name up to the last number),
# and the legalization that follows moves it where it fits.
proc next_drive {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+_)(\d+)$} $master -> family size]} { return "" }
  foreach candidate {1 2 4 6 8 12 16} {
    if {$candidate <= $size} continue
    set name $family$candidate
    if {$name in $::env(DONT_USE_CELLS)} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    return $name
  }
  return ""
}

set upsized [dict create]
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -format end
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    } else {
      set bterm [[ord::get_db_block] findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      puts "eco_slow_drivers: $name has no net and is left as it is"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst_name [[$driver getInst] getName]
    set inst [get_cells $inst_name]
    if {[dict exists $upsized $inst_name]} continue
    set master [get_property $inst ref_name]
    set bigger [next_drive $master]
    if {$bigger eq ""} {
      puts "eco_slow_drivers: $name is driven by $inst_name ($master), which has no larger listed size"
      continue
    }
    replace_cell $inst $bigger
    dict set upsized $inst_name $bigger
    puts "eco_slow_drivers: $inst_name $master -> $bigger for $name at $corner"
  }
}
puts "eco_slow_drivers: [dict size $upsized] drivers upsized"

# LOADS THAT NO LARGER DRIVER SERVES
# route-7e ended with two kinds of miss that upsizing cannot reach. A sdfxtp_4, the largest listed size, drove
# din0[19] of two jitter macros 450 and 360 um to either side over a 270 fF net (1.58 ns at ss, limit 1.5). Five dout
# pins of the 1 KB macros drove 28 to 83 fF (limit 27.56) to a first buffer 100 um away, which repair_design had
# placed along the wire and left there. Here a pin over its slew or capacitance limit at either corner, whose driver
# is a macro or has no larger listed size, gets a buffer: a load pin over the limit moves to a buf_8 beside its
# driver, which takes the far wire; a driver pin over the limit hands all its loads to a buf_4 placed just outside
# the macro's edge beside the pin. A standard cell with no larger listed size (a hold delay cell, route-9) hands all
# the loads of its net to one buf_8 beside it, and the net's antenna diodes are removed, so that the antenna rounds
# that follow judge the new nets; route-9's drivers step had given a buf_8 of its own to a diode pin, and
# repair_antennas then stopped on signal 11 in dbInst::getBBox. A diode pin is never taken as a load.
proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"}]
}
proc outside_edge {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set step [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  return [list $x $y]
}

set buffered 0
set taken [dict create]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -scenes $corner -format end
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      if {[dict exists $taken $name]} continue
      set pins [get_pins -quiet $name]
      if {![llength $pins]} continue
      set pin [lindex $pins 0]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      if {![$master isBlock] && ([dict exists $upsized [[$driver getInst] getName]]
                                 || [next_drive [$master getName]] ne "")} continue
      if {[dict exists $taken [$net getName]]} continue
      if {![$master isBlock]} {
        # One buffer beside the cell for the whole net, without its diodes
        dict set taken [$net getName] 1
        set loads {}
        set diodes {}
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set load_iterm [sta::sta_to_db_pin $load]
          if {[is_diode $load_iterm]} {
            lappend diodes [$load_iterm getInst]
          } else {
            lappend loads $load
          }
        }
        if {![llength $loads]} continue
        # The violators were listed before any change, so the moved loads are not taken again behind the new buffer
        foreach load $loads { dict set taken [get_full_name $load] 1 }
        foreach diode $diodes { odb::dbInst_destroy $diode }
        set diodes [llength $diodes]
        lassign [$driver getAvgXY] found x y
        set cell sky130_fd_sc_hd__buf_8
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x / double($unit)}] \
          [expr {$y / double($unit)}]] -buffer_name eco${::eco_round}_load_buffer_$buffered \
          -net_name eco${::eco_round}_load_net_$buffered
        puts [format "eco_slow_drivers: %s over its %s limit at %s (driver %s, %s): %s eco%d_load_buffer_%d at %.1f %.1f for %d loads, %d diodes removed" \
          $name [string range $check 5 end] $corner [[$driver getInst] getName] [$master getName] $cell $::eco_round \
          $buffered [expr {$x / double($unit)}] [expr {$y / double($unit)}] [llength $loads] $diodes]
        incr buffered
        continue
      }
      dict set taken $name 1
      if {[$iterm isOutputSignal]} {
        set loads {}
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          if {![is_diode [sta::sta_to_db_pin $load]]} { lappend loads $load }
        }
        if {![llength $loads]} continue
        lassign [outside_edge $iterm] x y
        set cell sky130_fd_sc_hd__buf_4
      } else {
        if {[is_diode $iterm]} continue
        set loads [list $pin]
        if {[$master isBlock]} {
          lassign [outside_edge $driver] x y
        } else {
          lassign [$driver getAvgXY] found x y
        }
        set cell sky130_fd_sc_hd__buf_8
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x / double($unit)}] \
        [expr {$y / double($unit)}]] -buffer_name eco${::eco_round}_load_buffer_$buffered \
        -net_name eco${::eco_round}_load_net_$buffered
      puts [format "eco_slow_drivers: %s over its %s limit at %s (driver %s, %s): %s eco%d_load_buffer_%d at %.1f %.1f" \
        $name [string range $check 5 end] $corner [[$driver getInst] getName] [$master getName] $cell $::eco_round \
        $buffered [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
      incr buffered
    }
  }
}
puts "eco_slow_drivers: $buffered buffers for pins that no larger driver serves"
