# Clock skew and insertion delay

# The limits are the specification's: 80 ps of skew within each clock and between clk_core and each divided
# clock at the flops of every path between them, and insertion delay of at most 350 ps on clk_core and 420 ps
# on the divided clocks. The plan balances every tree to 350 ps, which is reported beside the limit.
set skew_limit 80.0
set insertion_limit {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set insertion_plan 350.0
set crossings {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}}
set worst_shown 10

set corner $::env(CORNER)
set failures 0
proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr failures
    }
}

# Read the layout at one corner
puts "reading $::env(LAYOUT_DEF) at the $corner corner"
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(BAD_INPUT)]} {
    puts "applying $::env(BAD_INPUT)"
    source $::env(BAD_INPUT)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the stage's parasitics, extract them from a routed layout, or estimate them from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    puts "reading parasitics from $::env(LAYOUT_SPEF)"
    read_spef $::env(LAYOUT_SPEF)
} elseif {$routed} {
    puts "extracting parasitics from the routed wires into $::env(SPEF_OUTPUT)"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $::env(SPEF_OUTPUT)
    read_spef $::env(SPEF_OUTPUT)
} else {
    puts "no routed wires: estimating parasitics from the placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Measure the tree as built. The derates of the constraints model variation on top of it and would scale every
# arrival by 5%, so they are taken off for this report.
unset_timing_derate

# Collect the clock pins of every register and macro with their clock and rising arrival
proc clock_of {pin} {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {[llength $names] != 1} {
        return ""
    }
    return [lindex $names 0]
}
array set arrival {}
array set sinks {}
set clock_pins [all_registers -clock_pins]
array set macro_pin {}
foreach macro [concat [get_cells -filter "is_memory" *] [get_cells -filter "is_macro" *]] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
        lappend clock_pins $pin
        set macro_pin([get_full_name $pin]) 1
    }
}
# An unused spare flop has its clock pin on its group's tie net and is left out. One that a change has clocked
# is measured like any register.
set spare_pins 0
set clock_pins [lmap pin $clock_pins {
    if {[regexp "^($::env(SPARE_PREFIX)_g\\d+)_\\S+/CLK\$" [get_full_name $pin] -> group]} {
        set net [get_nets -of_objects $pin]
        if {$net ne "" && [get_full_name $net] eq "${group}_lo"} {
            incr spare_pins
            continue
        }
    }
    set pin
}]
puts "info  unused spare flops left out: $spare_pins clock pins on their tie nets"
set unclocked {}
foreach pin $clock_pins {
    set clock [clock_of $pin]
    if {$clock eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set name [get_full_name $pin]
    if {[info exists arrival($name)]} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        puts "FAIL  no arrival at $name"
        exit 1
    }
    set arrival($name) $value
    lappend sinks($clock) $name
}
if {[llength $unclocked]} {
    puts "FAIL  [llength $unclocked] clock pins have no clock or more than one, such as [lrange $unclocked 0 2]"
    exit 1
}
foreach clock {clk_core clk_div2 clk_div4} {
    if {![info exists sinks($clock)]} {
        puts "FAIL  no clock pin of $clock found"
        exit 1
    }
    puts "$clock: [llength $sinks($clock)] register and macro clock pins"
}

# Show the arrival at each divider gate
foreach gate {u_div2_gate u_div4_gate} {
    set pins [get_pins -hierarchical -filter "full_name =~ *$gate*" */GCLK]
    if {[llength $pins] != 1} {
        puts "FAIL  divider gate $gate not found"
        exit 1
    }
    puts [format "info  %s output: arrival %.1f ps" $gate [get_property $pins arrival_max_rise]]
}

# Report insertion delay and skew within each clock
foreach clock {clk_core clk_div2 clk_div4} {
    set ordered [lsort -real -index 1 [lmap name $sinks($clock) {list $name $arrival($name)}]]
    lassign [lindex $ordered 0] earliest_pin earliest
    lassign [lindex $ordered end] latest_pin latest
    set mean [expr {[tcl::mathop::+ {*}[lmap row $ordered {lindex $row 1}]] / [llength $ordered]}]
    set limit [dict get $insertion_limit $clock]
    verdict [expr {$latest <= $limit}] "insertion $clock" [format \
        "%.1f ps latest, %.1f ps mean, %.1f ps earliest (limit %.0f ps, plan %.0f ps %s)" \
        $latest $mean $earliest $limit $insertion_plan [expr {$latest <= $insertion_plan ? "met" : "missed"}]]
    set spread [expr {$latest - $earliest}]
    verdict [expr {$spread <= $skew_limit}] "skew $clock" [format \
        "%.1f ps between the earliest and latest clock pin (limit %.0f ps)" $spread $skew_limit]
    puts "      earliest $earliest_pin, latest $latest_pin"
    set registers [lmap row $ordered {expr {[info exists macro_pin([lindex $row 0])] ? [continue] : [lindex $row 1]}}]
    if {[llength $registers] < [llength $ordered]} {
        puts [format "info  skew %s: %.1f ps between the registers alone, SRAMs at %s ps" $clock \
            [expr {[lindex $registers end] - [lindex $registers 0]}] \
            [join [lmap row $ordered {expr {[info exists macro_pin([lindex $row 0])] ? [format %.0f [lindex $row 1]] : [continue]}}] ", "]]
    }
}

# Judge the shift mode from the same arrivals. In shift mode every register runs on clk_core through the
# open divider gates, whose clock arc is the same in both modes, so clk_core's limits then bind all clock pins.
set ordered [lsort -real [lmap name [array names arrival] {set arrival($name)}]]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
set limit [dict get $insertion_limit clk_core]
verdict [expr {$latest <= $limit}] "insertion clk_core in shift mode" [format \
    "%.1f ps latest over all %d clock pins (limit %.0f ps)" $latest [llength $ordered] $limit]
verdict [expr {$latest - $earliest <= $skew_limit}] "skew clk_core in shift mode" [format \
    "%.1f ps between the earliest and latest of all clock pins (limit %.0f ps)" [expr {$latest - $earliest}] $skew_limit]

# Find the register pairs of every path between clk_core and a divided clock. Each capture's data pins are
# traced back to their launching clock pins, and each launch's outputs forward to the capturing data pins.
# Scan inputs are left out: in shift mode every register runs on clk_core.
proc data_pins {cell} {
    get_pins -of_objects $cell -filter "direction == input && is_clock == 0 && lib_pin_name != SI && lib_pin_name != SE"
}
proc owner_clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    set clocks [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clocks] != 1} {
        return ""
    }
    get_full_name $clocks
}
array set pairs {}
foreach divided {clk_div2 clk_div4} {
    set count 0
    foreach clock_pin $sinks($divided) {
        set cell [get_cells -of_objects [get_pins $clock_pin]]

        # Trace back to the launches
        foreach pin [data_pins $cell] {
            foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
                set start_name [get_full_name $start]
                if {[info exists arrival($start_name)] && [clock_of $start] eq "clk_core"} {
                    set pairs(clk_core,$divided,$start_name,$clock_pin) 1
                }
            }
        }

        # Trace forward to the captures
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
            if {[get_property $end direction] ne "input" || [get_property $end lib_pin_name] in {SI SE}} continue
            set end_clock_pin [owner_clock_pin $end]
            if {$end_clock_pin ne "" && [info exists arrival($end_clock_pin)] &&
                [clock_of [get_pins $end_clock_pin]] eq "clk_core"} {
                set pairs($divided,clk_core,$clock_pin,$end_clock_pin) 1
            }
        }
        incr count
        if {$count % 500 == 0} {
            puts "  $divided: $count of [llength $sinks($divided)] registers traced"
        }
    }
}

# Report the skew of every pair, capture arrival less launch arrival, and list them all in the pairs file
set pairs_file [open $::env(PAIRS_FILE) w]
puts $pairs_file "# corner $corner, layout $::env(LAYOUT_DEF)"
puts $pairs_file "# launch_clock capture_clock skew_ps launch_pin launch_arrival_ps capture_pin capture_arrival_ps"
foreach crossing $crossings {
    lassign $crossing launch_clock capture_clock
    set rows {}
    foreach key [array names pairs "$launch_clock,$capture_clock,*"] {
        lassign [split $key ,] - - launch capture
        lappend rows [list [expr {$arrival($capture) - $arrival($launch)}] $launch $capture]
    }
    if {![llength $rows]} {
        verdict 0 "skew $launch_clock to $capture_clock" "no register pair found"
        continue
    }
    set rows [lsort -real -index 0 $rows]
    foreach row $rows {
        lassign $row skew launch capture
        puts $pairs_file [format "%s %s %.1f %s %.1f %s %.1f" $launch_clock $capture_clock $skew $launch \
            $arrival($launch) $capture $arrival($capture)]
    }
    set lowest [lindex $rows 0 0]
    set highest [lindex $rows end 0]
    set over [llength [lmap row $rows {expr {abs([lindex $row 0]) > $skew_limit ? 1 : [continue]}}]]
    puts "worst pairs $launch_clock to $capture_clock (skew = capture arrival - launch arrival):"
    foreach row [lrange [lsort -real -decreasing -index 0 [lmap row $rows {
            linsert $row 0 [expr {abs([lindex $row 0])}]}]] 0 [expr {$worst_shown - 1}]] {
        lassign $row - skew launch capture
        puts [format "      %7.1f ps  %s (%.1f) -> %s (%.1f)" $skew $launch $arrival($launch) $capture $arrival($capture)]
    }
    verdict [expr {$over == 0}] "skew $launch_clock to $capture_clock" [format \
        "%d pairs, %.1f to %.1f ps, %d beyond %.0f ps" [llength $rows] $lowest $highest $over $skew_limit]
}

# Pair every clock gate with the launches of the paths that end at its enable. The timer does not count a gate
# as a register, so the gates are found by their Liberty cell, and the gate's clock pin stands for the capture.
# The same limit holds as at the register pairs.
set gates [get_cells -filter "is_clock_gate" *]
if {![llength $gates]} {
    puts "FAIL  no clock gate found"
    exit 1
}
array set gate_arrival {}
array set gate_pairs {}
set gate_count {clk_core 0 clk_div2 0 clk_div4 0}
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "is_clock"]
    if {[llength $pin] != 1 || [set clock [clock_of $pin]] eq ""} {
        puts "FAIL  clock gate [get_full_name $gate] has no single clock pin with one clock"
        exit 1
    }
    set gate_pin [get_full_name $pin]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        puts "FAIL  no arrival at $gate_pin"
        exit 1
    }
    set gate_arrival($gate_pin) $value
    dict incr gate_count $clock
    foreach enable [data_pins $gate] {
        foreach start [get_fanin -to $enable -flat -startpoints_only -trace_arcs enabled] {
            set start_name [get_full_name $start]
            if {![info exists arrival($start_name)]} continue
            set launch_clock [clock_of $start]
            if {[list $launch_clock $clock] in $crossings} {
                set gate_pairs($launch_clock,$clock,$start_name,$gate_pin) 1
            }
        }
    }
}
puts "clock gates: [join [lmap {clock count} $gate_count {format "%d on %s" $count $clock}] ", "]"

# Report the skew of every gate pair, gate clock arrival less launch arrival, with the worst pair of each gate
puts $pairs_file "# clock gates: launch_clock gate_clock skew_ps launch_pin launch_arrival_ps gate_clock_pin gate_arrival_ps"
set gate_pair_count 0
foreach crossing $crossings {
    lassign $crossing launch_clock gate_clock
    set rows {}
    foreach key [array names gate_pairs "$launch_clock,$gate_clock,*"] {
        lassign [split $key ,] - - launch gate_pin
        lappend rows [list [expr {$gate_arrival($gate_pin) - $arrival($launch)}] $launch $gate_pin]
    }
    if {![llength $rows]} {
        puts "info  gate skew $launch_clock to $gate_clock: no pair ([dict get $gate_count $gate_clock] clock gates\
            on $gate_clock)"
        continue
    }
    incr gate_pair_count [llength $rows]

    set rows [lsort -real -index 0 $rows]
    array unset gate_rows
    foreach row $rows {
        lassign $row skew launch gate_pin
        puts $pairs_file [format "%s %s %.1f %s %.1f %s %.1f" $launch_clock $gate_clock $skew $launch \
            $arrival($launch) $gate_pin $gate_arrival($gate_pin)]
        lappend gate_rows($gate_pin) $row
    }

    # Show the worst pair of each gate
    set worst {}
    foreach gate_pin [array names gate_rows] {
        set lowest [lindex $gate_rows($gate_pin) 0]
        set highest [lindex $gate_rows($gate_pin) end]
        set row [expr {abs([lindex $lowest 0]) >= abs([lindex $highest 0]) ? $lowest : $highest}]
        lappend worst [list [expr {abs([lindex $row 0])}] {*}$row [llength $gate_rows($gate_pin)] \
            [lindex $lowest 0] [lindex $highest 0]]
    }
    puts "worst pair at each clock gate, $launch_clock to $gate_clock (skew = gate clock arrival - launch arrival):"
    foreach row [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$worst_shown - 1}]] {
        lassign $row - skew launch gate_pin count lowest highest
        puts [format "      %7.1f ps  %s (%.1f) -> %s (%.1f), %d pairs from %.1f to %.1f ps" $skew $launch \
            $arrival($launch) $gate_pin $gate_arrival($gate_pin) $count $lowest $highest]
    }

    set early [llength [lmap row $rows {expr {[lindex $row 0] < -$skew_limit ? 1 : [continue]}}]]
    set late [llength [lmap row $rows {expr {[lindex $row 0] > $skew_limit ? 1 : [continue]}}]]
    verdict [expr {$early + $late == 0}] "gate skew $launch_clock to $gate_clock" [format \
        "%d pairs at %d clock gates, %.1f to %.1f ps, %d beyond %.0f ps (%d early, %d late)" [llength $rows] \
        [array size gate_rows] [lindex $rows 0 0] [lindex $rows end 0] [expr {$early + $late}] $skew_limit \
        $early $late]
}

# Fail when no gate pair is found, because the enables of the staging SRAMs' gates are launched from clk_div2
if {!$gate_pair_count} {
    verdict 0 "gate skew" "no path between clk_core and a divided clock ends at a clock gate"
}

close $pairs_file
puts "every pair is listed in $::env(PAIRS_FILE)"

# Report
if {$failures} {
    puts "clock skew ($corner): FAIL, $failures items"
    exit 1
}
puts "clock skew ($corner): PASS"
