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
