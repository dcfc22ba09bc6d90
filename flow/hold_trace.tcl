# Causes of the hold cells

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN)

# Cell kinds
proc hold_cell {name} {
    regexp {^hold[0-9]+$} $name
}

proc flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Convert names. The database escapes the brackets of an instance name, and the timer does not.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc plain_name {name} {
    string map {\\ ""} $name
}

# Find timer pins by name
proc timer_pins {names} {
    set pins {}
    foreach name $names {
        set slash [string last / $name]
        if {$slash < 0} {
            lappend pins [get_ports $name]
        } else {
            lappend pins [get_pins [db_name [string range $name 0 $slash-1]]/[string range $name $slash+1 end]]
        }
    }
    return $pins
}

# Measure between pins
proc middle {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set object [$block findBTerm $name]
        if {$object eq "NULL"} {
            set object [$block findInst [db_name $name]]
        }
    } else {
        set inst [$block findInst [db_name [string range $name 0 $slash-1]]]
        set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$object eq "NULL"} {
        error "nothing in the database is named $name"
    }
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign [middle $from] from_x from_y
    lassign [middle $to] to_x to_y
    expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Read a clock arrival
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $pin"
    }
    list $clock $early $late
}

# Split the worst hold path to each pin at the fast corner into the terms of the check. A line of the report that is
# not understood stops the run.
proc hold_paths {pins} {
    if {![llength $pins]} {
        return {}
    }
    with_output_to_variable text [list report_checks -path_delay min -scenes fast -format full_clock_expanded \
        -fields {input_pins} -to $pins -group_path_count 1000000 -endpoint_path_count 1 -digits 3]
    set number {(-?[0-9.]+)}
    set paths [dict create]
    foreach report [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        regexp {^(\S+)} $report -> start
        set section launch
        set launch_points {}
        set capture_points {}
        set external ""
        set path [dict create start $start port [string match "*(input port*" $report] reference "" launch_edge 0.0 \
            capture_edge 0.0 uncertainty 0.0 crpr 0.0 hold 0.0]
        foreach line [lrange [split $report \n] 1 end] {
            if {[regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)\\s+\\((\\S+)\\)\$" $line -> delay time name cell]} {
                if {$section eq "done"} {
                    error "unparsed line in the hold path to $start: $line"
                }
                lappend ${section}_points [list $delay $time $name $cell]
            } elseif {$section eq "done"} {
                regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> slack
            } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)\$" $line -> delay time]} {
                dict set path ${section}_edge $time
            } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:\[v^\]\\s+)?(clock source latency|input external delay)\$" \
                $line -> delay time what]} {
                if {$what eq "input external delay"} {
                    set external [llength $launch_points]
                    dict set path external $delay
                }
            } elseif {[regexp "^\\s*$number\\s+data arrival time\$" $line -> time]} {
                set section capture
                dict set path arrival $time
            } elseif {[regexp "^\\s*$number\\s+$number\\s+(clock uncertainty|clock reconvergence pessimism|library hold time)\$" \
                $line -> delay time what]} {
                dict set path [dict get {"clock uncertainty" uncertainty "clock reconvergence pessimism" crpr
                    "library hold time" hold} $what] $delay
            } elseif {[regexp "^\\s*$number\\s+data required time\$" $line -> time]} {
                set section done
                dict set path required $time
            } elseif {![regexp {^\s*$|^(Endpoint|Path Group|Path Type|Corner):|^\s+\(|^\s+Delay\s+Time|^-+$} $line]} {
                error "unparsed line in the hold path to $start: $line"
            }
        }
        if {![info exists slack] || ![llength $launch_points] || ![llength $capture_points]} {
            error "incomplete hold path report from $start"
        }

        # Find the launch point
        if {[dict get $path port]} {
            if {$external eq ""} {
                error "no input delay on the path from port $start"
            }
            dict set path reference [lindex $launch_points $external-1 2]
            dict set path launch [lindex $launch_points $external-1 1]
            set data [lrange $launch_points $external end]
        } else {
            set index [lsearch -exact [lmap point $launch_points {
                set name [lindex $point 2]
                string range $name 0 [string last / $name]-1
            }] $start]
            if {$index < 0} {
                error "no clock pin of $start on its hold path"
            }
            dict set path launch_pin [lindex $launch_points $index 2]
            dict set path launch [lindex $launch_points $index 1]
            dict set path external 0.0
            set data [lrange $launch_points $index+1 end]
        }
        lassign [lindex $capture_points end] - capture capture_pin
        dict set path capture_pin $capture_pin
        dict set path capture $capture

        # Split the data path. A load pin carries the wire delay and an output pin the cell delay.
        dict set path source [lindex $data 0 0]
        set logic 0.0
        set held 0.0
        set cells 0
        set logic_cells 0
        set wire 0.0
        set length 0.0
        set driver [lindex $data 0 2]
        set count [llength $data]
        for {set index 1} {$index < $count} {incr index} {
            lassign [lindex $data $index] delay time name
            set inst [string range $name 0 [string last / $name]-1]
            set next [lindex $data $index+1 2]
            if {$index == $count - 1 || [string range $next 0 [string last / $next]-1] eq $inst} {
                set wire [expr {$wire + $delay}]
                set length [expr {$length + [distance $driver $name]}]
            } elseif {[hold_cell $inst]} {
                set held [expr {$held + $delay}]
                incr cells
                set driver $name
            } else {
                set logic [expr {$logic + $delay}]
                incr logic_cells
                set driver $name
            }
        }
        set end [lindex $data end 2]
        dict set path end $end
        dict set path logic $logic
        dict set path logic_cells $logic_cells
        dict set path held $held
        dict set path cells $cells
        dict set path wire $wire
        dict set path length $length
        dict set path slack $slack

        # Check the sum of the terms
        set arrival [expr {[dict get $path launch] + [dict get $path external] + [dict get $path source] + $logic + \
            $held + $wire}]
        set required [expr {$capture + [dict get $path uncertainty] + [dict get $path crpr] + [dict get $path hold]}]
        if {abs($arrival - [dict get $path arrival]) > 0.02 || abs($required - [dict get $path required]) > 0.02} {
            error [format "terms of the hold path to %s do not add up: arrival %.3f against %.3f, required %.3f against %.3f" \
                $end $arrival [dict get $path arrival] $required [dict get $path required]]
        }
        dict set paths $end $path
        unset slack
    }
    return $paths
}

# Class a load pin as the hold cell report does
proc load_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        regsub {_in(\[\d+\])?$} $pin {} pin
        regsub {\[\d+\]$} $pin {} pin
        return "sram $pin"
    }
    if {[string match SDF* [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan link" : ($pin eq "SE" ? "scan enable" : "register")}]
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gate"
    }
    return ""
}

# Follow a net to its endpoints
proc reached_endpoints {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list "output port" [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set class [load_class $iterm]
            if {$class ne ""} {
                lappend found [list $class [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# Find paths from input ports
proc from_input_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Class a hold cell. A cell on a path from an input port is a port cell, and any other takes the one class of the
# endpoints that it reaches.
proc cell_class {inst} {
    set reached [reached_endpoints [[$inst findITerm Y] getNet]]
    set classes [lsort -unique [lmap entry $reached {lindex $entry 0}]]
    if {[from_input_port [[$inst findITerm A] getNet]]} {
        set class "input port"
    } elseif {[llength $classes] == 1} {
        set class [lindex $classes 0]
    } else {
        set class [expr {[llength $classes] ? "mixed" : "none"}]
    }
    list $class [lmap entry $reached {lindex $entry 1}]
}

# Read every endpoint's hold slack
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach mode {functional shift} {
        if {$mode eq "shift"} {
            set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
            set pins [get_pins */SI]
        } else {
            set pins [all_registers -data_pins]
        }
        with_output_to_variable text [list report_checks -path_delay min -scenes fast -format end -to $pins \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach line [split $text \n] {
            if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
                dict set slacks $pin $slack
            }
        }
    }
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
    return $slacks
}

# Hold cells of the later stage
if {$::env(TRACE_STEP) eq "cells"} {
    # Read the stage's wires
    if {$::env(SPEF_FILE) ne ""} {
        read_spef $::env(SPEF_FILE)
        set wires $::env(SPEF_FILE)
    } else {
        set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        global_route -allow_congestion
        estimate_parasitics -global_routing
        set wires "global-route estimates"
    }

    # Class the hold cells
    set class_cells [dict create]
    set class_endpoints [dict create]
    set sram_cells [dict create]
    foreach inst [$block getInsts] {
        if {![hold_cell [$inst getName]]} continue
        lassign [cell_class $inst] class reached
        dict incr class_cells $class
        foreach name $reached {
            dict set class_endpoints $class $name 1
        }
        if {[string match "sram *" $class]} {
            foreach sram [lsort -unique [lmap name $reached {lindex [split $name /] 0}]] {
                dict incr sram_cells $sram
            }
        }
    }
    puts "hold trace: [tcl::mathop::+ {*}[dict values $class_cells]] hold cells in $::env(INPUT_DB), timed on $wires"

    # Time the padded endpoints
    set names [lsort -unique [concat {*}[lmap {class pins} $class_endpoints {dict keys $pins}]]]
    set shift [lsearch -all -inline -glob $names */SI]
    set paths [hold_paths [timer_pins [lsearch -all -inline -not -glob $names */SI]]]
    set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
    set paths [dict merge $paths [hold_paths [timer_pins $shift]]]
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
    puts "hold trace: [llength $names] padded endpoints, [dict size $paths] of them timed"

    # Save them for the trace
    set file [open $::env(TRACE_FILE) w]
    puts $file "# Hold cells of $::env(INPUT_DB) by endpoint, written by flow/hold_trace.tcl"
    puts $file [list database $::env(INPUT_DB) $wires]
    dict for {class count} $class_cells {
        puts $file [list cells $class $count]
    }
    dict for {sram count} $sram_cells {
        puts $file [list sram_cells $sram $count]
    }
    dict for {class pins} $class_endpoints {
        foreach name [dict keys $pins] {
            if {[dict exists $paths $name]} {
                set path [dict get $paths $name]
                puts $file [list endpoint $class $name [dict get $path cells] [dict get $path held] [dict get $path slack]]
            } else {
                puts $file [list endpoint $class $name - - -]
            }
        }
    }
    close $file
    puts "hold trace: written to $::env(TRACE_FILE)"
    exit
}

# Causes before repair

# Read the saved hold cells
set cells_db ""
set class_cells [dict create]
set sram_cells [dict create]
set padded [dict create]
set file [open $::env(TRACE_FILE)]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        database {
            lassign $line - cells_db cells_wires
        }
        cells {
            dict set class_cells [lindex $line 1] [lindex $line 2]
        }
        sram_cells {
            dict set sram_cells [lindex $line 1] [lindex $line 2]
        }
        endpoint {
            lassign $line - class name count delay slack
            dict set padded $class $name [dict create cells $count delay $delay slack $slack]
        }
        "" - "#" {}
        default {
            if {![string match "#*" $line]} {
                error "unparsed line in $::env(TRACE_FILE): $line"
            }
        }
    }
}
close $file
if {$cells_db eq ""} {
    error "$::env(TRACE_FILE) names no database"
}
puts "hold trace: [tcl::mathop::+ {*}[dict values $class_cells]] hold cells of $cells_db, traced in $::env(INPUT_DB)"

# Time the leaves as the stitch stage does. It orders the chains by the arrival of one flop per leaf on placement
# estimates.
estimate_parasitics -placement
set stitch_leaf [dict create]
foreach inst [$block getInsts] {
    if {![flop $inst]} continue
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $stitch_leaf $leaf]} {
        lassign [clock_arrival [$inst getName]/CLK fast] clock early late
        dict set stitch_leaf $leaf [expr {($early + $late) / 2}]
    }
}
puts "hold trace: [dict size $stitch_leaf] clock leaves timed on placement estimates"

# Estimate wires from global routes
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing

# Time every flop's clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![flop $inst]} continue
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    lassign [clock_arrival $name/CLK fast] clock fast_early fast_late
    lassign [clock_arrival $name/CLK slow] - slow_early slow_late
    dict set flops [plain_name $name] [dict create clock $clock leaf [$net getName] \
        driver [plain_name [[[$net getFirstOutput] getInst] getName]] fast [expr {($fast_early + $fast_late) / 2}] \
        slow [expr {($slow_early + $slow_late) / 2}] slow_early $slow_early slow_late $slow_late \
        fast_early $fast_early fast_late $fast_late]
}
puts "hold trace: [dict size $flops] flops timed on global-route estimates"

# Find the registers' mid arrival
set clock_port $::env(CLOCK_PORT)
set registers [dict filter $flops script {name flop} {expr {[dict get $flop clock] eq $clock_port}}]
foreach scene {slow fast} {
    set early [tcl::mathfunc::min {*}[lmap flop [dict values $registers] {dict get $flop ${scene}_early}]]
    set late [tcl::mathfunc::max {*}[lmap flop [dict values $registers] {dict get $flop ${scene}_late}]]
    set register_mid($scene) [expr {($early + $late) / 2}]
    set register_span($scene) [list $early $late]
}
set clock_means [dict create]
foreach clock [all_clocks] {
    dict set clock_means [get_name $clock] [mean_clock_arrival [get_name $clock] fast]
}

# Time the SRAM clocks
set srams [dict create]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name [$inst getName]]
    set net [[$inst findITerm clk] getNet]
    set buffer [[$net getFirstOutput] getInst]
    set feed [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    lassign [clock_arrival [$inst getName]/clk fast] - fast_early fast_late
    lassign [clock_arrival [$inst getName]/clk slow] - slow_early slow_late
    with_output_to_variable text [list report_checks -path_delay min -scenes fast -format end \
        -from [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    set out [tcl::mathfunc::min {*}[regexp -all -inline -line {\S+(?= \((?:VIOLATED|MET)\)$)} $text]]
    dict set srams $name [dict create buffer [plain_name [$buffer getName]] feed [plain_name [$feed getName]] \
        fast [expr {($fast_early + $fast_late) / 2}] slow [expr {($slow_early + $slow_late) / 2}] out $out]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend sram_pins $pin
        }
    }
}

# Find the scan links
set links [dict create]
foreach inst [$block getInsts] {
    if {![flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    set source ""
    for {set depth 0} {$depth < 16 && $net ne "NULL" && $source eq ""} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [[$net getFirstOutput] getInst]
        if {[flop $driver]} {
            set source [plain_name [$driver getName]]
        } elseif {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$source eq ""} {
        error "no flop or port found behind [$inst getName]/SI"
    }
    dict set links [plain_name [$inst getName]] $source
}

# Sort the padded endpoints by class
set padded_names [dict create]
dict for {class pins} $padded {
    dict set padded_names $class [dict keys $pins]
}
proc class_names {padded_names pattern} {
    set names {}
    dict for {class list} $padded_names {
        if {[string match $pattern $class]} {
            lappend names {*}$list
        }
    }
    lsort -unique $names
}
set port_names [class_names $padded_names "input port"]
set register_names [class_names $padded_names register]
set scan_names [class_names $padded_names "scan link"]

# Time the endpoints
proc time_endpoints {sram_pins port_names register_names scan_names} {
    set slacks [endpoint_slacks]
    set timed [dict create slacks $slacks]
    dict set timed sram [hold_paths $sram_pins]
    dict set timed port [hold_paths [timer_pins [lsearch -all -inline -not -glob $port_names */SI]]]
    dict set timed register [hold_paths [timer_pins $register_names]]
    set port_scan_names [lsearch -all -inline -glob $port_names */SI]
    set missing [lmap pin [dict keys $slacks] {
        expr {[string match */SI $pin] && $::env(HOLD_MARGIN) - [dict get $slacks $pin] > 0 ? $pin : [continue]}}]
    set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
    set scan_paths [hold_paths [timer_pins [lsort -unique [concat $scan_names $port_scan_names $missing]]]]
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
    dict set timed scan $scan_paths
    dict set timed port [dict merge [dict get $timed port] \
        [dict filter $scan_paths script {pin path} {expr {$pin in $port_scan_names}}]]
    set short [llength [lmap slack [dict values $slacks] {expr {$slack < $::env(HOLD_MARGIN) ? 1 : [continue]}}]]
    puts "hold trace: [dict size $slacks] register and SRAM inputs timed, $short short of the margin"
    return $timed
}
set stitched [time_endpoints $sram_pins $port_names $register_names $scan_names]

# Time them again after the setup repair. The repair stage's setup repair resizes registers and drivers and adds hold
# cells of its own before the hold repair runs, so it is repeated here.
proc hold_cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[hold_cell [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
set repaired [time_endpoints $sram_pins $port_names $register_names $scan_names]
set repaired_slacks [dict get $repaired slacks]

# Repeat the hold repair by pass. The passes of the flow's repair_hold are run one at a time, so that the cells of
# each are known.
set replica_cells [dict create]
set replica_endpoints [dict create]
set known [dict create]
foreach pass {setup functional shift} {
    if {$pass ne "setup"} {
        unset_dont_use $::env(HOLD_CELLS)
        if {$pass eq "shift"} {
            set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
        }
        repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_OPTIONS)
        set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
        set_dont_use $::env(HOLD_CELLS)
    }
    set added 0
    foreach name [dict keys [hold_cell_names]] {
        if {[dict exists $known $name]} continue
        dict set known $name 1
        lassign [cell_class [$block findInst $name]] class reached
        dict incr replica_cells [list $class $pass]
        foreach endpoint $reached {
            dict set replica_endpoints $class $endpoint 1
        }
        incr added
    }
    puts "hold trace: the repeated $pass repair added $added hold cells"
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set after_slacks [endpoint_slacks]

# Report
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return ""
    }
    set half [expr {$count / 2}]
    expr {$count % 2 ? [lindex $values $half] : ([lindex $values $half-1] + [lindex $values $half]) / 2.0}
}
proc spread {values} {
    set values [lsort -real [lmap value $values {expr {$value eq "" ? [continue] : $value}}]]
    if {![llength $values]} {
        return "-"
    }
    format "%.1f / %.1f / %.1f" [lindex $values 0] [median $values] [lindex $values end]
}
proc cell {value {format %.1f}} {
    expr {$value eq "" ? "-" : [format $format $value]}
}
proc need {path} {
    expr {$::env(HOLD_MARGIN) - [dict get $path slack]}
}
proc skew {path} {
    expr {[dict get $path capture] - [dict get $path launch]}
}
proc data_delay {path} {
    expr {[dict get $path external] + [dict get $path source] + [dict get $path logic] + [dict get $path held] + \
        [dict get $path wire]}
}
proc column {rows key} {
    lmap row [dict values $rows] {dict get $row $key}
}
proc count_if {values test} {
    llength [lmap value $values {expr {$value ne "" && [expr "$value $test"] ? 1 : [continue]}}]
}

# Gather the padded endpoints
set endpoint_rows [dict create]
dict for {class pins} $padded {
    dict for {name final} $pins {
        set row [dict create class $class cells "" delay "" final "" less "" need "" need_repaired "" after ""]
        if {[dict get $final slack] ne "-"} {
            dict set row cells [dict get $final cells]
            dict set row delay [dict get $final delay]
            dict set row final [dict get $final slack]
            dict set row less [expr {[dict get $final slack] - [dict get $final delay]}]
        }
        foreach {key slacks} [list need [dict get $stitched slacks] need_repaired $repaired_slacks after $after_slacks] {
            if {[dict exists $slacks $name]} {
                dict set row $key [expr {$key eq "after" ? [dict get $slacks $name] : $margin - [dict get $slacks $name]}]
            }
        }
        dict set endpoint_rows $class $name $row
    }
}
proc class_rows {endpoint_rows pattern} {
    set found [dict create]
    dict for {class rows} $endpoint_rows {
        if {[string match $pattern $class]} {
            set found [dict merge $rows $found]
        }
    }
    return $found
}

set report [open $::env(REPORT_FILE) w]
puts $report "Hold cells of $cells_db (timed on $cells_wires), traced in $::env(INPUT_DB)"
puts $report ""
puts $report "Hold is timed at the fast corner. The stitched layout is timed on global-route estimates as the repair stage"
puts $report "times it, then again after the repair stage's setup repair and after its hold repair, both repeated here."
puts $report "Need is the hold margin ($margin ps) less the slack, the delay that the hold repair has to add. Padded endpoints"
puts $report "are those that a hold cell of the later stage reaches, classed as the hold cell report classes them. Final slack"
puts $report "less cells is the final slack less the delay of the hold cells on the final worst path. Times are in ps and"
puts $report "lengths in um."
puts $report ""

# Summarize the classes
puts $report "Classes"
puts $report [format "%-12s %6s %8s %8s %8s %24s %8s %6s %8s %8s" class cells padded "miss" "miss" \
    "need before hold repair" "slack" "path" "final" "less"]
puts $report [format "%-12s %6s %8s %8s %8s %24s %8s %6s %8s %8s" "" "" "" stitched "before" "min / median / max" \
    "after" cells slack cells]
puts $report [format "%-12s %6s %8s %8s %8s %24s %8s %6s %8s %8s" "" "" "" "" "repair" "" "repair" median median median]
foreach {label pattern} {"SRAM inputs" "sram *" "scan links" "scan link" "input ports" "input port" registers register} {
    set rows [class_rows $endpoint_rows $pattern]
    set cells [tcl::mathop::+ 0 {*}[lmap {class count} $class_cells {expr {[string match $pattern $class] ? $count : [continue]}}]]
    puts $report [format "%-12s %6d %8d %8d %8d %24s %8s %6s %8s %8s" $label $cells [dict size $rows] \
        [count_if [column $rows need] "> 0"] [count_if [column $rows need_repaired] "> 0"] \
        [spread [column $rows need_repaired]] [cell [median [column $rows after]]] [cell [median [column $rows cells]] %.0f] \
        [cell [median [column $rows final]]] [cell [median [column $rows less]]]]
}
foreach class [lsort [dict keys $class_cells]] {
    if {![regexp {^(sram |scan link|input port|register)} $class]} {
        puts $report [format "%-12s %6d %8d   not traced" $class [dict get $class_cells $class] \
            [dict size [dict get $padded $class]]]
    }
}
set short [llength [lmap slack [dict values $repaired_slacks] {expr {$slack < $margin ? 1 : [continue]}}]]
puts $report "After the setup repair $short register and SRAM inputs in all are short of the margin."
puts $report ""

# Summarize the repeated repair
puts $report "Hold repair repeated on the stitched layout"
puts $report [format "%-12s %8s %10s %8s %8s %10s %10s" class setup functional shift total endpoints "of them"]
puts $report [format "%-12s %8s %10s %8s %8s %10s %10s" "" cells cells cells cells reached short]
set totals [dict create setup 0 functional 0 shift 0]
foreach class [lsort [dict keys $replica_endpoints]] {
    set counts [lmap pass {setup functional shift} {
        expr {[dict exists $replica_cells [list $class $pass]] ? [dict get $replica_cells [list $class $pass]] : 0}}]
    set reached [dict keys [dict get $replica_endpoints $class]]
    set reached_short [llength [lmap name $reached {
        expr {[dict exists $repaired_slacks $name] && [dict get $repaired_slacks $name] < $margin ? 1 : [continue]}}]]
    puts $report [format "%-12s %8d %10d %8d %8d %10d %10d" $class {*}$counts [tcl::mathop::+ {*}$counts] \
        [llength $reached] $reached_short]
    foreach pass {setup functional shift} value $counts {
        dict incr totals $pass $value
    }
}
puts $report [format "%-12s %8d %10d %8d %8d" total {*}[dict values $totals] [tcl::mathop::+ {*}[dict values $totals]]]
puts $report "Short counts the reached endpoints short of the margin before the hold repair, after the setup repair. The hold"
puts $report "repair pads the others too, where a cell in front of a branch delays every load behind it or where it pads"
puts $report "endpoints that meet hold by its own reckoning."
set after_short [llength [lmap slack [dict values $after_slacks] {expr {$slack < $margin ? 1 : [continue]}}]]
puts $report "After the repeated hold repair $after_short register and SRAM inputs are short of the margin."
puts $report ""

# Summarize the SRAM clocks
lassign $register_span(slow) slow_early slow_late
lassign $register_span(fast) fast_early fast_late
puts $report "SRAM clocks"
puts $report [format "Registers of %s are clocked %.1f to %.1f ps at the slow corner (mid %.1f) and %.1f to %.1f ps at the" \
    $clock_port $slow_early $slow_late $register_mid(slow) $fast_early $fast_late]
puts $report [format "fast corner (mid %.1f, mean %.1f). The tree stage aims the SRAMs %s ps ahead of the mid at the slow" \
    $register_mid(fast) [dict get $clock_means $clock_port] $::env(SRAM_CLOCK_LEAD)]
puts $report "corner. Lead is the registers' mid less the SRAM's own mid arrival. Miss counts the inputs short of the margin"
puts $report "stitched and before the hold repair, and hold out is the worst hold slack of the paths out of the SRAM, stitched."
puts $report [format "%-50s %-20s %-24s %7s %7s %7s %7s %7s %6s %6s %6s %6s %6s" SRAM "clock buffer" "fed by" "slow" "fast" \
    "lead" "lead" "hold" inputs "miss" "miss" padded cells]
puts $report [format "%-50s %-20s %-24s %7s %7s %7s %7s %7s %6s %6s %6s %6s %6s" "" "" "" "" "" "slow" "fast" out "" stitch \
    before "" ""]
set traced_srams [dict create]
set sram_rows [class_rows $endpoint_rows "sram *"]
dict for {sram clock} $srams {
    set inputs 0
    set missing 0
    set missing_repaired 0
    set padded_pins 0
    dict for {name path} [dict get $stitched sram] {
        if {[string first "$sram/" $name] != 0} continue
        incr inputs
        set short_stitched [expr {[need $path] > 0}]
        set short_repaired [expr {[need [dict get $repaired sram $name]] > 0}]
        incr missing $short_stitched
        incr missing_repaired $short_repaired
        incr padded_pins [dict exists $sram_rows $name]
        if {[dict exists $sram_rows $name] || $short_stitched || $short_repaired} {
            dict lappend traced_srams $sram $name
        }
    }
    puts $report [format "%-50s %-20s %-24s %7.1f %7.1f %7.1f %7.1f %7.1f %6d %6d %6d %6d %6s" $sram [dict get $clock buffer] \
        [dict get $clock feed] [dict get $clock slow] [dict get $clock fast] \
        [expr {$register_mid(slow) - [dict get $clock slow]}] [expr {$register_mid(fast) - [dict get $clock fast]}] \
        [dict get $clock out] $inputs $missing $missing_repaired $padded_pins [expr {[dict exists $sram_cells $sram] ? [dict get $sram_cells $sram] : 0}]]
}
puts $report "A cell in front of both banks of one data half counts for each. [llength $sram_pins] SRAM inputs in all, [dict size \
    [dict get $stitched sram]] of them with a hold check."
puts $report ""

# Spread the SRAM hold terms
set terms {
    "launching register clock, early" {dict get $path launch}
    "launching register clock, mid" {dict get $flops [dict get $path start] fast}
    "SRAM clock, late" {dict get $path capture}
    "SRAM clock less launch clock" {skew $path}
    "reconvergence credit" {dict get $path crpr}
    "hold uncertainty" {dict get $path uncertainty}
    "library hold time" {dict get $path hold}
    "clock to output" {dict get $path source}
    "logic" {dict get $path logic}
    "logic cells" {dict get $path logic_cells}
    "wire" {dict get $path wire}
    "wire length, um" {dict get $path length}
    "data path" {data_delay $path}
    "need, stitched" {need $path}
    "clock to output, before hold repair" {dict get $before source}
    "logic, before hold repair" {dict get $before logic}
    "need, before hold repair" {need $before}
    "slack after hold repair" {expr {[dict exists $after_slacks $name] ? [dict get $after_slacks $name] : ""}}
    "hold cells, final path" {expr {[dict exists $sram_rows $name] ? [dict get $sram_rows $name cells] : ""}}
    "hold cell delay, final path" {expr {[dict exists $sram_rows $name] ? [dict get $sram_rows $name delay] : ""}}
    "final slack" {expr {[dict exists $sram_rows $name] ? [dict get $sram_rows $name final] : ""}}
    "final slack less cells" {expr {[dict exists $sram_rows $name] ? [dict get $sram_rows $name less] : ""}}
}
puts $report "SRAM hold terms over the inputs that took a cell or miss hold, stitched unless named"
dict for {sram names} $traced_srams {
    set launchers [lsort -unique [lmap name $names {dict get $stitched sram $name start}]]
    puts $report [format "%s: %d inputs from %d launching registers" $sram [llength $names] [llength $launchers]]
    foreach {term script} $terms {
        set values [lmap name $names {
            set path [dict get $stitched sram $name]
            set before [dict get $repaired sram $name]
            eval $script
        }]
        puts $report [format "    %-38s %24s" $term [spread $values]]
    }
}
puts $report ""

# Summarize the scan links
set link_rows [dict create]
set scan_rows [class_rows $endpoint_rows "scan link"]
dict for {capture launch} $links {
    set name $capture/SI
    if {![dict exists $flops $launch]} continue
    set launch_clock [dict get $flops $launch]
    set capture_clock [dict get $flops $capture]
    set need [expr {$margin - [dict get $stitched slacks $name]}]
    set need_repaired [expr {$margin - [dict get $repaired_slacks $name]}]
    dict set link_rows $name [dict create launch $launch \
        same [expr {[dict get $launch_clock leaf] eq [dict get $capture_clock leaf]}] padded [dict exists $scan_rows $name] \
        later [expr {[dict get $capture_clock fast] - [dict get $launch_clock fast]}] \
        stitch_later [expr {[dict get $stitch_leaf [dict get $capture_clock leaf]] - [dict get $stitch_leaf [dict get $launch_clock leaf]]}] \
        length [distance $launch $capture] need $need need_repaired $need_repaired after [dict get $after_slacks $name] \
        skew "" crpr ""]
    if {[dict exists $stitched scan $name]} {
        dict set link_rows $name skew [skew [dict get $stitched scan $name]]
        dict set link_rows $name crpr [dict get $stitched scan $name crpr]
    }
}
puts $report "Scan links"
puts $report "Later is the capture flop's mid clock arrival less the launch flop's on global-route estimates. Stitch later is"
puts $report "the same for the two leaves, timed at one flop each on placement estimates, as release 1.2's stitch stage ordered"
puts $report "them. Links from a scan input port belong to the input ports."
puts $report [format "%-28s %7s %7s %7s %7s %7s %22s %22s %22s" links count "miss" "miss" padded "padded," "length" \
    "need before hold rep" "later"]
puts $report [format "%-28s %7s %7s %7s %7s %7s %22s %22s %22s" "" "" stitch before "" "met" "min / median / max" \
    "padded, min/med/max" "padded, min/med/max"]
set between [dict filter $link_rows script {name row} {expr {![dict get $row same]}}]
foreach {label rows} [list "all" $link_rows \
    "inside a leaf" [dict filter $link_rows script {name row} {dict get $row same}] \
    "between leaves" $between \
    "between, capture later" [dict filter $between script {name row} {expr {[dict get $row later] > 0}}] \
    "between, later by over 5 ps" [dict filter $between script {name row} {expr {[dict get $row later] > 5}}] \
    "between, stitch later" [dict filter $between script {name row} {expr {[dict get $row stitch_later] > 0}}]] {
    set padded_rows [dict filter $rows script {name row} {dict get $row padded}]
    puts $report [format "%-28s %7d %7d %7d %7d %7d %22s %22s %22s" $label [dict size $rows] \
        [count_if [column $rows need] "> 0"] [count_if [column $rows need_repaired] "> 0"] [dict size $padded_rows] \
        [count_if [column $padded_rows need_repaired] "<= 0"] [spread [column $rows length]] \
        [spread [column $padded_rows need_repaired]] [spread [column $padded_rows later]]]
}
puts $report ""
set between_padded [dict filter $between script {name row} {dict get $row padded}]
puts $report [format "%-28s %24s %24s %24s %24s %24s" "between leaves" "later" "stitch later" "later less stitch later" \
    "skew" "reconvergence credit"]
foreach {label rows} [list "all links" $between "padded links" $between_padded] {
    puts $report [format "%-28s %24s %24s %24s %24s %24s" $label [spread [column $rows later]] \
        [spread [column $rows stitch_later]] \
        [spread [lmap row [dict values $rows] {expr {[dict get $row later] - [dict get $row stitch_later]}}]] \
        [spread [column $rows skew]] [spread [column $rows crpr]]]
}
puts $report "Skew is the capture clock (late) less the launch clock (early) on the hold path, for the links timed in full."
puts $report ""
puts $report [format "%-28s %7s %7s %7s %7s %24s %24s %24s" "between leaves, by later" links "miss" padded "share" \
    "need before hold rep" "need before hold rep" "slack after hold rep"]
puts $report [format "%-28s %7s %7s %7s %7s %24s %24s %24s" "" "" before "" "%" "padded, min/med/max" \
    "not padded, min/med/max" "padded, min/med/max"]
foreach {label low high} {"below -10" -1e9 -10 "-10 to -5" -10 -5 "-5 to 0" -5 0 "0 to 5" 0 5 "5 to 10" 5 10 \
    "10 and over" 10 1e9} {
    set rows [dict filter $between script {name row} {expr {[dict get $row later] >= $low && [dict get $row later] < $high}}]
    set padded_rows [dict filter $rows script {name row} {dict get $row padded}]
    set other_rows [dict filter $rows script {name row} {expr {![dict get $row padded]}}]
    puts $report [format "%-28s %7d %7d %7d %7s %24s %24s %24s" $label [dict size $rows] \
        [count_if [column $rows need_repaired] "> 0"] [dict size $padded_rows] \
        [expr {[dict size $rows] ? [format %.1f [expr {100.0 * [dict size $padded_rows] / [dict size $rows]}]] : "-"}] \
        [spread [column $padded_rows need_repaired]] [spread [column $other_rows need_repaired]] \
        [spread [column $padded_rows after]]]
}
puts $report ""

# Summarize the input ports
set port_paths [dict get $stitched port]
puts $report "Input ports"
puts $report "The input delays count from a reference register near the clock's mean arrival. Reference is its clock (early),"
puts $report "capture the port register's clock (late), mid less mean the port register's mid arrival less the mean of its"
puts $report "clock's registers, and data path the delay from the port to the register."
set port_rows [dict create]
set port_final [class_rows $endpoint_rows "input port"]
dict for {name path} $port_paths {
    set flop_clock [dict get $flops [string range $name 0 [string last / $name]-1]]
    set clock [dict get $flop_clock clock]
    regsub {\[\d+\]$} [dict get $path start] {} group
    set row [dict get $port_final $name]
    dict set row group $group
    dict set row leaf [dict get $flop_clock driver]
    dict set row port [dict get $path start]
    dict set row reference [dict get $path launch]
    dict set row reference_pin [dict get $path reference]
    dict set row capture [dict get $path capture]
    dict set row capture_spread [expr {[dict get $path capture] - [dict get $flop_clock fast]}]
    dict set row mid_less_mean [expr {[dict get $flop_clock fast] - [dict get $clock_means $clock]}]
    dict set row data [data_delay $path]
    dict set row hold [dict get $path hold]
    dict set port_rows $name $row
}
foreach reference [lsort -unique [column $port_rows reference_pin]] {
    set reference_flop [dict get $flops [string range $reference 0 [string last / $reference]-1]]
    set rows [dict filter $port_rows script {name row} {expr {[dict get $row reference_pin] eq $reference}}]
    puts $report [format "Reference %s of %s: %s ps early, mid %.1f ps against a mean of %.1f ps, for %d endpoints" \
        $reference [dict get $reference_flop clock] [join [lsort -unique [lmap value [column $rows reference] {format %.1f $value}]] ", "] \
        [dict get $reference_flop fast] [dict get $clock_means [dict get $reference_flop clock]] [dict size $rows]]
}
puts $report "Late less mid is the capture clock's late arrival less its mid arrival."
foreach {title key} {"by port group" group "by clock leaf" leaf} {
    puts $report ""
    puts $report [format "%-26s %6s %6s %8s %8s %8s %8s %8s %8s %22s %22s %8s" $title padded cells capture "late less" \
        "mid less" data hold "slack" "need stitched" "need before hold rep" "less"]
    puts $report [format "%-26s %6s %6s %8s %8s %8s %8s %8s %8s %22s %22s %8s" "" "" "" median "mid md" "mean md" median \
        median "after md" "min / median / max" "min / median / max" "cells md"]
    foreach value [lsort -unique [column $port_rows $key]] {
        set rows [dict filter $port_rows script {name row} {expr {[dict get $row $key] eq $value}}]
        puts $report [format "%-26s %6d %6s %8s %8s %8s %8s %8s %8s %22s %22s %8s" $value [dict size $rows] \
            [tcl::mathop::+ 0 {*}[lmap value [column $rows cells] {expr {$value eq "" ? [continue] : $value}}]] \
            [cell [median [column $rows capture]]] [cell [median [column $rows capture_spread]]] \
            [cell [median [column $rows mid_less_mean]]] \
            [cell [median [column $rows data]]] [cell [median [column $rows hold]]] [cell [median [column $rows after]]] \
            [spread [column $rows need]] [spread [column $rows need_repaired]] [cell [median [column $rows less]]]]
    }
}
puts $report ""

# Summarize the registers
puts $report "Registers"
puts $report "Skew is the capture clock (late) less the launch clock (early), later the same between mid arrivals."
set register_rows [dict create]
set register_final [class_rows $endpoint_rows register]
dict for {name path} [dict get $stitched register] {
    set capture_clock [dict get $flops [string range $name 0 [string last / $name]-1]]
    set row [dict get $register_final $name]
    dict set row unit [lindex [split $name .] 0]
    dict set row start [dict get $path start]
    dict set row same 0
    dict set row later ""
    if {![dict get $path port]} {
        set launch_clock [dict get $flops [dict get $path start]]
        dict set row same [expr {[dict get $launch_clock leaf] eq [dict get $capture_clock leaf]}]
        dict set row later [expr {[dict get $capture_clock fast] - [dict get $launch_clock fast]}]
    }
    dict set row skew [skew $path]
    dict set row crpr [dict get $path crpr]
    dict set row data [data_delay $path]
    dict set row hold [dict get $path hold]
    dict set register_rows $name $row
}
puts $report [format "%-22s %6s %5s %22s %22s %22s %22s %22s %8s" "" padded same skew later "data path" \
    "need before hold rep" "slack after hold rep" less]
puts $report [format "%-22s %6s %5s %22s %22s %22s %22s %22s %8s" "" "" leaf "min / median / max" "min / median / max" \
    "min / median / max" "min / median / max" "min / median / max" "cells md"]
foreach unit [concat all [lsort -unique [column $register_rows unit]]] {
    set rows [expr {$unit eq "all" ? $register_rows :
        [dict filter $register_rows script {name row} {expr {[dict get $row unit] eq $unit}}]}]
    puts $report [format "%-22s %6d %5d %22s %22s %22s %22s %22s %8s" $unit [dict size $rows] \
        [tcl::mathop::+ 0 {*}[column $rows same]] [spread [column $rows skew]] [spread [column $rows later]] \
        [spread [column $rows data]] [spread [column $rows need_repaired]] [spread [column $rows after]] \
        [cell [median [column $rows less]]]]
}
puts $report ""

# List the traced endpoints
puts $report "Detail"
puts $report ""
puts $report "SRAM inputs that took a cell or miss hold: the launching register, its clock leaf and its clock (early), the"
puts $report "SRAM clock (late), the reconvergence credit, library hold time, clock to output, logic, wire delay and length and"
puts $report "the need, all stitched, then the need before the hold repair, the slack after it, and the final cells, their"
puts $report "delay and the final slack"
puts $report [format "%-56s %-48s %-24s %7s %7s %6s %6s %6s %6s %6s %6s %7s %7s %7s %3s %6s %7s" pin "launching register" \
    leaf launch sram crpr hold clk-q logic wire um need "need b" after cells delay final]
dict for {sram names} $traced_srams {
    foreach name [lsort -dictionary $names] {
        set path [dict get $stitched sram $name]
        set start [dict get $path start]
        set row [expr {[dict exists $sram_rows $name] ? [dict get $sram_rows $name] : [dict create cells "" delay "" final ""]}]
        puts $report [format "%-56s %-48s %-24s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %7.1f %7.1f %7s %3s %6s %7s" \
            $name $start [dict get $flops $start driver] [dict get $path launch] [dict get $path capture] \
            [dict get $path crpr] [dict get $path hold] [dict get $path source] [dict get $path logic] \
            [dict get $path wire] [dict get $path length] [need $path] [need [dict get $repaired sram $name]] \
            [cell [dict get $after_slacks $name]] [cell [dict get $row cells] %d] [cell [dict get $row delay]] \
            [cell [dict get $row final]]]
    }
}
puts $report ""

puts $report "Scan links that took a cell or miss hold: the launch flop, whether the two flops share a leaf, their mid"
puts $report "arrivals, later and stitch later, the link length, the need stitched and before the hold repair, the slack after"
puts $report "it, and the final cells and their delay"
puts $report [format "%-56s %-56s %5s %7s %7s %7s %7s %6s %6s %6s %7s %7s %7s %3s %6s" "scan input" "launch flop" same \
    launch capture later stitch skew crpr um need "need b" after cells delay]
dict for {name row} [dict filter $link_rows script {name row} {
    expr {[dict get $row padded] || [dict get $row need] > 0 || [dict get $row need_repaired] > 0}}] {
    set launch [dict get $row launch]
    set capture [string range $name 0 [string last / $name]-1]
    set final [expr {[dict exists $scan_rows $name] ? [dict get $scan_rows $name] : [dict create cells "" delay ""]}]
    puts $report [format "%-56s %-56s %5s %7.1f %7.1f %7.1f %7.1f %6s %6s %6.1f %7.1f %7.1f %7.1f %3s %6s" $name $launch \
        [expr {[dict get $row same] ? "yes" : "no"}] [dict get $flops $launch fast] [dict get $flops $capture fast] \
        [dict get $row later] [dict get $row stitch_later] [cell [dict get $row skew]] [cell [dict get $row crpr]] \
        [dict get $row length] [dict get $row need] \
        [dict get $row need_repaired] [dict get $row after] [cell [dict get $final cells] %d] [cell [dict get $final delay]]]
}
puts $report ""

puts $report "Input port endpoints: the port, the port register's clock leaf, the reference (early), the capture clock (late),"
puts $report "mid less mean, the data path and library hold time, the need stitched and before the hold repair, the slack"
puts $report "after it, and the final cells and their delay"
puts $report [format "%-56s %-20s %-24s %7s %7s %7s %6s %6s %7s %7s %7s %3s %6s" endpoint port leaf reference capture \
    "mid-mn" data hold need "need b" after cells delay]
dict for {name row} $port_rows {
    puts $report [format "%-56s %-20s %-24s %7.1f %7.1f %7.1f %6.1f %6.1f %7s %7s %7s %3s %6s" $name [dict get $row port] \
        [dict get $row leaf] [dict get $row reference] [dict get $row capture] [dict get $row mid_less_mean] \
        [dict get $row data] [dict get $row hold] [cell [dict get $row need]] [cell [dict get $row need_repaired]] \
        [cell [dict get $row after]] [cell [dict get $row cells] %d] [cell [dict get $row delay]]]
}
puts $report ""

puts $report "Register endpoints: the launch register, whether the two share a leaf, skew, later, the reconvergence credit, the"
puts $report "data path and library hold time, the need stitched and before the hold repair, the slack after it, and the final"
puts $report "cells"
puts $report [format "%-60s %-60s %4s %6s %6s %6s %6s %6s %7s %7s %7s %3s" endpoint "launch register" same skew later crpr \
    data hold need "need b" after cells]
dict for {name row} $register_rows {
    puts $report [format "%-60s %-60s %4s %6.1f %6s %6.1f %6.1f %6.1f %7s %7s %7s %3s" $name [dict get $row start] \
        [expr {[dict get $row same] ? "yes" : "no"}] [dict get $row skew] [cell [dict get $row later]] [dict get $row crpr] \
        [dict get $row data] [dict get $row hold] [cell [dict get $row need]] [cell [dict get $row need_repaired]] \
        [cell [dict get $row after]] [cell [dict get $row cells] %d]]
}
close $report
puts "hold trace: written to $::env(REPORT_FILE)"
