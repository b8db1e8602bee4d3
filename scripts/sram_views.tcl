#!/usr/bin/env tclsh
set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/flow/sram"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path header text} {
    set channel [open $path w]
    puts $channel $header
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    # LIBERTY
    # The 0.04 ns limit on addr0, wmask0 and addr1 is below what any cell of the
    # list can drive, and stops repair_design. The copy drops it, so those pins
    # fall back to the library default like every other input, and the SDC sets
    # the limit that the flow repairs to.
    set liberty [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
    set limited {}
    foreach {match bus} [regexp -all -inline {bus\((\w+)\)\{[^{}]*?max_transition\s*:\s*0\.04\s*;} $liberty] {
        lappend limited $bus
    }
    if {[lsort $limited] ne {addr0 addr1 wmask0}} {
        error "$macro: expected the limit on addr0, addr1 and wmask0, found {$limited}"
    }
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;[^\n]*} $liberty "" liberty]
    if {$count != 3} { error "$macro: removed $count pin limits, expected 3" }
    spill $out_dir/${macro}_TT_1p8V_25C.lib \
        "/* made by scripts/sram_views.tcl: the kit's view without the 0.04 ns limit on addr0, wmask0 and addr1 */" \
        $liberty

    # LEF
    # The kit's LEF has no antenna data, so check_antennas would see nothing on
    # the nets into the macro. Each input gets a gate area for the flow to repair.
    set lef [slurp $kit/lef/$macro.lef]
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef "\\1\n\\2ANTENNAGATEAREA 0.06 ;" lef]
    if {$count == 0} { error "$macro: no input pins in the LEF" }
    spill $out_dir/$macro.lef \
        "# made by scripts/sram_views.tcl: the kit's LEF with ANTENNAGATEAREA 0.06 on each of its $count inputs" \
        $lef
    puts "$macro: $count inputs -> $out_dir"
}
