# Floorplan and scan check

# The targets are the specification's: a core 1.3 times as tall as wide, link layer west, crossbar east,
# register port south, signals on M1 to M7, and every flop a scan flop. The outline is the one frozen at RTL
# freeze (run r06). In that outline the starting utilization aims at 56% and must not pass 56.5%, and after
# placement it is only reported.
set target_utilization 56.0
set utilization_ceiling 56.5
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

# Measure the utilization: cells with scan flops, spares, taps and macros over the core, as the floorplan stage
# prints it. Fill and decap are left out, since they only take up the room that the other cells leave.
set cell_area 0.0
set spare_area 0.0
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
    } elseif {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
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
set utilization [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
set stage_name [dict get {start starting placed placed routed routed} $::env(CHECK_STAGE)]
set utilization_text [format \
    "%s utilization %.2f%%: cells %.1f, spares %.1f, taps %.1f and macros %.1f um2 in a core of %.1f um2" \
    $stage_name $utilization $cell_area $spare_area $tap_area $macro_area $core_area]
if {$::env(CHECK_STAGE) eq "start"} {
    verdict [expr {$utilization <= $utilization_ceiling}] utilization [format "%s (target %.0f%%, at most %.1f%%)" \
        $utilization_text $target_utilization $utilization_ceiling]
} else {
    puts "info  $utilization_text"
}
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

# Check the spare cells
# A spare with an input on a net other than its group's tie net has been used by a change. It is listed, and
# only its name and placement are judged.
proc spare_faults {item faults text} {
    foreach fault [lrange $faults 0 4] {
        puts "      $fault"
    }
    if {[llength $faults] > 5} {
        puts "      and [expr {[llength $faults] - 5}] more"
    }
    verdict [expr {![llength $faults]}] $item $text
}
set prefix $::env(SPARE_PREFIX)
set tie_master $::env(SPARE_TIE)
set plan_masters [concat [list $tie_master] $::env(SPARE_CELLS)]
set plan {}
set taken {}
foreach master $plan_masters {
    if {$master eq $tie_master} {
        dict set plan tie $master
        continue
    }
    set cell [string tolower [lindex [split $master x] 0]]
    dict incr taken $cell
    dict set plan ${cell}_[expr {[dict get $taken $cell] - 1}] $master
}
set region_groups 0
set regions {}
foreach spec [split $::env(SPARE_REGIONS) ";"] {
    set patterns [lassign [string trim $spec] name count]
    if {$name eq ""} continue
    lappend regions [list $name $count $patterns]
    incr region_groups $count
}

# Sort the spares into groups, and check every name that starts with the prefix
set spare_pattern "^${prefix}_g(\\d{3})_(tie|lo|\[a-z0-9\]+_\\d+)\$"
puts "info  spare names: $spare_pattern"
set groups {}
set name_faults {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}_* $name]} continue
    incr spare_count
    set master [[$inst getMaster] getName]
    if {$master ni $plan_masters} {
        lappend name_faults "$name is a $master, not a spare cell"
    } elseif {![regexp $spare_pattern $name -> number part] || $part eq "lo"} {
        lappend name_faults "$name ($master) is outside the pattern"
    } elseif {![dict exists $plan $part] || [dict get $plan $part] ne $master} {
        lappend name_faults "$name is a $master"
    }
    if {[regexp "^${prefix}_g(\\d+)_" $name -> number]} {
        dict lappend groups [scan $number %d] $inst
    }
}
set spare_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match ${prefix}_* $name]} continue
    incr spare_nets
    if {![regexp $spare_pattern $name -> number part] || $part ne "lo"} {
        lappend name_faults "net $name is outside the pattern"
    } elseif {![dict exists $groups [scan $number %d]]} {
        lappend name_faults "net $name belongs to no group"
    }
}
spare_faults "spare names" $name_faults \
    "$spare_count instances and $spare_nets nets named ${prefix}_*, [llength $name_faults] wrong"
set groups [lsort -integer -stride 2 -index 0 $groups]
proc group_name {number} {
    format "%s_g%03d" $::prefix $number
}

# Count the groups and their cells against the plan
if {![info exists ::env(SPARE_GROUPS)]} {
    verdict 0 "spare groups" "[dict size $groups] groups, and SPARE_GROUPS is not set"
} else {
    set missing {}
    for {set number 0} {$number < $::env(SPARE_GROUPS)} {incr number} {
        if {![dict exists $groups $number]} {
            lappend missing [group_name $number]
        }
    }
    set extra [lmap number [dict keys $groups] {
        expr {$number >= $::env(SPARE_GROUPS) ? [group_name $number] : [continue]}
    }]
    set text "[dict size $groups] groups (plan $::env(SPARE_GROUPS))"
    if {[llength $missing]} {
        append text ", missing [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        append text ", beyond the plan [lrange $extra 0 4]"
    }
    verdict [expr {[dict size $groups] == $::env(SPARE_GROUPS) && ![llength $missing] && ![llength $extra]}] \
        "spare groups" $text
}
set cell_faults {}
set complete {}
foreach {number insts} $groups {
    set counts {}
    foreach master $plan_masters {
        dict incr counts $master
    }
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName] -1
    }
    set differences [lmap {master count} $counts {expr {$count > 0 ? "$count $master missing" :
        $count < 0 ? "[expr {-$count}] $master too many" : [continue]}}]
    if {[llength $differences]} {
        lappend cell_faults "[group_name $number]: [join $differences {, }]"
    } else {
        lappend complete $number
    }
}
spare_faults "spare cells" $cell_faults [concat "[llength $complete] of [dict size $groups] groups hold the tie and" \
    "the [llength $::env(SPARE_CELLS)] cells of the plan"]

# Check the ties and the open outputs
set tie_faults {}
set output_faults {}
set unused 0
set used {}
set tied_inputs 0
foreach {number insts} $groups {
    set group [group_name $number]
    set net [$block findNet ${group}_lo]
    set tie [$block findInst ${group}_tie]
    if {$net eq "NULL"} {
        lappend tie_faults "$group has no tie net ${group}_lo"
    } else {
        if {$tie eq "NULL" || [[$tie getFirstOutput] getNet] ne $net} {
            lappend tie_faults "${group}_lo is not driven by ${group}_tie"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match ${group}_* [$inst getName]]} {
                lappend tie_faults "${group}_lo reaches [$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $inst ne $tie} {
                lappend tie_faults "${group}_lo is driven by [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend tie_faults "${group}_lo reaches a port"
        }
    }
    foreach inst $insts {
        if {$inst eq $tie} continue
        set name [$inst getName]
        set others {}
        set outputs {}
        set inputs 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin_net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs $iterm
            } elseif {$pin_net eq "NULL"} {
                lappend tie_faults "$name/[$mterm getName] is open"
            } elseif {$net ne "NULL" && $pin_net eq $net} {
                incr inputs
            } else {
                lappend others "[$mterm getName] on [$pin_net getName]"
            }
        }
        if {[llength $others]} {
            lappend used "$name ([join $others {, }])"
            continue
        }
        incr unused
        incr tied_inputs $inputs
        foreach iterm $outputs {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] > 1} {
                lappend output_faults "$name/[[$iterm getMTerm] getName] drives [$pin_net getName]"
            }
        }
    }
}
puts "info  spare use: $unused unused, [llength $used] used"
foreach spare $used {
    puts "info  spare used: $spare"
}
spare_faults "spare ties" $tie_faults [concat "$tied_inputs inputs of the $unused unused spares on their own" \
    "group's tie net, [llength $tie_faults] tie fault[expr {[llength $tie_faults] == 1 ? "" : "s"}]"]
spare_faults "spare outputs" $output_faults "outputs of the $unused unused spares, [llength $output_faults] not open"

# Check the placement: fixed, and abutted in one row in the order of the plan. Region groups come first and
# may be unplaced at the start.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set place_faults {}
set row_faults {}
set middles {}
set boxes {}
set waiting 0
foreach {number insts} $groups {
    set group [group_name $number]
    set statuses [lsort -unique [lmap inst $insts {$inst getPlacementStatus}]]
    if {[llength [lsearch -all -inline -not -regexp $statuses {^(NONE|UNPLACED)$}]] == 0} {
        if {$::env(CHECK_STAGE) eq "start" && $number < $region_groups} {
            incr waiting
        } else {
            lappend place_faults "$group is not placed"
        }
        continue
    }
    if {[llength [lsearch -all -inline -not -regexp $statuses {^(FIRM|LOCKED)$}]]} {
        lappend place_faults "$group is [join $statuses { and }], not fixed"
    }
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    set first [[lindex $insts 0] getBBox]
    set x [$first xMin]
    set y [$first yMin]
    set orient [[lindex $insts 0] getOrient]
    set abutted 1
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
            set abutted 0
        }
        set x [$box xMax]
    }
    dict set boxes $number [list [$first xMin] $y $x [$first yMax]]
    dict set middles $number [list [expr {([$first xMin] + $x) / 2}] [expr {($y + [$first yMax]) / 2}]]
    set in_row 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] <= [$first xMin] && [lindex $span 1] >= $x} {
                set in_row 1
            }
        }
    }
    if {!$abutted} {
        lappend row_faults "$group is not abutted in one row"
    } elseif {!$in_row} {
        lappend row_faults "$group is off the rows"
    } elseif {$number in $complete && [lmap inst $insts {[$inst getMaster] getName}] ne $plan_masters} {
        lappend row_faults "$group is out of the plan's order"
    }
}
set waiting_text [expr {$waiting ? ", $waiting region groups wait for placement" : ""}]
spare_faults "spare placement" $place_faults [concat "[dict size $boxes] of [dict size $groups] groups placed," \
    "[llength $place_faults] not placed or not fixed$waiting_text"]
spare_faults "spare rows" $row_faults \
    "[dict size $boxes] placed groups, [llength $row_faults] not abutted in one row in the order of the plan"

# Check the keep-outs: every blockage, the staging pin-face strip and the macro halos
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list "[expr {[$blockage isSoft] ? "soft" : "hard"}] blockage" \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stage_boxes [lmap macro $macros {
    expr {[[$macro getMaster] getName] eq "fakeram7_64x256" ? [$macro getBBox] : [continue]}
}]
set face [expr {[tcl::mathfunc::max {*}[lmap box $stage_boxes {$box xMax}]] + $halo}]
set strip [list $face [tcl::mathfunc::min {*}[lmap box $stage_boxes {$box yMin}]] \
    [expr {$face + round($::env(STAGE_FACE_KEEPOUT) * $dbu)}] \
    [tcl::mathfunc::max {*}[lmap box $stage_boxes {$box yMax}]]]
set strip_found 0
foreach keepout $keepouts {
    if {[lindex $keepout 0] eq "soft blockage" && [lrange $keepout 1 end] == $strip} {
        set strip_found 1
    }
}
if {$strip_found} {
    puts [format "info  staging face strip: soft blockage in the layout, x %.3f to %.3f um" \
        [um [lindex $strip 0]] [um [lindex $strip 2]]]
} else {
    puts [format "info  staging face strip: not in the layout, checked at x %.3f to %.3f um" \
        [um [lindex $strip 0]] [um [lindex $strip 2]]]
    lappend keepouts [concat [list "staging face strip"] $strip]
}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list "halo of [$macro getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set keepout_faults {}
foreach {number box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout label k0 l0 k1 l1
        if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
            lappend keepout_faults [format "%s at %.3f %.3f overlaps the %s" [group_name $number] [um $x0] [um $y0] \
                $label]
        }
    }
}
spare_faults "spare keep-outs" $keepout_faults [concat "[dict size $boxes] placed groups," \
    "[llength $keepout_faults] overlaps with [llength [$block getBlockages]] blockages, the staging face strip" \
    "and [llength $macros] macro halos"]

# Measure the reach from every function cell to the nearest group middle. The middles are sorted into squares
# of the reach, so only the nine squares round a cell can hold one within reach.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
if {$::env(CHECK_STAGE) eq "start"} {
    puts "skip  spare reach: not judged, the function cells and region groups are not placed yet"
} else {
    set squares {}
    foreach {number middle} $middles {
        lassign $middle x y
        dict lappend squares [list [expr {$x / $reach}] [expr {$y / $reach}]] $middle
    }
    set reach_faults {}
    set measured 0
    set total 0.0
    set worst -1
    set worst_cell ""
    set cells {}
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $physical $master]} {
            dict set physical $master \
                [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isBlock]}]
        }
        if {[dict get $physical $master]} continue
        set name [$inst getName]
        if {[string match ${prefix}_* $name]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend reach_faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend cells [list $name $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set column [expr {$x / $reach}]
        set row [expr {$y / $reach}]
        set nearest ""
        foreach key [lmap offset {{-1 -1} {0 -1} {1 -1} {-1 0} {0 0} {1 0} {-1 1} {0 1} {1 1}} {
            list [expr {$column + [lindex $offset 0]}] [expr {$row + [lindex $offset 1]}]
        }] {
            if {![dict exists $squares $key]} continue
            foreach middle [dict get $squares $key] {
                set distance [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest eq "" || $nearest > $reach} {
            foreach middle [dict values $middles] {
                set distance [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend reach_faults [format "%s at %.2f %.2f is %s from the nearest group" $name [um $x] [um $y] \
                [expr {$nearest eq "" ? "far" : [format "%.2f um" [um $nearest]]}]]
            if {$nearest eq ""} continue
        }
        incr measured
        set total [expr {$total + $nearest}]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $name
        }
    }
    if {!$measured} {
        lappend reach_faults "no placed function cell"
    }
    spare_faults "spare reach" $reach_faults [format \
        "%d function cells, %d beyond %s um of a group's middle, worst %.2f um (%s), mean %.2f um" \
        $measured [llength $reach_faults] $::env(SPARE_REACH) [um $worst] $worst_cell \
        [expr {$measured ? [um $total] / $measured : 0.0}]]

    # Check each region group against the median point of its own part of the region. The region's cells are
    # split along the longer side of their spread into as many parts as it has groups, in the order of the
    # placement stage, which puts the groups at these points before legalization and repair move the cells.
    # The bound lies below the 7.40 um between the two nearest groups of one region (register port, run r80), so
    # a group placed in a neighbouring part fails.
    set region_distance 5.0
    set region_limit [expr {round($region_distance * $dbu)}]
    set first 0
    foreach region $regions {
        lassign $region name count patterns
        set points {}
        foreach cell $cells {
            set cell_name [lindex $cell 0]
            foreach pattern $patterns {
                if {[string match $pattern $cell_name]} {
                    lappend points [lrange $cell 1 2]
                    break
                }
            }
        }
        set region_faults {}
        set distances {}
        set axis_name ""
        if {[llength $points] < $count} {
            lappend region_faults "$name has [llength $points] placed cells for $count groups"
        } else {
            set xs [lsort -integer [lmap point $points {lindex $point 0}]]
            set ys [lsort -integer [lmap point $points {lindex $point 1}]]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
            set axis_name [lindex {x y} $axis]
            set points [lsort -integer -index $axis $points]
            set size [expr {double([llength $points]) / $count}]
            for {set k 0} {$k < $count} {incr k} {
                set number [expr {$first + $k}]
                set part [lrange $points [expr {int($k * $size)}] [expr {int(($k + 1) * $size) - 1}]]
                set part_xs [lsort -integer [lmap point $part {lindex $point 0}]]
                set part_ys [lsort -integer [lmap point $part {lindex $point 1}]]
                set median_x [lindex $part_xs [expr {[llength $part_xs] / 2}]]
                set median_y [lindex $part_ys [expr {[llength $part_ys] / 2}]]
                if {![dict exists $middles $number]} {
                    lappend region_faults "[group_name $number] is not placed"
                    continue
                }
                lassign [dict get $middles $number] x y
                set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
                lappend distances [format "%s %.2f" [group_name $number] [um $distance]]
                if {$distance > $region_limit} {
                    lappend region_faults [format \
                        "%s at %.2f %.2f is %.2f um from the median point %.2f %.2f of part %d" [group_name $number] \
                        [um $x] [um $y] [um $distance] [um $median_x] [um $median_y] $k]
                }
            }
        }
        spare_faults "spare region" $region_faults [format \
            "%s, %d cells in %d parts along %s: %s um from the part's median point (at most %.1f um)" \
            $name [llength $points] $count $axis_name [join $distances {, }] $region_distance]
        incr first $count
    }
}

# Report
if {$failures} {
    puts "floorplan check: FAIL, $failures items"
    exit 1
}
puts "floorplan check: PASS"
