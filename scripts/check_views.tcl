# Hand-off views against the layout

# A Liberty arc may differ from flat timing of the same path by table interpolation alone. The tolerance is a
# fifth of the clock port's driver (25 ps), which a view must not carry.
set tolerance 5.0
set case_ports {scan_mode scan_en}
set step $::env(CHECK_STEP)
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0

# Pick the sample ports of the mode. Both speed grades of the functional mode take the same ports. scan_out is
# gated with scan_mode, so the functional models hold it at 0 with no arc.
if {$mode in {func func_1250}} {
    set sample_inputs {link_valid link_data[0] rst_core_n xbar_credit[0] rst_div2_n reg_req reg_wdata[0]}
    set sample_outputs {link_ready xbar_valid xbar_data[0] reg_ack reg_rdata[0]}
    set constant_patterns {scan_out*}
} elseif {$mode eq "shift"} {
    set sample_inputs {scan_in[0] scan_in[5] scan_in[10] scan_in[15]}
    set sample_outputs {scan_out[0] scan_out[5] scan_out[10] scan_out[15]}
    set constant_patterns {}
} else {
    puts "FAIL  unknown mode $mode"
    exit 2
}

proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr failures
    }
}

# Take from the hand-off SDC the lines of the given commands, without the port budgets, which count from a
# register inside the block and are replaced below by delays at the clock pin
proc constraint_lines {sdc commands {skip ""}} {
    set input [open $sdc]
    set lines {}
    while {[gets $input line] >= 0} {
        set command [lindex [split $line] 0]
        if {$command in $commands && ($skip eq "" || ![string match $skip $line])} {
            lappend lines $line
        }
    }
    close $input
    return $lines
}

# Time the sample ports from and to the clock pin: setup and hold slack of each input, latest and earliest
# arrival at each output, with every uncertainty taken off
proc port_figures {} {
    global sample_inputs sample_outputs
    foreach port $sample_inputs {
        set_input_delay 0 -clock clk_core [get_ports $port]
    }
    foreach port $sample_outputs {
        set_output_delay 0 -clock clk_core [get_ports $port]
    }
    set figures {}
    foreach port $sample_inputs {
        foreach {delay name} {max setup min hold} {
            set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
            if {[llength $path] == 0} {
                dict set figures "$port $name" ""
                continue
            }
            dict set figures "$port $name" [get_property $path slack]
        }
    }
    foreach port $sample_outputs {
        foreach {delay name} {max latest min earliest} {
            set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
            if {[llength $path] == 0} {
                dict set figures "$port $name" ""
                continue
            }
            set end [lindex [get_property $path points] end]
            dict set figures "$port $name" [get_property $end arrival]
        }
    }
    return $figures
}

if {$step in {layout flat}} {
    # Read the final layout and the abstract side by side
    puts "reading $::env(LAYOUT_DEF) and $::env(VIEW_LEF) at the $corner corner"
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(VIEW_LEF)
    foreach library $::env(CORNER_LIBS) {
        read_liberty $library
    }
    read_def $::env(LAYOUT_DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
}

if {$step eq "layout"} {
    set abstract [[ord::get_db] findMaster $::env(DESIGN)]
    if {$abstract eq "NULL"} {
        puts "FAIL  $::env(VIEW_LEF) holds no macro $::env(DESIGN)"
        exit 1
    }

    # Check the outline
    verdict [expr {[$abstract getWidth] == [$die dx] && [$abstract getHeight] == [$die dy]}] outline \
        [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" [expr {[$abstract getWidth] / 1000.0}] \
        [expr {[$abstract getHeight] / 1000.0}] [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]

    # Collect each pin's shapes as layer, side and rectangle, from the layout and from the abstract
    proc side {box width height} {
        set sides {}
        if {[$box xMin] == 0} { lappend sides west }
        if {[$box xMax] == $width} { lappend sides east }
        if {[$box yMin] == 0} { lappend sides south }
        if {[$box yMax] == $height} { lappend sides north }
        return [join $sides +]
    }
    proc shape {box layer width height} {
        list [$layer getName] [side $box $width $height] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set layout_pins {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend layout_pins [$term getName] [shape $box [$box getTechLayer] [$die dx] [$die dy]]
            }
        }
    }
    set abstract_pins {}
    foreach term [$abstract getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict lappend abstract_pins [$term getName] \
                    [shape $box [$box getTechLayer] [$abstract getWidth] [$abstract getHeight]]
            }
        }
    }

    # Hold every signal pin of the abstract to the layout: same name, layer, side and rectangle
    set signal_count 0
    set mismatched {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_count
        if {![dict exists $abstract_pins $name]} {
            lappend mismatched "$name missing"
            continue
        }
        set layout_shapes [lsort [dict get $layout_pins $name]]
        set abstract_shapes [lsort [dict get $abstract_pins $name]]
        if {$layout_shapes ne $abstract_shapes} {
            lappend mismatched "$name at [lrange [lindex $abstract_shapes 0] 0 1], [lrange [lindex $layout_shapes 0] 0 1] in the layout"
        }
    }
    set abstract_signals [llength [lmap term [$abstract getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
    }]]
    verdict [expr {$abstract_signals == $signal_count}] "signal pins" \
        "$abstract_signals in the abstract, $signal_count in the layout"
    verdict [expr {[llength $mismatched] == 0}] "pin shapes" \
        "[expr {$signal_count - [llength $mismatched]}] of $signal_count match in layer, side and rectangle"
    foreach line [lrange $mismatched 0 9] {
        puts "      $line"
    }

    # Report the sides, as the integration notes give them
    set counts {}
    dict for {name shapes} $abstract_pins {
        foreach item $shapes {
            if {[lindex $item 1] ne ""} {
                dict incr counts "[lindex $item 1] [lindex $item 0]"
            }
        }
    }
    dict for {key count} $counts {
        puts "info  $key: $count pin shapes"
    }

    # Check the supply pins: power and ground on M8 and M9 alone, with the layout's shapes
    foreach net {VDD VSS} {
        set layers [lsort -unique [lmap item [dict get $abstract_pins $net] {lindex $item 0}]]
        set abstract_count [llength [dict get $abstract_pins $net]]
        set layout_count [llength [dict get $layout_pins $net]]
        verdict [expr {$layers eq {M8 M9} && $abstract_count == $layout_count}] "supply pin $net" \
            "$abstract_count shapes on $layers, $layout_count in the layout"
    }

    # Check the obstructions: every routing layer up to the top of the supply pins, over the whole outline
    set blocked {}
    foreach box [$abstract getObstructions] {
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$abstract getWidth] &&
            [$box yMax] == [$abstract getHeight]} {
            dict set blocked [[$box getTechLayer] getName] 1
        }
    }
    set unblocked {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= 1 && $level <= 9 && ![dict exists $blocked [$layer getName]]} {
            lappend unblocked [$layer getName]
        }
    }
    verdict [expr {[llength $unblocked] == 0}] obstructions \
        [expr {[llength $unblocked] ? "not over the outline on $unblocked" : "M1 to M9 over the whole outline"}]
}

if {$step in {layout flat}} {
    # Time the layout flat at this corner, from the hand-off constraints without port drivers and budgets.
    # In shift mode scan_mode is left free, because the open timer passes no rising edge through a clock gate
    # whose test enable is held at 1 and would leave most chain ends untimed. Free, each gate's default arc
    # carries clk_core to its registers, as in the shift mode.
    read_spef $::env(VIEW_SPEF)
    set skip [expr {$mode eq "shift" ? "set_case_analysis*scan_mode*" : ""}]
    set lines [constraint_lines $::env(VIEW_SDC) {create_clock create_generated_clock set_propagated_clock
        set_case_analysis set_timing_derate set_load} $skip]
    foreach line $lines {
        eval $line
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty 0 $clock
    }
    set figures [port_figures]
    set output [open $::env(FIGURES) w]
    dict for {key value} $figures {
        puts $output "$key $value"
    }
    close $output
    puts "flat figures of [dict size $figures] port checks written to $::env(FIGURES)"

    if {$step eq "flat"} {
        puts "flat timing ($mode, $corner): PASS"
        exit 0
    }
    if {$failures} {
        puts "view pins: FAIL, $failures items"
        exit 1
    }
    puts "view pins: PASS"
    exit 0
}

# Read the timing model under a wrapper that carries the netlist's ports
puts "reading $::env(VIEW_LIB) for the $corner corner"
read_liberty $::env(VIEW_LIB)
set input [open $::env(VIEW_NETLIST)]
set header ""
set declarations {}
set inside 0
while {[gets $input line] >= 0} {
    if {[regexp "^module $::env(DESIGN)\\s*\\(" $line]} {
        set inside 1
    }
    if {!$inside} {
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
        lappend declarations $line
    } elseif {[llength $declarations]} {
        break
    }
}
close $input
set ports {}
foreach line $declarations {
    foreach name [split [regsub {^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*} [string trimright $line " ;"] ""] ,] {
        lappend ports [string trim $name]
    }
}
set wrapper $::env(CHECK_DIR)/$::env(DESIGN)_model_top.v
set output [open $wrapper w]
puts $output "module model_top ([join $ports ", "]);"
foreach line $declarations {
    puts $output $line
}
puts $output "  $::env(DESIGN) u_block ([join [lmap name $ports {string cat . $name ( $name )}] ", "]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design model_top
puts "wrapper of [llength $ports] ports written to $wrapper"

# Check the library name. Every model must carry its own file's name, because a top reads the models of both
# speed grades side by side and the timer refuses a second library of one name.
set input [open $::env(VIEW_LIB)]
set library ""
while {$library eq "" && [gets $input line] >= 0} {
    regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library
}
close $input
set expected [file rootname [file tail $::env(VIEW_LIB)]]
verdict [expr {$library eq $expected}] "library name" \
    "[expr {$library eq "" ? "none" : $library}] in [file tail $::env(VIEW_LIB)], expected $expected"

# Check that every port but the clock and the case-analysis inputs has an arc against clk_core
set input [open $::env(VIEW_LIB)]
set pin ""
set related {}
set listed {}
set types {}
set group_clock ""
set group_type ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        lappend listed $pin
    }
    if {[regexp {^\s*(pin|timing)\s*\(} $line]} {
        set group_clock ""
        set group_type ""
        continue
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> group_clock
    regexp {timing_type\s*:\s*(\w+)} $line -> group_type
    if {$group_clock eq "clk_core" && $pin ne ""} {
        dict set related $pin 1
        if {$group_type ne ""} {
            dict lappend types $pin $group_type
            set group_type ""
        }
    }
}
close $input
set without {}
set held {}
foreach pin $listed {
    if {$pin eq "clk_core" || $pin in $case_ports || [dict exists $related $pin]} {
        continue
    }
    set constant 0
    foreach pattern $constant_patterns {
        if {[string match $pattern $pin]} {
            set constant 1
        }
    }
    if {$constant} {
        lappend held $pin
    } else {
        lappend without $pin
    }
}
dict unset related clk_core
set text "[dict size $related] of [expr {[llength $listed] - 1 - [llength $case_ports] - [llength $held]}] signal ports, all but $case_ports, which are held by case analysis"
if {[llength $held]} {
    append text ", and [llength $held] outputs that the case analysis holds at 0 ($constant_patterns)"
}
verdict [expr {[llength $without] == 0}] "arcs against clk_core" $text
foreach pin [lrange $without 0 9] {
    puts "      no arc: $pin"
}

# Check the kinds of the scan arcs: setup and hold at every scan input, clock to output at every scan output
if {$mode eq "shift"} {
    set scan_inputs 0
    set scan_outputs 0
    set wrong {}
    foreach pin $listed {
        set kinds [expr {[dict exists $types $pin] ? [dict get $types $pin] : {}}]
        if {[string match scan_in* $pin]} {
            incr scan_inputs
            if {"setup_rising" ni $kinds || "hold_rising" ni $kinds} {
                lappend wrong "$pin: $kinds"
            }
        } elseif {[string match scan_out* $pin]} {
            incr scan_outputs
            if {"rising_edge" ni $kinds} {
                lappend wrong "$pin: $kinds"
            }
        }
    }
    verdict [expr {[llength $wrong] == 0 && $scan_inputs > 0 && $scan_outputs > 0}] "scan arcs" \
        "[expr {$scan_inputs - [llength [lsearch -all $wrong scan_in*]]}] of $scan_inputs scan inputs with setup and hold, [expr {$scan_outputs - [llength [lsearch -all $wrong scan_out*]]}] of $scan_outputs scan outputs with clock to output"
    foreach item [lrange $wrong 0 9] {
        puts "      arcs of $item"
    }
}

# Time the model as a top would, with the block's clock, derates and loads. The SRAM derates name cells that
# the model has absorbed.
set lines [constraint_lines $::env(VIEW_SDC) {create_clock set_timing_derate set_load} "*get_lib_cells*"]
foreach line $lines {
    eval $line
}
set_propagated_clock [all_clocks]
set figures [port_figures]

# Compare with the flat figures of the same paths
set input [open $::env(FIGURES)]
set flat {}
while {[gets $input line] >= 0} {
    dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $input
set largest ""
dict for {key model} $figures {
    if {![dict exists $flat $key] || [dict get $flat $key] eq "" || $model eq ""} {
        verdict 0 $key "no path in the flat layout or in the model"
        continue
    }
    set layout [dict get $flat $key]
    set difference [expr {$model - $layout}]
    verdict [expr {abs($difference) <= $tolerance}] $key \
        [format "model %.1f ps, flat %.1f ps, difference %+.1f ps (tolerance %.1f)" $model $layout $difference $tolerance]
    if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
        set largest [list $key $difference]
    }
}
if {$largest ne ""} {
    puts [format "info  largest difference: %+.2f ps at %s, of %d port checks" [lindex $largest 1] [lindex $largest 0] [dict size $figures]]
}

if {$failures} {
    puts "view timing ($mode, $corner): FAIL, $failures items"
    exit 1
}
puts "view timing ($mode, $corner): PASS"
