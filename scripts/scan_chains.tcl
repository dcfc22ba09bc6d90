#!/usr/bin/env tclsh
# Scan chain list check

if {[llength $argv] != 4} {
    puts stderr "usage: scan_chains.tcl CHAINS.txt NETLIST.v CHAIN_COUNT PLUSARGS_OUT"
    exit 2
}
lassign $argv chain_file netlist chain_count plusargs_file

# Read the list: chain position instance inverted, one flop a line
set errors 0
proc complain {text} {
    global errors
    incr errors
    if {$errors <= 10} {
        puts "FAIL  $text"
    }
}
set file [open $chain_file]
set line_number 0
array set length {}
array set last_inverted {}
set listed {}
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position instance inverted]} {
        complain "line $line_number not understood: $line"
        continue
    }
    if {$chain >= $chain_count} {
        complain "line $line_number: chain $chain, but there are $chain_count chains"
        continue
    }
    if {![info exists length($chain)]} {
        set length($chain) 0
    }
    if {$position != $length($chain)} {
        complain "line $line_number: chain $chain position $position follows position [expr {$length($chain) - 1}]"
    }
    if {$inverted != $position % 2} {
        complain "line $line_number: chain $chain position $position marked inverted $inverted"
    }
    incr length($chain)
    set last_inverted($chain) $inverted
    set instance [string map {\\ {}} $instance]
    lappend members($chain) $instance
    lappend polarity($chain) $inverted
    lappend listed $instance
}
close $file
puts "read $line_number lines of $chain_file, [llength $listed] flops"

# Check that every chain is there and no flop is listed twice
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists length($chain)]} {
        complain "chain $chain is missing"
    }
}
set unique [lsort -unique $listed]
if {[llength $unique] != [llength $listed]} {
    complain "[expr {[llength $listed] - [llength $unique]}] flops are listed more than once"
}

# Read the netlist's instances with their cells and pin nets
set file [open $netlist]
set cell_of [dict create]
set pins_of [dict create]
set driver [dict create]
set statement ""
while {[gets $file line] >= 0} {
    if {$statement eq ""} {
        if {![regexp {^\s*[A-Za-z]\w*_ASAP7_75t_\w+\s} $line]} continue
    }
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} continue
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\((.*)\);\s*$} $statement -> cell instance body]} {
        puts "FAIL  netlist statement not understood: [string range $statement 0 120]"
        exit 1
    }
    set statement ""
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^()\s]+)\s*\)} $body] {
        dict set pins $pin $net
    }
    dict set cell_of $instance $cell
    dict set pins_of $instance $pins
    foreach pin {QN Y} {
        if {[dict exists $pins $pin]} {
            dict set driver [dict get $pins $pin] $instance
        }
    }
}
close $file
set scan_flops [lsort [dict keys [dict filter $cell_of value SDF*]]]
puts "netlist $netlist: [dict size $cell_of] cells, [llength $scan_flops] scan flops"

# Unused spare flops stand outside the chains: every input on their group's tie net. A spare that a change has
# put into a chain is checked like the others.
set spare_flops {}
foreach instance $scan_flops {
    if {![regexp "^($::env(SPARE_PREFIX)_g\\d+)_" $instance -> group]} continue
    set pins [dict get $pins_of $instance]
    set tied 1
    foreach pin {D SI SE CLK} {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne "${group}_lo"} {
            set tied 0
        }
    }
    if {$tied} {
        lappend spare_flops $instance
    }
}
set scan_flops [lmap instance $scan_flops {expr {$instance in $spare_flops ? [continue] : $instance}}]
puts "unused spare flops left out: [llength $spare_flops], every input on the tie net of their group"

# Check that the chains hold exactly the netlist's scan flops
set missing 0
foreach instance $scan_flops {
    if {[lsearch -sorted -exact $unique $instance] < 0} {
        incr missing
        if {$missing <= 3} {
            complain "scan flop $instance of the netlist is in no chain"
        }
    }
}
if {[llength $scan_flops] != [llength $unique]} {
    complain "the netlist has [llength $scan_flops] scan flops, the chains [llength $unique]"
}

# Trace each scan input back through buffers and inverters to the flop or port before it, counting the
# inverters, and check the order and polarity that the list gives. The AND that gates a scan output with
# scan_mode is passed through on its other input.
proc trace_back {net} {
    global driver cell_of pins_of
    set inverters 0
    while {[dict exists $driver $net]} {
        set instance [dict get $driver $net]
        set cell [dict get $cell_of $instance]
        if {[string match SDF* $cell]} {
            return [list flop $instance $inverters]
        }
        if {[regexp {^AND2} $cell]} {
            set gate_pins [dict get $pins_of $instance]
            if {[lrange [trace_back [dict get $gate_pins B]] 0 1] eq {net scan_mode}} {
                set net [dict get $gate_pins A]
                continue
            }
            if {[lrange [trace_back [dict get $gate_pins A]] 0 1] eq {net scan_mode}} {
                set net [dict get $gate_pins B]
                continue
            }
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            return [list cell $instance $inverters]
        }
        if {[regexp {^(INV|CKINV)} $cell]} {
            incr inverters
        }
        set net [dict get $pins_of $instance A]
    }
    return [list net $net $inverters]
}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists members($chain)]} continue
    set previous [list net "scan_in\[$chain\]"]
    set inverters 0
    set position 0
    foreach instance $members($chain) {
        if {![dict exists $pins_of $instance SI]} {
            complain "chain $chain position $position: $instance is not a scan flop of the netlist"
            break
        }
        lassign [trace_back [dict get $pins_of $instance SI]] kind source count
        incr inverters $count
        if {[list $kind $source] ne $previous} {
            complain "chain $chain position $position: SI of $instance comes from $kind $source, not [join $previous { }]"
        }
        if {($position + $inverters) % 2 != [lindex $polarity($chain) $position]} {
            complain "chain $chain position $position: the netlist gives the other polarity"
        }
        set previous [list flop $instance]
        incr position
        incr traced
    }
    lassign [trace_back "scan_out\[$chain\]"] kind source count
    if {[list $kind $source] ne $previous} {
        complain "chain $chain: scan_out comes from $kind $source, not [join $previous { }]"
    }
    if {($position + $inverters + $count) % 2 != 1 - $last_inverted($chain)} {
        complain "chain $chain: the netlist gives scan_out the other polarity"
    }
}
puts "traced $traced scan inputs and $chain_count scan outputs through the netlist"

# Write the lengths and the polarity at scan_out for the shift simulation. scan_out is the last flop's QN,
# the complement of its state.
set plusargs [open $plusargs_file w]
puts $plusargs "+chains=$chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists length($chain)]} continue
    set output_inverted [expr {1 - $last_inverted($chain)}]
    puts $plusargs "+length$chain=$length($chain) +inverted$chain=$output_inverted"
    puts [format "chain %2d: %5d flops, scan_out %s" $chain $length($chain) \
        [expr {$output_inverted ? "inverted" : "not inverted"}]]
}
close $plusargs

if {$errors} {
    puts "chain list: FAIL, $errors faults"
    exit 1
}
puts "chain list: PASS"
