#!/usr/bin/env tclsh
# Testbench runs of the design description

package require json

if {[llength $argv] < 2 || ([lindex $argv 1] eq "runs" && [llength $argv] != 3)} {
    puts stderr "usage: bench_runs.tcl DESIGN.json top|files|runs \[DIR\]"
    exit 2
}
lassign $argv design_file what run_dir

set file [open $design_file]
set design [json::json2dict [read $file]]
close $file
set bench [dict get $design bench]

switch $what {
    top {
        puts [dict get $bench top]
    }
    files {
        puts [join [dict get $bench files]]
    }
    runs {
        # Give each run an argument file with the bench's include folders, its plusargs and the first clock's
        # period last, and name it after its plusargs
        set period [dict get [lindex [dict get $design clocks] 0] period_ns]
        set includes {}
        foreach folder [dict get $bench inc] {
            lappend includes "+incdir+$folder"
        }
        set names {}
        foreach entry [dict get $bench plusargs] {
            set words [regexp -all -inline {\S+} $entry]
            set name [join [lmap word $words {string trimleft $word +}] ,]
            if {$name eq "" || $name in $names} {
                puts stderr "bench_runs.tcl: plusargs entry '$entry' gives no run name of its own"
                exit 2
            }
            lappend names $name
            set out [open [file join $run_dir $name.f] w]
            puts $out [join [concat $includes $words "+period_ns=$period"] \n]
            close $out
        }
        if {![llength $names]} {
            puts stderr "bench_runs.tcl: $design_file lists no testbench runs"
            exit 2
        }
        puts [join $names \n]
    }
    default {
        puts stderr "bench_runs.tcl: unknown request '$what'"
        exit 2
    }
}
