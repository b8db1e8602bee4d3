#!/usr/bin/env tclsh
set list_file build/cells/approved.txt
set config signoff/ces_top.toml
set design ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    switch -- [lindex $argv $i] {
        -list { set list_file [lindex $argv [incr i]] }
        -config { set config [lindex $argv [incr i]] }
        default { set design [lindex $argv $i] }
    }
}
if {$design eq "" || ![file exists $design]} {
    puts stderr {usage: tclsh scripts/check_cells.tcl [-list FILE] [-config TOML] NETLIST.v|DESIGN.odb}
    exit 2
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ALLOWED MASTERS
set allowed {}
foreach line [split [slurp $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { dict set allowed $line list }
}
if {![dict size $allowed]} {
    puts stderr "check_cells: $list_file holds no cells"
    exit 2
}
foreach {match name} [regexp -all -inline {\[\[macro\]\][^\[]*?\mname\s*=\s*"([^"]+)"} [slurp $config]] {
    dict set allowed $name macro
}

# INSTANCES
# Pairs of master and instance name.
set instances {}
if {[string match *.odb $design]} {
    set channel [file tempfile script check_cells.tcl]
    puts $channel "read_db [file normalize $design]"
    puts $channel {foreach inst [[ord::get_db_block] getInsts] { puts "INSTANCE [[$inst getMaster] getName] [$inst getName]" }}
    close $channel
    set failed [catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]
    file delete $script
    if {$failed} {
        puts stderr "check_cells: openroad could not read $design\n$output"
        exit 2
    }
    foreach line [split $output \n] {
        if {[regexp {^INSTANCE (\S+) (.+)$} $line -> master name]} { lappend instances $master $name }
    }
} else {
    # A structural netlist: every statement that opens with two names and a
    # parenthesis is an instance, and modules of the file are hierarchy.
    set text [slurp $design]
    regsub -all {/\*.*?\*/|\(\*.*?\*\)|//[^\n]*} $text " " text
    set modules [regexp -all -inline {\mmodule\s+(\\\S+|\w+)} $text]
    set defined {}
    foreach {match name} $modules { lappend defined $name }
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam defparam}
    foreach statement [split $text \;] {
        if {![regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> master name]} continue
        if {$master in $keywords || $master in $defined} continue
        lappend instances $master $name
    }
}
if {![llength $instances]} {
    puts stderr "check_cells: no instances found in $design"
    exit 2
}

# VERDICT
set offenders {}
set count 0
foreach {master name} $instances {
    incr count
    if {![dict exists $allowed $master]} { dict lappend offenders $master $name }
}
if {[dict size $offenders]} {
    dict for {master names} $offenders {
        puts "OFF LIST $master [llength $names]: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
    }
    puts "check_cells FAIL: [dict size $offenders] masters off the list in $design"
    exit 1
}
puts "check_cells PASS: $count instances in $design, all on the list or macros"
