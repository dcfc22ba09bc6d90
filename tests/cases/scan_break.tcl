#!/usr/bin/env tclsh
# Broken scan chain for the scan shift check

lassign $argv netlist chain_file broken_netlist

# Pick the middle flop of chain 5
set file [open $chain_file]
set members {}
while {[gets $file line] >= 0} {
    if {[regexp {^5 \d+ (\S+) [01]$} $line -> instance]} {
        lappend members [string map {\\ {}} $instance]
    }
}
close $file
set victim [lindex $members [expr {[llength $members] / 2}]]
if {$victim eq ""} {
    puts stderr "chain 5 not found in $chain_file"
    exit 1
}

# Hold its scan enable low, so that it captures functional data in place of the chain
set file [open $netlist]
set text [read $file]
close $file
set start [string first "\\$victim " $text]
if {$start < 0} {
    puts stderr "flop $victim not found in $netlist"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SE\([^)]*\)} $instance {.SE(1'b0)} broken]} {
    puts stderr "flop $victim has no SE connection"
    exit 1
}
set file [open $broken_netlist w]
puts -nonewline $file [string replace $text $start $end $broken]
close $file
puts "scan enable of $victim (chain 5, position [expr {[llength $members] / 2}]) held at 0"
