#!/usr/bin/env tclsh
# Cell count of a netlist or DEF

if {[llength $argv] < 2} {
    puts stderr "usage: count_cells.tcl NETLIST.v|LAYOUT.def SLVT_SHARE_MAX LEF..."
    exit 2
}
set design [lindex $argv 0]
set slvt_max [lindex $argv 1]
set lefs [lrange $argv 2 end]
if {![llength $lefs]} {
    set lefs $env(CELL_LEFS)
}

# Read the cell sizes
foreach lef $lefs {
    set file [open $lef]
    set master ""
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set area($master) [expr {$width * $height}]
        }
        if {[regexp {^\s*CLASS\s+(\S+)} $line -> class] && $master ne ""} {
            set kind($master) $class
        }
    }
    close $file
}

# Count the instances by master
set file [open $design]
set def [string match *.def $design]
set in_components [expr {!$def}]
array set count {}
while {[gets $file line] >= 0} {
    if {$def} {
        if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
        if {[string match "END COMPONENTS*" $line]} { set in_components 0; continue }
        if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            incr count($master)
        }
    } elseif {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> master] && [info exists area($master)]} {
        incr count($master)
    }
}
close $file

# Sort them into kinds
foreach name {cells flops gates taps fill macros slvt} { set total($name) 0 }
foreach name {cell_area macro_area tap_area} { set total($name) 0.0 }
foreach {master number} [array get count] {
    if {![info exists area($master)]} {
        puts stderr "no size for $master"
        exit 1
    }
    set size [expr {$number * $area($master)}]
    if {$kind($master) eq "BLOCK"} {
        incr total(macros) $number
        set total(macro_area) [expr {$total(macro_area) + $size}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr total([expr {[string match TAP* $master] ? "taps" : "fill"}]) $number
        set total(tap_area) [expr {$total(tap_area) + $size}]
    } else {
        incr total(cells) $number
        set total(cell_area) [expr {$total(cell_area) + $size}]
        if {[regexp {^(DFF|SDF)} $master]} { incr total(flops) $number }
        if {[string match ICG* $master]} { incr total(gates) $number }
        if {[string match *_SL $master]} { incr total(slvt) $number }
    }
}

# Report
set logic [expr {$total(cells) - $total(flops) - $total(gates)}]
set share [expr {100.0 * $total(slvt) / max($total(cells), 1)}]
puts [format "cells %d (logic %d, flops %d, clock gates %d), area %.1f um2" \
    $total(cells) $logic $total(flops) $total(gates) $total(cell_area)]
puts [format "macros %d, area %.1f um2; taps %d, fill and decap %d" \
    $total(macros) $total(macro_area) $total(taps) $total(fill)]
puts [format "SLVT cells %d, %.1f%% of cells (at most %s%%)" $total(slvt) $share $slvt_max]
if {$share > $slvt_max} {
    puts "FAIL: SLVT share above the limit"
    exit 1
}
