#!/usr/bin/env tclsh
set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/cells"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set prefix sky130_fd_sc_hd__

# CELLS OF THE SIGN-OFF CORNERS
proc read_cells {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set starts [regexp -all -indices -inline {\n\s*cell \("(sky130_fd_sc_hd__\w+)"\)} $text]
    set cells {}
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set name_range [lindex $starts [expr {2 * $i + 1}]]
        set first [lindex $starts [expr {2 * $i}] 1]
        set last [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $text]}]
        dict set cells [string range $text {*}$name_range] [string range $text $first $last]
    }
    return $cells
}

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach corner $corners {
    set cells($corner) [read_cells $kit/lib/${prefix}$corner.lib]
}
set liberty $cells(tt_025C_1v80)
foreach corner $corners {
    if {[lsort [dict keys $cells($corner)]] ne [lsort [dict keys $liberty]]} {
        error "the cell sets of $corner and tt_025C_1v80 differ"
    }
}

# RULES
# The first rule that matches gives the reason. A drive suffix counts only on
# a cell with an output, because decap_12 and fill_8 give a width there.
proc removal {name body} {
    # Scan cells repeat their pins in a test_cell group, so cut it out.
    if {[regexp -indices {\mtest_cell \(\)\s*\{} $body group]} {
        set depth 0
        for {set end [lindex $group 1]} {$end < [string length $body]} {incr end} {
            switch -- [string index $body $end] {
                "\{" { incr depth }
                "\}" { if {[incr depth -1] == 0} break }
            }
        }
        set body [string replace $body [lindex $group 0] $end]
    }

    set pins [regexp -all -inline {\mpin \("\w+"\)\s*\{[^{}]*?direction : "(\w+)"} $body]
    if {[llength [regexp -all -inline {\mpin \("\w+"\)} $body]] != [llength $pins] / 2} {
        error "$name: a pin without a direction before its first group"
    }
    set inputs 0
    set outputs 0
    foreach {match direction} $pins {
        switch $direction {
            input { incr inputs }
            output { incr outputs }
            internal {}
            default { error "$name: pin direction $direction" }
        }
    }
    set base [string range $name [string length $::prefix] end]
    regexp {_(\d+)$} $base -> drive

    if {$inputs >= 5} { return "five or more inputs" }
    if {[string match mux4_* $base]} { return "mux4" }
    if {[regexp {^x(n)?or3_} $base]} { return "xor3 or xnor3" }
    if {[regexp {\mlatch \(} $body] || ([regexp {\mstatetable \(} $body] && ![regexp {\mclock_gating_integrated_cell :} $body])} {
        return "latch"
    }
    if {[regexp {\mclock_gating_integrated_cell :} $body] && ![regexp {\mpin \("SCE"\)} $body]} {
        return "latch (clock gate without test enable)"
    }
    if {[regexp {\mff \([^)]*\)\s*\{[^{}]*\m(clear|preset) :} $body]} { return "asynchronous set or reset" }
    if {$outputs && [info exists drive] && $drive > 8 && ![string match clkbuf_* $base]} {
        return "drive above 8"
    }
    return ""
}

set approved {}
set removed {}
dict for {name body} $liberty {
    set reason [removal $name $body]
    if {$reason eq ""} {
        lappend approved $name
    } else {
        dict set removed $name $reason
    }
}

# PHYSICAL CELLS
# Taps and fill have no Liberty view. The flow places tapvpwrvgnd_1 and the
# fill_* cells, so only those are added; the other taps stay off the list.
set channel [open $kit/lef/sky130_fd_sc_hd.lef]
set lef [read $channel]
close $channel
foreach {match name class} [regexp -all -inline {MACRO (sky130_fd_sc_hd__\w+)\s+CLASS CORE (WELLTAP|SPACER)} $lef] {
    if {[dict exists $liberty $name]} continue
    if {$name eq "${prefix}tapvpwrvgnd_1" || [string match ${prefix}fill_* $name]} {
        lappend approved $name
    } else {
        dict set removed $name "other well tap"
    }
}

# OUTPUT
file mkdir $out_dir
set generator "# made by scripts/approved_cells.tcl from the sky130_fd_sc_hd Liberty and LEF"
set channel [open $out_dir/approved.txt w]
puts $channel $generator
puts $channel [join [lsort $approved] \n]
close $channel

# The complement is taken in Liberty alone, since only Liberty cells can be
# chosen by synthesis or repair.
set channel [open $out_dir/dont_use.mk w]
puts $channel $generator
puts -nonewline $channel "export DONT_USE_CELLS +="
foreach name [lsort [dict keys $removed]] {
    if {[dict exists $liberty $name]} { puts -nonewline $channel " \\\n    $name" }
}
puts $channel ""
close $channel

set channel [open $out_dir/removed.tsv w]
puts $channel $generator
foreach name [lsort [dict keys $removed]] {
    puts $channel "$name\t[dict get $removed $name]"
}
close $channel

puts "approved [llength $approved], removed [dict size $removed] -> $out_dir"
