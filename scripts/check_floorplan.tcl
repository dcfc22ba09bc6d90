# Floorplan and scan check

# The targets are the specification's: a core 1.3 times as tall as wide, link layer west, crossbar east,
# register port south, signals on M1 to M7, and every flop a scan flop. The outline is the one frozen at RTL
# freeze (run r06, 55.9% starting utilization against the target of 56%), so the utilization is reported, not
# judged.
set target_utilization 56.0
set target_aspect 1.3
set frozen_core {165.02 213.84}
set frozen_die {169.34 218.16}
set die_area_limit 36950.0
set top_signal_layer 7
set sides {
    west  {link_* rst_core_n}
    east  {xbar_* rst_div2_n}
    south {reg_* rst_div4_n scan_* clk_core phase_zero}
}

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

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(BAD_INPUT)]} {
    puts "applying $::env(BAD_INPUT)"
    source $::env(BAD_INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    expr {$value / double($::dbu)}
}

# Check the flow settings against the targets
verdict [expr {[list $::env(CORE_WIDTH) $::env(CORE_HEIGHT)] == $frozen_core}] settings \
    "core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um (frozen [join $frozen_core { x }] um)"
set tech [ord::get_db_tech]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict [expr {$low >= 1 && $high == $top_signal_layer}] settings \
    "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Measure the utilization: cells with scan flops, taps and macros over the core. Fill and decap are left out,
# since they only take up the room that the other cells leave.
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set macros {}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDF* $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend plain_flops [$inst getName]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set stage_name [dict get {start starting placed placed routed routed} $::env(CHECK_STAGE)]
set target [expr {$::env(CHECK_STAGE) eq "start" ? [format " (target %.0f%%, 55.9%% in r06)" $target_utilization] : ""}]
puts [format "info  %s utilization: %.2f%%, cells %.1f, taps %.1f and macros %.1f um2 in a core of %.1f um2%s" \
    $stage_name $utilization $cell_area $tap_area $macro_area $core_area $target]
if {$fill_area > 0} {
    puts [format "info  fill and decap: %.1f um2 more, %.2f%% of the core, not counted" $fill_area \
        [expr {100.0 * $fill_area / $core_area}]]
}

# Check the outline: the frozen core and die within the snap of 0.01 um, and the die area under its limit
set core_size [list [um [$core dx]] [um [$core dy]]]
set die_size [list [um [$die dx]] [um [$die dy]]]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict [expr {abs([lindex $core_size 0] - [lindex $frozen_core 0]) < 0.01 &&
    abs([lindex $core_size 1] - [lindex $frozen_core 1]) < 0.01}] outline \
    [format "core %.3f x %.3f um (frozen %s um)" {*}$core_size [join $frozen_core { x }]]
verdict [expr {abs([lindex $die_size 0] - [lindex $frozen_die 0]) < 0.01 &&
    abs([lindex $die_size 1] - [lindex $frozen_die 1]) < 0.01 && $die_area <= $die_area_limit}] outline \
    [format "die %.3f x %.3f um, %.1f um2 (frozen %s um, at most %.0f um2)" {*}$die_size $die_area \
        [join $frozen_die { x }] $die_area_limit]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect - $target_aspect) <= 0.01}] outline \
    [format "core %.2f x %.2f um, %.3f:1 taller than wide" [um [$core dx]] [um [$core dy]] $aspect]

# Check the macros: count, orientation, and the two groups of the plan
set counts {}
foreach macro $macros {
    dict incr counts [[$macro getMaster] getName]
}
verdict [expr {[dict get $counts fakeram_256x64] == 4 && [dict get $counts fakeram7_256x32] == 2 &&
    [dict get $counts fakeram7_64x256] == 4}] macros "found $counts"
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set stage_x {}
foreach macro $macros {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    verdict [expr {[$macro getOrient] eq "MY"}] orientation "$name [$macro getOrient] (MY faces the pins east)"
    if {$master eq "fakeram7_64x256"} {
        lappend stage_x [$box xMin]
        set channel [um [expr {[$core xMax] - [$box xMax]}]]
        verdict [expr {$channel >= 18.0 && $channel <= 22.0}] channel \
            [format "%s leaves %.2f um to the east edge" $name $channel]
    } else {
        verdict [expr {[$box xMax] < $core_middle_x && [$box yMax] < $core_middle_y}] position \
            "$name in the south-west quarter"
    }
}
verdict [expr {[llength [lsort -unique $stage_x]] == 1}] position "staging SRAMs in one column"

# Check the pin-access channels between the table SRAMs: about 5 um, and blocked
set table [lmap macro $macros {expr {[[$macro getMaster] getName] eq "fakeram7_64x256" ? [continue] : $macro}}]
foreach macro $table {
    set box [$macro getBBox]
    set gap ""
    foreach other $table {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
            set distance [expr {[$other_box xMin] - [$box xMax]}]
            if {$gap eq "" || $distance < $gap} {
                set gap $distance
            }
        }
    }
    if {$gap eq ""} continue
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMax] + $gap &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && ![$blockage isSoft]} {
            set covered 1
        }
    }
    verdict [expr {abs([um $gap] - 5.0) <= 0.5 && $covered}] channel \
        [format "%s has %.2f um to its east neighbour, %s" [$macro getName] [um $gap] \
            [expr {$covered ? "blocked" : "not blocked"}]]
}

# Check the halos: no standard cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set area [$macro getBBox]
        if {[$box xMax] > [$area xMin] - $halo && [$box xMin] < [$area xMax] + $halo &&
            [$box yMax] > [$area yMin] - $halo && [$box yMin] < [$area yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] halo "$intruders cells within $::env(MACRO_HALO) um of a macro"

# Check the pin sides and layers
foreach {side patterns} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getRoutingLevel]
                set on_side [switch $side {
                    west  {expr {[$shape xMin] == [$die xMin]}}
                    east  {expr {[$shape xMax] == [$die xMax]}}
                    south {expr {[$shape yMin] == [$die yMin]}}
                }]
                if {!$on_side || $layer > $top_signal_layer} {
                    lappend wrong $name
                }
            }
        }
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] pins \
        "$count on the $side edge[expr {[llength $wrong] ? ", off it or above M7: [lrange $wrong 0 4]" : ""}]"
}
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_x [[lindex [$clock_pin getBoxes] 0] xMin]
set third [expr {[$die dx] / 3}]
verdict [expr {$clock_x > [$die xMin] + $third && $clock_x < [$die xMax] - $third}] pins \
    [format "clk_core at x = %.2f um, south centre" [um $clock_x]]
set strobe_pin [lindex [[$block findBTerm phase_zero] getBPins] 0]
set strobe_x [[lindex [$strobe_pin getBoxes] 0] xMin]
verdict [expr {abs($strobe_x - $clock_x) <= 5 * [$block getDbUnitsPerMicron]}] pins \
    [format "phase_zero at x = %.2f um, beside clk_core" [um $strobe_x]]

# Check the scan flops, and the chains once they are stitched
verdict [expr {$scan_flops > 0 && ![llength $plain_flops]}] scan \
    "$scan_flops scan flops, [llength $plain_flops] plain flops[expr {[llength $plain_flops] ? " such as [lrange $plain_flops 0 2]" : ""}]"
set chain_heads 0
foreach index [lsort -integer [lmap bterm [$block getBTerms] {
        expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] ? $bit : [continue]}}]] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        incr chain_heads
    }
}
if {$::env(SCAN_STITCHED)} {
    verdict [expr {$chain_heads == $::env(SCAN_CHAINS)}] chains "$chain_heads of $::env(SCAN_CHAINS) scan inputs drive a chain"
} else {
    puts "skip  chains: not judged, the chains are not stitched yet ($chain_heads scan inputs drive a cell)"
}

# Report
if {$failures} {
    puts "floorplan check: FAIL, $failures items"
    exit 1
}
puts "floorplan check: PASS"
