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
    # The kit's view limits addr0, wmask0 and addr1 to 0.04 ns, which no cell of the list can drive, and repair_design
    # stops on it. The copy holds every input to the library's own default_max_transition instead (0.5 ns), so that
    # repair and sign-off both hold the SRAM pins to it. OpenSTA applies no library default to a pin by itself.
    set liberty [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $liberty -> default_limit]} {
        error "$macro: no default_max_transition in the view"
    }
    set limited {}
    foreach {match bus} [regexp -all -inline {bus\((\w+)\)\{[^{}]*?max_transition\s*:\s*0\.04\s*;} $liberty] {
        lappend limited $bus
    }
    if {[lsort $limited] ne {addr0 addr1 wmask0}} {
        error "$macro: expected the limit on addr0, addr1 and wmask0, found {$limited}"
    }
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;[^\n]*} $liberty "" liberty]
    if {$count != 3} { error "$macro: removed $count pin limits, expected 3" }
    if {[regexp {max_transition\s*:} [regsub -all {default_max_transition} $liberty ""]]} {
        error "$macro: a pin limit other than the three is left in the view"
    }
    set count [regsub -all {(\n(\s*)direction\s*:\s*input\s*;[^\n]*)} $liberty \
        "\\1\n\\2max_transition : $default_limit ;" liberty]
    if {$count != 9} { error "$macro: set the limit on $count inputs, expected 9" }
    spill $out_dir/${macro}_TT_1p8V_25C.lib \
        "/* made by scripts/sram_views.tcl: the kit's view with max_transition $default_limit on each of its $count inputs */" \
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
