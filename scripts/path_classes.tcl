# Setup path classes

set ::clock_tree_built 1
source flow/corners.tcl

# Read the extracted wires
set spef $::env(SPEF_FILE)
if {![file exists $spef]} {
    error "no extracted wires at $spef"
}
read_spef -corner slow $spef
puts "path classes: $::env(INPUT_DB) timed with $::env(SDC_FILE) on $spef, setup at the slow corner"

set path_count 20

# Set the cause thresholds, checked in this order. The clock loss is the tree's own skew aim, so that a larger
# loss is one that the tree was not built to hold. 100 um is about three fifths of the core's width.
set port_share 1.0
set sram_share 0.5
set clock_loss $::env(CTS_MAX_SKEW)
set wire_share 0.2
set wire_distance 100.0

# Convert names. The database escapes the brackets of an instance name, and the timer does not.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Find the middle of a pin or port, in um
proc location {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set object [$block findBTerm $name]
    } else {
        set inst [$block findInst [db_name [string range $name 0 $slash-1]]]
        set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$object eq "NULL"} {
        error "nothing in the database is named $name"
    }
    set box [$object getBBox]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
    lassign [location $from] from_x from_y
    lassign [location $to] to_x to_y
    expr {abs($to_x - $from_x) + abs($to_y - $from_y)}
}

proc instance_of {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? "" : [string range $name 0 $slash-1]}
}

# Find the SRAM macros
set srams [get_cells -filter "is_memory == 1" *]
if {![llength $srams]} {
    error "no SRAM macro in the design"
}
set sram_names [dict create]
foreach sram $srams {
    dict set sram_names [get_full_name $sram] 1
}

# Sort the register pins by the one clock at each register's clock pin. The timer counts the divided clocks'
# registers as clk_core registers too (all_registers -clock), so the clock pin decides. Scan inputs are kept apart,
# because the constraints leave the chains to the shift mode.
set clocks {clk_core clk_div2 clk_div4}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        error "$::env(SDC_FILE) defines no clock $clock"
    }
    set launch($clock) {}
    set capture($clock) {}
}
proc pin_clock {pin} {
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $names] != 1 || [lindex $names 0] ni $::clocks} {
        error "[get_full_name $pin] carries the clocks {$names}, not one of $::clocks"
    }
    lindex $names 0
}
set sram_clock_pins {}
set sram_input_pins {}
set scan_pins {}
set register_clock [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sram_names $inst]} {
        lappend sram_clock_pins $pin
    } else {
        set clock [pin_clock $pin]
        dict set register_clock $inst $clock
        lappend launch($clock) $pin
    }
}
foreach pin [all_registers -data_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sram_names $inst]} {
        lappend sram_input_pins $pin
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
        lappend scan_pins $pin
    } elseif {[get_property $pin lib_pin_name] ne "SE"} {
        lappend capture([dict get $register_clock $inst]) $pin
    }
}

# Add the clock gate enables to their clock's capture pins
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    set inputs [get_pins -of_objects $gate -filter "direction == input"]
    set gate_clock ""
    foreach pin $inputs {
        if {[llength [get_property $pin clocks]]} {
            set gate_clock [pin_clock $pin]
        }
    }
    if {$gate_clock eq ""} {
        error "the clock gate [get_full_name $gate] has no clock"
    }
    foreach pin $inputs {
        if {![llength [get_property $pin clocks]] && [get_property $pin lib_pin_name] ne "SE"} {
            lappend capture($gate_clock) $pin
        }
    }
}
foreach clock $clocks {
    puts "path classes: $clock has [llength $launch($clock)] launch and [llength $capture($clock)] capture pins"
}
set all_launch [concat $launch(clk_core) $launch(clk_div2) $launch(clk_div4)]
set all_capture [concat $capture(clk_core) $capture(clk_div2) $capture(clk_div4)]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Pair the start and end sets of each group. SRAM paths with a port end count as port paths, and SRAM to SRAM paths as
# reads. The clk_div2 to clk_div2 group is extra, so that every register pair has a group.
set groups [list \
    "clk_core to clk_core" [list $launch(clk_core) $capture(clk_core)] \
    "clk_core and clk_div2" [list $launch(clk_core) $capture(clk_div2) $launch(clk_div2) $capture(clk_core)] \
    "clk_div2 to clk_div2" [list $launch(clk_div2) $capture(clk_div2)] \
    "clk_div4 crossings" [list $launch(clk_div4) $all_capture [concat $launch(clk_core) $launch(clk_div2)] $capture(clk_div4)] \
    "SRAM reads" [list $sram_clock_pins [concat $all_capture $sram_input_pins]] \
    "SRAM writes" [list $all_launch $sram_input_pins] \
    "ports" [list $inputs [concat $all_capture $sram_input_pins $outputs] [concat $all_launch $sram_clock_pins] $outputs]]

# Tell a load pin from a driver
proc load_pin {name cell} {
    if {$cell in {in out}} {
        return [expr {$cell eq "out"}]
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "the timer has no one pin named $name"
    }
    expr {[get_property $pin direction] eq "input"}
}

# Split a full clock-expanded report into paths. A line that is not understood stops the run.
proc parse_paths {text} {
    set number {(-?[0-9.]+)}
    set terms {"clock uncertainty" uncertainty "clock reconvergence pessimism" crpr "library setup time" setup
        "output external delay" output_external}
    set paths {}
    foreach report [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        set lines [split $report \n]
        regexp {^(\S+)} [lindex $lines 0] -> start
        set path [dict create start $start launch_edge "" capture_edge "" external 0.0 external_at "" \
            uncertainty 0.0 crpr 0.0 setup 0.0 output_external 0.0 arrival "" required "" slack ""]
        set section launch
        set points(launch) {}
        set points(capture) {}
        set last_time 0.0
        foreach line [lrange $lines 1 end] {
            if {[regexp "^\\s*$number\\s+$number\\s+(\[v^\])\\s+(\\S+) \\((\\S+)\\)\$" $line -> delay time edge name cell]} {
                if {$section eq "done"} {
                    error "unparsed line in the path from $start: $line"
                }
                lappend points($section) [list $name $cell $delay $time $edge]
                set last_time $time
            } elseif {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)\$" $line -> delay time clock]} {
                dict set path ${section}_edge $time
                dict set path ${section}_clock $clock
                set last_time $time
            } elseif {[regexp "^\\s*$number\\s+$number\\s+clock source latency\$" $line -> delay time]} {
                set last_time $time
            } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+input external delay\$" $line -> delay time]} {
                dict set path external $delay
                dict set path external_at [llength $points(launch)]
                dict set path reference_time $last_time
            } elseif {$section ne "done" && [regexp "^\\s*$number\\s+data arrival time\$" $line -> time]} {
                dict set path arrival $time
                set section capture
            } elseif {$section eq "capture" && [regexp "^\\s*$number\\s+$number\\s+([join [dict keys $terms] |])\$" $line -> \
                delay time what]} {
                set key [dict get $terms $what]
                dict set path $key [expr {$key eq "crpr" ? $delay : -$delay}]
            } elseif {$section eq "capture" && [regexp "^\\s*$number\\s+data required time\$" $line -> time]} {
                dict set path required $time
                set section done
            } elseif {$section eq "done" && [regexp "^\\s*$number\\s+(slack \\((MET|VIOLATED)\\)|data required time|data arrival time)\$" \
                $line -> value what]} {
                if {[string match slack* $what]} {
                    dict set path slack $value
                }
            } elseif {![regexp {^\s*$|^(Endpoint|Path Group|Path Type|Corner|Scene):|^\s+\(|^\s+Delay\s+Time\s+Description$|^-+$} $line]} {
                error "unparsed line in the path from $start: $line"
            }
        }
        foreach key {launch_edge capture_edge arrival required slack} {
            if {[dict get $path $key] eq ""} {
                error "the path from $start has no $key"
            }
        }
        if {![llength $points(launch)]} {
            error "the path from $start has no data points"
        }

        # Find where the data starts, and the launch clock arrival
        if {[dict get $path external_at] ne ""} {
            set first [dict get $path external_at]
            dict set path launch_pin [expr {$first ? [lindex $points(launch) $first-1 0] : ""}]
            dict set path launch [expr {[dict get $path reference_time] - [dict get $path launch_edge]}]
        } else {
            set first [lsearch -exact [lmap point $points(launch) {instance_of [lindex $point 0]}] $start]
            if {$first < 0} {
                error "no clock pin of $start on its path"
            }
            dict set path launch_pin [lindex $points(launch) $first 0]
            dict set path launch [expr {[lindex $points(launch) $first 3] - [dict get $path launch_edge]}]
            incr first
        }
        set data [lrange $points(launch) $first end]
        if {![llength $data]} {
            error "the path from $start has no data points"
        }

        # Find the capture clock arrival, at the end register or the output delay's reference register
        if {[llength $points(capture)]} {
            lassign [lindex $points(capture) end] capture_pin - - capture_time
        } else {
            set capture_pin ""
            set capture_time [dict get $path capture_edge]
        }
        dict set path capture_pin $capture_pin
        dict set path capture [expr {$capture_time - [dict get $path capture_edge]}]

        # Split the data path into stages. The first point is the launch cell's output, or the input port with its
        # driver. After it, a load pin or output port carries the wire delay, and an output pin the cell delay. An
        # adder's carry output can feed its sum output, so a stage can have two outputs.
        lassign [lindex $data 0] name cell delay time
        set stages [list [dict create cell $cell input "" wire 0.0 output $name delay $delay time $time]]
        set cell_sum $delay
        set wire_sum 0.0
        foreach point [lrange $data 1 end] {
            lassign $point name cell delay time
            if {[load_pin $name $cell]} {
                set wire_sum [expr {$wire_sum + $delay}]
                lappend stages [dict create cell $cell input $name wire $delay output "" delay 0.0 time $time]
            } else {
                set cell_sum [expr {$cell_sum + $delay}]
                set stage [lindex $stages end]
                dict set stage output $name
                dict set stage delay [expr {[dict get $stage delay] + $delay}]
                dict set stage time $time
                lset stages end $stage
            }
        }
        dict set path stages $stages
        dict set path cell $cell_sum
        dict set path wire $wire_sum
        dict set path logic [expr {[llength $stages] - 2}]
        dict set path first [lindex $data 0 0]
        dict set path end [lindex $data end 0]
        dict set path first_delay [lindex $data 0 2]

        # Check that the terms add up to the report's arrival and required times
        set arrival [expr {[dict get $path launch_edge] + [dict get $path launch] + [dict get $path external] + \
            $cell_sum + $wire_sum}]
        set required [expr {$capture_time - [dict get $path uncertainty] + [dict get $path crpr] - \
            [dict get $path setup] - [dict get $path output_external]}]
        if {abs($arrival - [dict get $path arrival]) > 0.05 || abs($required - [dict get $path required]) > 0.05} {
            error [format "terms of the path to %s do not add up: arrival %.3f against %.3f, required %.3f against %.3f" \
                [dict get $path end] $arrival [dict get $path arrival] $required [dict get $path required]]
        }
        lappend paths $path
    }
    return $paths
}

# Find a group's worst paths, one to an endpoint
proc worst_paths {pairs count} {
    set found [dict create]
    foreach {from to} $pairs {
        if {![llength $from] || ![llength $to]} {
            error "a start or end set of the group is empty"
        }
        with_output_to_variable text [list report_checks -path_delay max -scenes slow -from $from -to $to \
            -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -fields {input_pins} -digits 3]
        foreach path [parse_paths $text] {
            set end [dict get $path end]
            if {![dict exists $found $end] || [dict get $path slack] < [dict get $found $end slack]} {
                dict set found $end $path
            }
        }
    }
    lrange [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} \
        [dict values $found]] 0 $count-1
}

# Class a path by the first cause that holds:
#   port budget         a port end, and the port's external delay over port_share times the block's own data path
#   SRAM access         SRAM clock to output plus SRAM setup, at least sram_share of the data path and that setup
#   clock arrival       launch clock later than capture clock plus reconvergence credit by clock_loss ps or more
#   wire over distance  wire delay at least wire_share of the data path, start to end over wire_distance um apart
#   logic depth         any other path
proc classify {path} {
    set data [expr {[dict get $path cell] + [dict get $path wire]}]
    set external [expr {[dict get $path external] + [dict get $path output_external]}]
    set sram 0.0
    if {[dict exists $::sram_names [dict get $path start]]} {
        set sram [dict get $path first_delay]
    }
    if {[dict exists $::sram_names [instance_of [dict get $path end]]]} {
        set sram [expr {$sram + [dict get $path setup]}]
    }
    dict set path sram $sram
    dict set path skew [expr {[dict get $path capture] + [dict get $path crpr] - [dict get $path launch]}]
    dict set path distance [distance [dict get $path first] [dict get $path end]]
    if {$external > 0 && $external > $::port_share * $data} {
        set class "port budget"
    } elseif {$sram >= $::sram_share * ($data + [dict get $path setup])} {
        set class "SRAM access"
    } elseif {-[dict get $path skew] >= $::clock_loss} {
        set class "clock arrival"
    } elseif {[dict get $path wire] >= $::wire_share * $data && [dict get $path distance] >= $::wire_distance} {
        set class "wire over distance"
    } else {
        set class "logic depth"
    }
    dict set path class $class
    return $path
}

# Time the scan inputs that the groups leave out
set scan_end [lindex [find_timing_paths -path_delay max -scenes slow -to $scan_pins -group_path_count 1 -sort_by_slack] 0]
if {$scan_end eq ""} {
    error "no timed path to a scan input"
}
set scan_worst [list [get_property $scan_end slack] [get_full_name [get_property $scan_end endpoint]]]
puts [format "path classes: scan inputs, left out, worst slack %.1f ps at %s" {*}$scan_worst]

# Time and class every group
set classes {"SRAM access" "logic depth" "wire over distance" "clock arrival" "port budget"}
set results [dict create]
foreach {group pairs} $groups {
    set paths [lmap path [worst_paths $pairs $path_count] {classify $path}]
    if {![llength $paths]} {
        error "no timed path in the group $group"
    }
    dict set results $group $paths
    puts [format "path classes: %-22s %2d paths, worst slack %.1f ps" $group [llength $paths] \
        [dict get [lindex $paths 0] slack]]
}

# Write the tables
set report [open $::env(REPORT_FILE) w]
puts $report "Setup path classes of $::env(INPUT_DB)"
puts $report "Constraints $::env(SDC_FILE), functional mode, slow corner, wires from $spef."
puts $report "Each group lists its $path_count worst paths, one to an endpoint. Register ends include clock gate enables."
puts $report "The clk_div2 to clk_div2 group is added, so that every pair of register clocks has a group."
puts $report "Scan inputs are left out, because the chains are timed in the shift mode."
puts $report [format "The worst scan input has %.1f ps of slack (%s)." {*}$scan_worst]
puts $report ""
puts $report "A path takes the first cause that holds:"
puts $report [format "  %-20s a port end, and an external delay over %.2f times the block's own data path" "port budget" \
    $port_share]
puts $report [format "  %-20s SRAM clock to output plus SRAM setup, %.0f%% or more of the data path and that setup" \
    "SRAM access" [expr {100 * $sram_share}]]
puts $report [format "  %-20s clock skew (capture plus reconvergence credit less launch) of -%.0f ps or less" \
    "clock arrival" $clock_loss]
puts $report [format "  %-20s wire delay %.0f%% or more of the data path, start and end %.0f um or more apart" \
    "wire over distance" [expr {100 * $wire_share}] $wire_distance]
puts $report [format "  %-20s any other path" "logic depth"]
puts $report "Cell and wire delays cover the data path from the launch cell's output (clock to output, or the input"
puts $report "port's driver) to the end pin. Stages count the cells after the launch cell. Distance is Manhattan, from"
puts $report "the launch output or input port to the end pin."
puts $report ""

foreach {group paths} $results {
    puts $report "$group"
    puts $report [format "%-64s %8s %-19s %6s %7s %7s %8s %7s" endpoint "slack ps" class stages "cell ps" "wire ps" \
        "dist um" "skew ps"]
    foreach path $paths {
        puts $report [format "%-64s %8.1f %-19s %6d %7.1f %7.1f %8.1f %7.1f" [dict get $path end] [dict get $path slack] \
            [dict get $path class] [dict get $path logic] [dict get $path cell] [dict get $path wire] \
            [dict get $path distance] [dict get $path skew]]
    }
    puts $report ""
}

puts $report "Summary"
puts $report [format "%-22s %5s %7s %8s %8s %8s %8s %8s %8s" group paths failing "worst ps" SRAM logic wire clock port]
foreach {group paths} $results {
    set counts [lmap class $classes {llength [lsearch -all -exact [lmap path $paths {dict get $path class}] $class]}]
    set failing [llength [lmap path $paths {expr {[dict get $path slack] < 0 ? 1 : [continue]}}]]
    puts $report [format "%-22s %5d %7d %8.1f %8d %8d %8d %8d %8d" $group [llength $paths] $failing \
        [dict get [lindex $paths 0] slack] {*}$counts]
}
puts $report ""

# List the stages of each class's worst path in each group
puts $report "Stage delays"
puts $report "The worst path of each class in each group. Clock arrivals count from the clock edge, at the launch and capture"
puts $report "clock pins, or at the reference register of a port delay."
foreach {group paths} $results {
    foreach class $classes {
        set index [lsearch -exact [lmap path $paths {dict get $path class}] $class]
        if {$index < 0} continue
        set path [lindex $paths $index]
        puts $report ""
        puts $report [format "%s, %s: %s, slack %.1f ps" $group $class [dict get $path end] [dict get $path slack]]
        puts $report [format "  launch  %-8s edge %7.1f, clock arrival %6.1f at %s" [dict get $path launch_clock] \
            [dict get $path launch_edge] [dict get $path launch] [dict get $path launch_pin]]
        if {[dict get $path external] != 0} {
            puts $report [format "  input external delay %.1f" [dict get $path external]]
        }
        puts $report [format "  capture %-8s edge %7.1f, clock arrival %6.1f at %s" [dict get $path capture_clock] \
            [dict get $path capture_edge] [dict get $path capture] [dict get $path capture_pin]]
        puts $report [format "  uncertainty %.1f, reconvergence credit %.1f, setup %.1f, output external delay %.1f" \
            [dict get $path uncertainty] [dict get $path crpr] [dict get $path setup] [dict get $path output_external]]
        puts $report [format "    %-64s %-22s %7s %7s %8s" "stage output" cell "wire ps" "cell ps" "arrival"]
        foreach stage [dict get $path stages] {
            set pin [expr {[dict get $stage output] ne "" ? [dict get $stage output] : [dict get $stage input]}]
            puts $report [format "    %-64s %-22s %7.1f %7.1f %8.1f" $pin [dict get $stage cell] [dict get $stage wire] \
                [dict get $stage delay] [dict get $stage time]]
        }
        puts $report [format "    cells %.1f, wires %.1f, %d stages, %.1f um, skew %.1f" [dict get $path cell] \
            [dict get $path wire] [dict get $path logic] [dict get $path distance] [dict get $path skew]]
    }
}
close $report
puts "path classes: written to $::env(REPORT_FILE)"
