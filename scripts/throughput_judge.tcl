#!/usr/bin/env tclsh
# Throughput against requirement 7

if {[llength $argv] < 3} {
    puts stderr "usage: throughput_judge.tcl PENDING RESULT_DIR CASE..."
    exit 2
}
lassign $argv pending_file result_dir
set cases [lrange $argv 2 end]

# Requirement 7, per 1000 cycles
set beats_required 1000
set headers_required 500

# Read each case's rate, as its bench run printed it
set status 0
array set rate {}
foreach name $cases {
    set log [file join $result_dir $name.txt]
    if {![file exists $log]} {
        puts "FAIL  $name: no log $log"
        set status 1
        continue
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line "^rate: PASS$" $text] || ![regexp -line "^RATE $name (\[0-9\]+)/(\[0-9\]+)$" $text -> beats headers]} {
        puts "FAIL  $name: the bench run did not end with its rate; see $log"
        set status 1
        continue
    }
    set rate($name) [list $beats $headers]
}

# Find the pending row, whose reason lists each missing case as NAME BEATS/HEADERS
set row ""
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^throughput\s+(.*)$} $line -> reason]} {
            set row $reason
        }
    }
    close $channel
} else {
    puts "FAIL  no pending list $pending_file"
    set status 1
}
array set listed {}
foreach {- name beats headers} [regexp -all -inline {([a-z0-9_]+) ([0-9]+)/([0-9]+)} $row] {
    set listed($name) [list $beats $headers]
}

# Judge every case, and every case that the row lists
set missed 0
foreach name $cases {
    if {![info exists rate($name)]} {
        continue
    }
    lassign $rate($name) beats headers
    set figure "$beats/$headers"
    if {$beats >= $beats_required && $headers >= $headers_required} {
        if {[info exists listed($name)]} {
            puts "FAIL  $name: $figure meets requirement 7, but signoff/pending lists it"
            set status 1
        } else {
            puts "pass  $name: $figure"
        }
        continue
    }
    incr missed
    if {![info exists listed($name)]} {
        puts "FAIL  $name: $figure misses requirement 7 ($beats_required/$headers_required) and is not listed"
        set status 1
    } elseif {$listed($name) ne [list $beats $headers]} {
        puts "FAIL  $name: $figure misses requirement 7, but signoff/pending lists [join $listed($name) /]"
        set status 1
    } else {
        puts "open  $name: $figure misses requirement 7 ($beats_required/$headers_required), listed"
    }
}
foreach name [array names listed] {
    if {$name ni $cases} {
        puts "FAIL  signoff/pending lists $name, which is not a case of this check"
        set status 1
    }
}

# Verdict: OPEN when every miss is listed with its figures
if {$status} {
    puts "throughput: FAIL"
    exit 1
}
if {$missed} {
    puts "throughput: OPEN, $missed of [llength $cases] cases miss requirement 7, each listed in signoff/pending"
} else {
    puts "throughput: PASS"
}
exit 0
