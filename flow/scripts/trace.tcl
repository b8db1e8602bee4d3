proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Port behind an input pin, through buffers, inverters and clock gates
proc port_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Paths of the ces_sync and ces_reset_sync instances in the hierarchical netlist
proc synchronizer_paths {netlist top} {
  set channel [open $netlist]
  set module ""
  array set children {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> module]} continue
    if {[regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      lappend children($module) $type [string trimright $name]
    }
  }
  close $channel
  set paths {}
  set stack [list $top ""]
  while {[llength $stack]} {
    set path [lindex $stack end]
    set type [lindex $stack end-1]
    set stack [lrange $stack 0 end-2]
    if {[regexp {ces_(reset_)?sync} $type]} {
      lappend paths $path
      continue
    }
    if {![info exists children($type)]} continue
    foreach {child name} $children($type) {
      lappend stack $child [string trimleft "$path/$name" /]
    }
  }
  return $paths
}

proc is_synchronizer {inst paths} {
  set name [string map {\\ ""} [$inst getName]]
  foreach path $paths {
    if {[string first "$path/" $name] == 0} { return 1 }
  }
  return 0
}
