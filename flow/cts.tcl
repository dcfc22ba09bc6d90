# Clock tree

source flow/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

proc clock_sinks {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Move each divider gate to the middle of its own registers, so that it ends a clk_core trunk shared with the
# clk_core registers beside them
foreach pattern {*u_div2_gate* *u_div4_gate*} {
    set gates [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $gates] != 1} {
        error "expected one divider gate matching $pattern, found [llength $gates]"
    }
    set gate [lindex $gates 0]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [iterm_center $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: [$gate getName] moved to %.2f %.2f um, the middle of its %d sinks" \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $sinks]]
}
detailed_placement

# Take the SRAM clock gates off clk_core. The tree builder would give them a macro tree of their own, clocked
# ahead of the registers that they exchange data with.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]] || [llength [clock_sinks [$iterm getNet]]] != 1} {
            error "[$inst getName] is not clocked by a clock gate of its own"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_clocks $gate_clock $iterm
        $gate_clock disconnect
    }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock gates taken off the tree"

# Build the trees, with clock wires estimated on their own layer
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_OPTIONS)

# Find the leaf drivers of the clk_core register tree: cells of one input that drive flops and reach clk_core
# through such cells alone
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [single_input [$driver getInst]] eq ""} {
            return ""
        }
        set net [[single_input [$driver getInst]] getNet]
    }
    return ""
}
set leaf_drivers {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [single_input [$driver getInst]] eq ""} continue
    set flops [lmap iterm [$net getITerms] {
        expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    if {![llength $flops] || [tree_root $net] ne $::env(CLOCK_PORT)} continue
    lappend leaf_drivers [list [$driver getInst] {*}[iterm_center $driver]]
}
puts "cts: [llength $leaf_drivers] leaf drivers in the clk_core register tree"

# Read a clock pin's mid arrival at the slow corner
proc rise_arrival {pin {scene slow}} {
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Estimate the wires from global routes, which put long clock wires on the layers that they will take. A placement
# estimate prices them on one layer and made the SRAMs' clocks up to 120 ps later than they routed.
proc estimate_routed {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Measure the registers' mid arrival at the slow corner, and aim the SRAMs ahead of it
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_routed
with_output_to_variable text [list report_clock_latency -scenes slow -clock $::env(CLOCK_PORT)]
regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> earliest latest
set middle [expr {($earliest + $latest) / 2}]
puts [format "cts: registers of $::env(CLOCK_PORT) clocked %.1f to %.1f ps, middle %.1f ps" $earliest $latest $middle]

# Find the registers of other clocks that launch a clock gate's enable, and their earliest and latest arrival at
# both corners
proc enable_launches {gate clock_name} {
    set launches {}
    foreach start [get_fanin -to [get_pins [$gate getName]/ENA] -flat -startpoints_only -trace_arcs enabled] {
        if {![get_property $start is_clock]} continue
        set clocks [lmap clock [get_property $start clocks] {get_name $clock}]
        if {[llength $clocks] == 1 && $clocks ne $clock_name} {
            lappend launches [get_full_name $start]
        }
    }
    return $launches
}
proc arrival_span {pins scene} {
    set arrivals [lmap pin $pins {rise_arrival $pin $scene}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Hang each SRAM clock gate on the register tree. The gate stands at its SRAM's clock pin and drives it with no
# buffer between, in a size strong enough for the SRAM's pin, and a strong buffer beside the driver of its feed drives the long wire to the gate. The gate's
# clock pin, which captures its enable, then comes a gate delay ahead of the SRAM. Try the input of the leaf
# driver nearest the SRAM and the levels above it, until the SRAM is no longer late, and keep the level that comes
# nearest the aim.
# Move each gate beside its SRAM's clock pin, just outside the halo and the keep-out strip of the pin face, on
# the side away from the SRAM, and as far from the SRAM's corners, and legalize it there, so that the search below
# times the gate where it will stay. The staging SRAMs' clock pins lie at a corner, and gates at the mouth of the
# gaps between those SRAMs overflowed the global routes there (run r65).
set outside [expr {round(($::env(MACRO_HALO) + $::env(STAGE_FACE_KEEPOUT) + 0.5) * [$block getDbUnitsPerMicron])}]
foreach {gate_clock sram_pin} $sram_clocks {
    set gate [$gate_clock getInst]
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
    lassign [iterm_center $sram_pin] x y
    set macro [[$sram_pin getInst] getBBox]
    set edges [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    set face [lsearch $edges [tcl::mathfunc::min {*}$edges]]
    switch $face {
        0 {set x [expr {[$macro xMin] - $outside}]}
        1 {set x [expr {[$macro xMax] + $outside}]}
        2 {set y [expr {[$macro yMin] - $outside}]}
        3 {set y [expr {[$macro yMax] + $outside}]}
    }
    if {$face < 2} {
        set y [expr {min(max($y, [$macro yMin] + $outside), [$macro yMax] - $outside)}]
    } else {
        set x [expr {min(max($x, [$macro xMin] + $outside), [$macro xMax] - $outside)}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
detailed_placement

# Put a chain of delay buffers between a feed and an SRAM clock driver, beside the driver, or take it out again
proc chain_delays {feed driver index count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY_CELL)]
    set created {}
    set net $feed
    for {set step 0} {$step < $count} {incr step} {
        set cell [odb::dbInst_create $block $master "sram_clock_delay_${index}_$step"]
        $cell setLocation {*}[$driver getLocation]
        $cell setPlacementStatus PLACED
        [single_input $cell] connect $net
        set net [odb::dbNet_create $block "sram_clock_delayed_${index}_$step"]
        $net setSigType CLOCK
        [$cell getFirstOutput] connect $net
        lappend created $cell $net
    }
    [single_input $driver] connect $net
    return $created
}
proc unchain_delays {driver created} {
    [single_input $driver] disconnect
    foreach {cell net} $created {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

set index 0
foreach {gate_clock sram_pin} $sram_clocks {
    lassign [iterm_center $sram_pin] x y
    set best ""
    set best_distance ""
    foreach leaf $leaf_drivers {
        lassign $leaf leaf_inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    set gate [$gate_clock getInst]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "sram_clock_buffer_$index"]
    set gate_net [odb::dbNet_create $block "sram_clock_$index"]
    $gate_net setSigType CLOCK
    [$driver getFirstOutput] connect $gate_net
    $gate_clock connect $gate_net
    $driver setPlacementStatus PLACED
    set pin [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
    set gate_pin [$gate getName]/CLK
    set aim [expr {$middle - [dict get $::env(SRAM_CLOCK_LEAD) [[[$sram_pin getInst] getMaster] getName]]}]

    # Measure the launches of the gate's enable from other clocks, whose trees are built
    set launches [enable_launches $gate $::env(CLOCK_PORT)]
    if {[llength $launches]} {
        set spans [lmap scene {slow fast} {arrival_span $launches $scene}]
    }

    # A gate whose enable comes from another clock may also take delay buffers in front of its driver, which
    # place it between two levels of the tree, since one level moves it by 50 to 70 ps
    set counts 0
    if {[llength $launches]} {
        set counts {}
        for {set count 0} {$count <= $::env(SRAM_CLOCK_DELAYS)} {incr count} {
            lappend counts $count
        }
    }
    set feed [[single_input $best] getNet]
    set tried {}
    set level 0
    while {1} {
        set upper [$feed getFirstOutput]
        $driver setLocation {*}[iterm_center $upper]
        foreach count $counts {
            set delays [chain_delays $feed $driver $index $count]
            estimate_routed
            set arrival [rise_arrival $pin]
            set gate_arrival [rise_arrival $gate_pin]
            if {$count == 0} {
                set level_arrival $arrival
            }

            # Take the gate pair furthest from its launches at either corner
            set pair 0.0
            if {[llength $launches]} {
                foreach scene {slow fast} span $spans {
                    set clock_arrival [rise_arrival $gate_pin $scene]
                    foreach launch $span {
                        set skew [expr {$clock_arrival - $launch}]
                        if {abs($skew) > abs($pair)} {
                            set pair $skew
                        }
                    }
                }
            }
            lappend tried [list [expr {abs($arrival - $aim)}] $feed $arrival $level $gate_arrival $pair $count]
            unchain_delays $driver $delays
        }
        if {$level_arrival <= $aim || [single_input [$upper getInst]] eq ""} break
        set above [[single_input [$upper getInst]] getNet]
        if {[llength [$above getBTerms]]} break
        set feed $above
        incr level
    }

    # Keep no SRAM ahead of the earliest register, since its routed clock wire runs faster still and every
    # clk_core pin must stay within the skew limit, and no gate further from its enable's launches than
    # SRAM_GATE_SKEW_MAX. Of the levels that keep both rules, take the one nearest the aim. Where none keeps both,
    # the gate's window comes first, and where no level keeps that, take the level whose gate is nearest its launches.
    set best_both ""
    set best_window ""
    set nearest ""
    foreach choice $tried {
        lassign $choice gap feed arrival level gate_arrival pair count
        if {$nearest eq "" || abs($pair) < abs([lindex $nearest 5])} {
            set nearest $choice
        }
        if {abs($pair) > $::env(SRAM_GATE_SKEW_MAX)} {
            continue
        }
        if {$best_window eq "" || $gap < [lindex $best_window 0]} {
            set best_window $choice
        }
        if {$arrival >= $earliest && ($best_both eq "" || $gap < [lindex $best_both 0])} {
            set best_both $choice
        }
    }
    set tried_text {}
    foreach choice $tried {
        lappend tried_text [format {%.1f ps (level %d, %d delays, gate pair %.1f ps)} [lindex $choice 2] \
            [expr {[lindex $choice 3] + 1}] [lindex $choice 6] [lindex $choice 5]]
    }
    puts "cts: [[$sram_pin getInst] getName] tried [join $tried_text {, }]"
    if {$best_both ne ""} {
        set chosen $best_both
    } elseif {$best_window ne ""} {
        set chosen $best_window
        puts "cts: no level clocks [[$sram_pin getInst] getName] at or after the earliest register within the gate's window"
    } else {
        set chosen $nearest
        puts "cts: no level keeps the gate of [[$sram_pin getInst] getName] within $::env(SRAM_GATE_SKEW_MAX) ps of its\
            launches, so it takes the level nearest them"
    }
    lassign $chosen gap feed arrival level gate_arrival pair count
    $driver setLocation {*}[iterm_center [$feed getFirstOutput]]
    chain_delays $feed $driver $index $count
    if {abs($pair) > $::env(SKEW_LIMIT)} {
        error [format "the gate of [[$sram_pin getInst] getName] stands %.1f ps from its launches, beyond the skew limit" $pair]
    }
    puts [format "cts: [[$sram_pin getInst] getName] clocked at %.1f ps, aimed at %.1f ps, its gate [$gate getName] at\
        %.1f ps and %.1f ps from the furthest launch of its enable, fed by [$driver getName] and %d delay buffers on %s,\
        %d levels above %s" $arrival $aim $gate_arrival $pair $count [$feed getName] [expr {$level + 1}] [$best getName]]
    incr index
}

# Give the link port registers leaves of their own, clocked ahead of the mean. Their hold counts from a minimum
# input delay of 0 at a register near the mean arrival, timed early, against their own clock timed late, with no
# common path credited, so a port register clocked after the mean takes hold cells for every picosecond. Each
# leaf's port registers get a buffer in the middle of them, on the leaf's feed or the level above it, of the size
# that comes nearest PORT_CLOCK_LEAD ahead of the mean on global routes at the fast corner, where hold binds. No
# choice may put a register more than PORT_CLOCK_LEAD_MAX ahead at either corner, since the sign-off limit is
# 5% of the period (47 ps at 1.0625 GHz, 40 ps at 1.25 GHz) and the level above ran 6 ps faster once routed than
# estimated here (run r38).
set link_inputs [get_ports {link_* rst_core_n phase_zero} -filter "direction == input"]
set port_groups {}
foreach pin [get_fanout -from $link_inputs -flat -endpoints_only] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {[tree_root $leaf_net] ne $::env(CLOCK_PORT)} continue
    dict set port_groups [[[$leaf_net getFirstOutput] getInst] getName] $clock_pin 1
}

set port_buffers {}
set index 0
dict for {leaf_name pins} $port_groups {
    set leaf [$block findInst $leaf_name]
    set pins [dict keys $pins]
    set driver [odb::dbInst_create $block [$leaf getMaster] "port_clock_buffer_$index"]
    set port_net [odb::dbNet_create $block "port_clock_$index"]
    $port_net setSigType CLOCK
    [$driver getFirstOutput] connect $port_net
    set x 0
    set y 0
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $port_net
        lassign [iterm_center $iterm] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $driver setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $driver setPlacementStatus PLACED
    set feeds [list [[single_input $leaf] getNet]]
    set upper [[lindex $feeds 0] getFirstOutput]
    if {[single_input [$upper getInst]] ne "" && ![llength [[set above [[single_input [$upper getInst]] getNet]] getBTerms]]} {
        lappend feeds $above
    }
    lappend port_buffers [list $driver $pins $feeds]
    incr index
}

# Remove the leaf buffers left without a load
foreach leaf_name [dict keys $port_groups] {
    set leaf [$block findInst $leaf_name]
    set leaf_net [[$leaf getFirstOutput] getNet]
    if {[llength [clock_sinks $leaf_net]]} continue
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
}

# Try every feed and buffer size on all leaves at once, and keep for each leaf the choice nearest the aim
proc port_arrivals {pins {scene slow}} {
    lmap iterm $pins {rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $scene}
}
proc port_slew {pins} {
    set slews {}
    foreach iterm $pins {
        with_output_to_variable text [list report_slews -scenes slow [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "no clock slew at [[$iterm getInst] getName]"
        }
        lappend slews $rise $fall
    }
    tcl::mathfunc::max {*}$slews
}
set ::clock_tree_built 1
set choices {}
foreach level {0 1} {
    foreach master $::env(CTS_BUFFERS) {
        foreach entry $port_buffers {
            lassign $entry driver pins feeds
            set input [single_input $driver]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $driver swapMaster [[ord::get_db] findMaster $master]
            [single_input $driver] connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
        }
        estimate_routed
        set slow_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
        set fast_mean [mean_clock_arrival $::env(CLOCK_PORT) fast]
        set index 0
        foreach entry $port_buffers {
            set slow [port_arrivals [lindex $entry 1] slow]
            set fast [port_arrivals [lindex $entry 1] fast]
            set average [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
            dict lappend choices $index [list $level $master [expr {$fast_mean - $average}] \
                [expr {max($slow_mean - [tcl::mathfunc::min {*}$slow], $fast_mean - [tcl::mathfunc::min {*}$fast])}] \
                [port_slew [lindex $entry 1]]]
            incr index
        }
    }
}
# A choice must also keep the registers' clock slew within the tree's aim. A BUFx4 on 41 port registers gave 86 ps
# at SS and 60.2 ps at TT once routed, over sign-off's limit of 60 ps at TT (run r64).
set lead $::env(PORT_CLOCK_LEAD)
set index 0
foreach entry $port_buffers {
    lassign $entry driver pins feeds
    set sharp [lmap choice [dict get $choices $index] {expr {[lindex $choice 4] <= $::env(CTS_MAX_SLEW) ? $choice : [continue]}}]
    if {![llength $sharp]} {
        set sharp [dict get $choices $index]
        puts "cts: no choice keeps the port registers of [$driver getName] within $::env(CTS_MAX_SLEW) ps of slew"
    }
    set allowed [lmap choice $sharp {
        expr {[lindex $choice 3] <= $::env(PORT_CLOCK_LEAD_MAX) ? $choice : [continue]}}]
    if {[llength $allowed]} {
        set best [lindex [lsort -real -index 0 [lmap choice $allowed {list [expr {abs([lindex $choice 2] - $lead)}] {*}$choice}]] 0]
    } else {
        set best [lindex [lsort -real -index 0 [lmap choice $sharp {list [lindex $choice 3] {*}$choice}]] 0]
        puts "cts: no choice keeps the port registers of [$driver getName] within $::env(PORT_CLOCK_LEAD_MAX) ps of the mean,\
            so they take the latest"
    }
    lassign $best gap level master ahead - slew
    [single_input $driver] disconnect
    $driver swapMaster [[ord::get_db] findMaster $master]
    [single_input $driver] connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
    puts [format "cts: [$driver getName], %d port registers, on the feed %d levels above their leaf by $master, %.1f ps ahead of the mean at the fast corner, %.1f ps of slew" \
        [llength $pins] $level $ahead $slew]
    incr index
}

# Report the port registers' arrival against the mean
estimate_routed
set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
set arrivals [concat {*}[lmap entry $port_buffers {port_arrivals [lindex $entry 1]}]]
puts [format "cts: %d link port registers on %d leaves of their own, clocked %.1f to %.1f ps, mean %.1f ps" \
    [llength $arrivals] [llength $port_buffers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

detailed_placement
global_connect

# Time the ports against the built tree, reading the constraints again so that every port delay counts from the
# mean clock arrival, and report the slack that repair will start from
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report and save
estimate_parasitics -placement
report_stage $reports
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)

# Stop where clk_core's skew with the SRAMs may route over the limit. The saved tree is routed globally again,
# priced with the clock layers' estimate capacitances and read without derates, as the skew check reads the routed
# layout, and the stage stops SKEW_ESTIMATE_ERROR short of the limit. The routes taken before the last
# legalization read the release layout's skew 6.7 ps lower, so the stage judges the saved tree on routes of its own.
foreach {layer resistance capacitance} $::env(CLOCK_ESTIMATE_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_routed
unset_timing_derate
proc late_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}
set clock_pins [lmap pin [all_registers -clock_pins] {
    expr {[lmap clock [get_property $pin clocks] {get_name $clock}] eq $::env(CLOCK_PORT) ? $pin : [continue]}}]
set sram_pins [lmap pin $clock_pins {expr {[get_property [$pin instance] is_memory] ? $pin : [continue]}}]
set stop [expr {$::env(SKEW_LIMIT) - $::env(SKEW_ESTIMATE_ERROR)}]
set over {}
foreach scene {slow fast} {
    set ordered [lsort -real -index 0 [lmap pin $clock_pins {list [late_arrival $pin $scene] [get_full_name $pin]}]]
    lassign [lindex $ordered 0] earliest earliest_pin
    lassign [lindex $ordered end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "cts: $::env(CLOCK_PORT) skew with the SRAMs at the $scene corner estimated at %.1f ps over %d clock pins,\
        from $earliest_pin at %.1f ps to $latest_pin at %.1f ps (stop at %.1f ps)" $skew [llength $ordered] $earliest \
        $latest $stop]
    puts "cts: SRAM clocks at the $scene corner, after the earliest pin: [join [lmap pin $sram_pins {
        format {%s %.1f ps} [get_full_name [$pin instance]] [expr {[late_arrival $pin $scene] - $earliest}]}] {, }]"
    if {$skew > $stop} {
        lappend over [format "%.1f ps at the $scene corner" $skew]
    }
}
if {[llength $over]} {
    error "$::env(CLOCK_PORT) skew with the SRAMs estimated at [join $over { and }], over the skew limit of\
        $::env(SKEW_LIMIT) ps less the estimate's error of $::env(SKEW_ESTIMATE_ERROR) ps"
}
