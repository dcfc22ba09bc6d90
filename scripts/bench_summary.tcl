#!/usr/bin/env tclsh
# Testbench runs at several context counts

if {[llength $argv] < 2} {
    puts stderr "usage: bench_summary.tcl RUN_DIR CONTEXTS..."
    exit 2
}
set run_dir [lindex $argv 0]
set counts [lrange $argv 1 end]

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

# Judge every run: exit status 0, BENCH PASS as the last line and no BENCH FAIL. A $error or a failed assertion
# makes the simulator exit with a failure, so the status covers them.
set total 0
set failed 0
foreach count $counts {
    set dir [file join $run_dir $count]
    if {![file exists [file join $dir runs.txt]]} {
        puts [format "%-4s %-24s FAIL  no run list, so no run was made" $count -]
        incr total
        incr failed
        continue
    }
    foreach name [read_lines [file join $dir runs.txt]] {
        incr total
        set log [file join $dir $name.log]
        set status missing
        set seconds ?
        if {[file exists [file join $dir $name.status]]} {
            set status [string trim [lindex [read_lines [file join $dir $name.status]] 0]]
        }
        if {[file exists [file join $dir $name.ms]]} {
            set seconds [format %.1f [expr {[string trim [lindex [read_lines [file join $dir $name.ms]] 0]] / 1000.0}]]
        }
        set lines {}
        if {[file exists $log]} {
            set lines [read_lines $log]
        }
        set reasons {}
        if {$status ne "0"} {
            lappend reasons "exit status $status"
        }
        if {![llength $lines]} {
            lappend reasons "empty or missing log"
        } elseif {[lindex $lines end] ne "BENCH PASS"} {
            lappend reasons "last line is not BENCH PASS"
        }
        if {[lsearch -exact $lines "BENCH FAIL"] >= 0} {
            lappend reasons "BENCH FAIL"
        }
        if {![llength $reasons]} {
            puts [format "%-4s %-24s PASS  %5s s" $count $name $seconds]
            continue
        }
        incr failed
        puts [format "%-4s %-24s FAIL  %5s s  (%s)" $count $name $seconds [join $reasons ", "]]

        # Show the failing lines, and the end of a log that has none
        set shown 0
        foreach line $lines {
            if {[regexp -nocase {BENCH (ERROR|FAIL)|\m(error|fatal)\M|assertion} $line] && $shown < 12} {
                puts "       $line"
                incr shown
            }
        }
        if {!$shown} {
            foreach line [lrange $lines end-5 end] {
                puts "       $line"
            }
        }
        puts "       log: $log"
    }
}

if {$failed || !$total} {
    puts "bench-contexts: FAIL ($failed of $total runs failed)"
    exit 1
}
puts "bench-contexts: PASS ($total runs)"
