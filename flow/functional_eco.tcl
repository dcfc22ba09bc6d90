# Functional ECO on the routed database

set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup_floor $::env(SETUP_FLOOR)
set hold_floor $::env(HOLD_FLOOR)

# Print progress with the time of the step
set ::step_start [clock milliseconds]
proc progress {text} {
    set now [clock milliseconds]
    puts [format "functional eco: %s (%.1f s)" $text [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}

# List each signal net's pins, by instance and pin or by port
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Sum up each routed net's wire by length, shape count and extent
proc wire_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set shapes [$net getName] \
            [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# Record the start: every cell but the fill, and every net's pins and wire
set fill_masters $::env(FILL_CELLS)
set start {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} continue
    dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [net_pins $block]
set start_wires [wire_shapes $block]
progress "start: [dict size $start] cells without fill, [dict size $start_pins] signal nets,\
    [dict size $start_wires] routed"

# Read the patch, one record a line with its fields parted by tabs
proc refuse {number text} {
    error "functional eco: patch line $number does not apply: $text"
}
set patch [dict create cell {} net {} connect {} disconnect {} remove {}]
set field_counts {cell 3 net 2 connect 4 disconnect 3 remove 2}
set handle [open $::env(PATCH_FILE)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set record [split $line \t]
    set kind [lindex $record 0]
    if {![dict exists $field_counts $kind] || [llength $record] != [dict get $field_counts $kind]} {
        refuse $number "expected one of [dict keys $field_counts] with its fields: $line"
    }
    dict lappend patch $kind [list $number {*}[lrange $record 1 end]]
}
close $handle
progress "patch: [join [lmap {kind records} $patch {string cat [llength $records] " " $kind}] {, }] records"

# Collect the start nets that the patch names or whose pins it takes away
set patched_nets [lmap record [dict get $patch connect] {lindex $record 3}]
foreach record [concat [dict get $patch disconnect] [dict get $patch remove]] {
    set inst [$block findInst [lindex $record 1]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[llength $record] == 3 && [[$iterm getMTerm] getName] ne [lindex $record 2]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend patched_nets [$net getName]
        }
    }
}
proc existing_nets {block names} {
    lsort -unique [lmap name $names {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
}
set patched_nets [existing_nets $block $patched_nets]

# Report the worst setup paths through some nets at the slow corner, and return the worst slack
proc report_paths_through {nets file} {
    if {![llength $nets]} {
        error "functional eco: no net to report paths through"
    }
    set through [get_nets $nets]
    report_checks -path_delay max -scenes slow -through $through -group_path_count 10 -endpoint_path_count 1 \
        -format full -fields {slew capacitance fanout} > $file
    with_output_to_variable text {report_checks -path_delay max -scenes slow -through $through -format end}
    set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text]
    if {![llength $slacks]} {
        return "none"
    }
    tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]
}

# Return the worst slack of a clock's ends in a scene, and how many lie under a floor
proc worst_slack {delay clock scene floor} {
    with_output_to_variable text [list report_checks -path_delay $delay -path_group $clock -scenes $scene \
        -format end -group_path_count 1000000 -slack_max $floor]
    set under [llength [regexp -all -inline -line {\s-?[0-9.]+ \((?:VIOLATED|MET)\)$} $text]]
    with_output_to_variable text [list report_checks -path_delay $delay -path_group $clock -scenes $scene \
        -format end]
    if {![regexp -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text -> slack]} {
        set slack "none"
    }
    list $slack $under
}

# Write the worst slack of each clock in both modes: setup at the slow corner, hold at both. Return the lines
# that miss their floor, where a clock without a path counts as a miss.
proc timing_summary {file} {
    set misses {}
    set summary [open $file w]
    puts $summary [format "%-6s %-9s %-6s %-6s %10s %9s %12s" mode clock check corner "worst ps" "floor ps" \
        "under floor"]
    foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
        set_scene $slow
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            foreach delay {max min min} check {setup hold hold} scene [list $slow $slow $fast] \
                corner {slow slow fast} floor [list $::setup_floor $::hold_floor $::hold_floor] {
                lassign [worst_slack $delay $clock $scene $floor] slack under
                set line [format "%-6s %-9s %-6s %-6s %10s %9s %12d" $mode $clock $check $corner $slack $floor $under]
                puts $summary $line
                if {$slack eq "none" || $slack < $floor} {
                    lappend misses $line
                }
            }
        }
    }
    set_scene slow
    close $summary
    return $misses
}

# Write the slew and load violations of both modes, and return their count
proc limit_violations {file} {
    set count 0
    set report [open $file w]
    foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
        set_scene [lindex $scenes 0]
        with_output_to_variable text [list report_check_types -max_slew -max_capacitance -violators -scenes $scenes]
        puts $report "mode $mode\n$text"
        incr count [regexp -all {\(VIOLATED\)} $text]
    }
    set_scene slow
    close $report
    return $count
}

# Time the start on its extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
set worst_before [report_paths_through $patched_nets $reports/paths_before.txt]
timing_summary $reports/summary_before.txt
progress "before: worst setup $worst_before ps at the slow corner through [llength $patched_nets] patched nets"

# Take out the fill and open an incremental global route. The extracted wires give way to estimates first,
# because a pin that joins an extracted net would leave it half priced.
estimate_parasitics -placement
remove_fillers
global_route -start_incremental

# Add the new cells and nets
proc find_pin {block number name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        refuse $number "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        refuse $number "$name has no pin $pin"
    }
    return $iterm
}
set new_cells {}
set patch_masters {}
foreach record [dict get $patch cell] {
    lassign $record number name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        refuse $number "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        refuse $number "instance $name exists"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
    dict set patch_masters $name $master_name
}
set new_nets {}
foreach record [dict get $patch net] {
    lassign $record number name
    if {[$block findNet $name] ne "NULL"} {
        refuse $number "net $name exists"
    }
    lappend new_nets [odb::dbNet_create $block $name]
}

# Move the pins: every pin leaves its old net before it joins a new one
set touched_nets [lmap net $new_nets {$net getName}]
foreach record [dict get $patch disconnect] {
    lassign $record number name pin
    set iterm [find_pin $block $number $name $pin]
    if {[$iterm getNet] eq "NULL"} {
        refuse $number "$name/$pin is on no net"
    }
    lappend touched_nets [[$iterm getNet] getName]
    $iterm disconnect
}
foreach record [dict get $patch connect] {
    lassign $record number name pin net_name
    set iterm [find_pin $block $number $name $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        refuse $number "no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        refuse $number "$name/$pin is still on [[$iterm getNet] getName]"
    }
    $iterm connect $net
    lappend touched_nets $net_name
}

# Remove the dead gates. Each must be a combinational start cell off the clock tree whose outputs reach other
# removed cells alone.
set removed {}
foreach record [dict get $patch remove] {
    lassign $record number name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $start $name]} {
        refuse $number "no start cell $name"
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        refuse $number "$name is a register or a macro"
    }
    dict set removed $name $number
}
foreach {name number} $removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            refuse $number "$name is on the clock net [$net getName]"
        }
        lappend touched_nets [$net getName]
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $removed [[$load getInst] getName]]} {
                refuse $number "$name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            refuse $number "$name still drives a port"
        }
    }
}
foreach name [dict keys $removed] {
    odb::dbInst_destroy [$block findInst $name]
}

# Check the touched nets: one driver on each net with loads, and a driver and a load on each new one. Nets
# left without pins go.
set touched_nets [lsort -unique $touched_nets]
set new_net_names [lmap net $new_nets {$net getName}]
set empty_nets {}
foreach name $touched_nets {
    set net [$block findNet $name]
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 && $loads == 0 && [llength [$net getITerms]] == 0} {
        lappend empty_nets $name
        odb::dbNet_destroy $net
    } elseif {$drivers > 1 || ($loads > 0 && $drivers == 0) || ($name in $new_net_names && $loads == 0)} {
        error "functional eco: after the patch, net $name has $drivers drivers and $loads loads"
    }
}
foreach inst $new_cells {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "functional eco: new cell [$inst getName] has its input [[$iterm getMTerm] getName] on no net"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr outputs
        }
    }
    if {!$outputs} {
        error "functional eco: new cell [$inst getName] drives nothing"
    }
}
progress "patch applied: [llength $new_cells] cells and [llength $new_nets] nets added,\
    [dict size $removed] cells and [llength $empty_nets] nets removed, [llength $touched_nets] nets touched"

# Place each new cell at the mean of the nets that it joins, each net counted at the mean of its other placed
# pins. A cell that joins only new cells waits until they stand.
set core [$block getCoreArea]
set aimed {}
set waiting $new_cells
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set net_xs {}
        set net_ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set boxes [lmap other [$net getITerms] {
                expr {[[$other getInst] getName] ne [$inst getName] && [[$other getInst] isPlaced]
                    ? [$other getBBox] : [continue]}}]
            lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
            if {![llength $boxes]} continue
            set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0}}]
            set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0}}]
            lappend net_xs [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            lappend net_ys [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        if {![llength $net_xs]} {
            lappend still $inst
            continue
        }
        set master [$inst getMaster]
        set x [expr {round([tcl::mathop::+ {*}$net_xs] / [llength $net_xs] - [$master getWidth] / 2)}]
        set y [expr {round([tcl::mathop::+ {*}$net_ys] / [llength $net_ys] - [$master getHeight] / 2)}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set aimed [$inst getName] [list $x $y]
    }
    if {[llength $still] == [llength $waiting]} {
        error "functional eco: no placed pin to place [join [lmap inst $still {$inst getName}] {, }] by"
    }
    set waiting $still
}

# Compare the start cells with the record: those removed, resized and moved
proc start_changes {block start} {
    set changes [dict create removed {} resized {} moved {}]
    foreach {name record} $start {
        lassign $record master x y orient status
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            dict lappend changes removed "$name $master"
            continue
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            dict lappend changes resized "$name $master $now"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            dict lappend changes moved "$name $now"
        }
    }
    return $changes
}

# Lock every start cell for the legalization and the repairs, and stop if one moved all the same. They get their
# own status back before the database is written.
set locked {}
foreach name [dict keys $start] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set moved [dict get [start_changes $block $start] moved]
if {[llength $moved]} {
    error "functional eco: legalization moved [llength $moved] start cells, such as [lindex $moved 0]"
}
global_connect
set dbu [$block getDbUnitsPerMicron]
set shifts [lmap inst $new_cells {
    lassign [dict get $aimed [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    expr {hypot($legal_x - $x, $legal_y - $y) / $dbu}
}]
progress [format "placed: %d new cells, legalized at most %.2f um from the mean of their nets" [llength $new_cells] \
    [tcl::mathfunc::max 0 {*}$shifts]]

# Take the wires off every net whose pins changed since the pins were last listed, and return those nets
proc unwire_changed_nets {block pins_before} {
    set changed {}
    dict for {name pins} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $changed
}

# Count the violations in a router report
proc route_violations {file} {
    if {![file exists $file]} {
        error "functional eco: the router wrote no report $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
        error "functional eco: no violation read from the router report $file"
    }
    return $count
}

# Route in detail and return the violations left. A pin that the router finds no access point for (DRT-1231)
# can lie on a net that the ECO never touched, so the wires of the nets it names are taken off as well and the
# route runs again.
proc route_in_detail {block file} {
    for {set round 1} {1} {incr round} {
        if {![catch {detailed_route -output_drc $file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1} message]} {
            return [route_violations $file]
        }
        if {![string match *DRT-1231* $message] || $round == 3} {
            error $message
        }
        set nets {}
        foreach {match name} [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message] {
            set iterm [$block findITerm $name]
            set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [$block findNet $name]}]
            if {$net eq "NULL"} {
                error "functional eco: no net found for $name in: $message"
            }
            lappend nets $net
        }
        if {![llength $nets]} {
            error "functional eco: no pin named in: $message"
        }
        global_route -start_incremental
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend ::unwired_nets [$net getName]
        }
        global_route -end_incremental
        set names [lsort -unique [lmap net $nets {$net getName}]]
        puts "functional eco: no access point on [llength $names] nets, [join $names {, }]; routing again"
    }
}

# Route the patched nets again
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(PIN_ACCESS_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(UPPER_ROUTING_ADJUSTMENT)
set ::unwired_nets [unwire_changed_nets $block $start_pins]
global_route -end_incremental
progress "global route: [llength $::unwired_nets] nets without wires"
set violations [route_in_detail $block $reports/route_drc_patch.rpt]
progress "detailed route of the patch: $violations violations"

# Keep the start cells and every clock net as they are, so that the repairs only add cells and size new ones
set clock_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set clocked [expr {$driver ne "NULL" && [sta::is_clock [get_pins \
        "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]}]
    if {([$net getSigType] eq "CLOCK" || $clocked) && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
set kept {}
foreach name [dict keys $start] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}

# Repair slew, setup and hold on the extracted wires, in both modes at both corners. Setup repair aims at the
# setup floor. The delay cells are freed for hold repair alone, as in the flow.
extract_parasitics -for_timing -ext_model_file $extraction_rules
set pins_routed [net_pins $block]
set cells_routed [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $setup_floor -skip_last_gasp -skip_buffer_removal
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
set added [expr {[llength [$block getInsts]] - $cells_routed}]
progress "repair: $added cells added"

# Legalize and route what the repairs changed
detailed_placement
set changes [start_changes $block $start]
if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]]} {
    error "functional eco: the repairs moved [llength [dict get $changes moved]] and resized\
        [llength [dict get $changes resized]] start cells"
}
global_connect
set repaired_nets [unwire_changed_nets $block $pins_routed]
lappend ::unwired_nets {*}$repaired_nets
global_route -end_incremental
if {[llength $repaired_nets]} {
    set violations [route_in_detail $block $reports/route_drc_repair.rpt]
}
progress "detailed route of the repairs: [llength $repaired_nets] nets, $violations violations"

# The kit's technology LEF has no antenna rules, so no antenna check or repair runs here

# Fill, and give every cell its own status and don't-touch mark back
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach object [concat $kept $clock_nets] {
    $object setDoNotTouch 0
}
check_placement -verbose

# Save, before extraction
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
progress "filled and written"

# List the cells added, removed, resized and moved, and the nets whose wires changed
set changes [start_changes $block $start]
set added {}
set patch_resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name] && $master ni $fill_masters} {
        lappend added "$name $master"
    }
    if {[dict exists $patch_masters $name] && [dict get $patch_masters $name] ne $master} {
        lappend patch_resized "$name [dict get $patch_masters $name] $master"
    }
}
set wires_now [wire_shapes $block]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $wires_now]]] {
    if {![dict exists $start_wires $name] || ![dict exists $wires_now $name]
        || [dict get $start_wires $name] ne [dict get $wires_now $name]} {
        lappend rerouted $name
    }
}
set unwired [lsort -unique $::unwired_nets]
set moved_by_router [lmap name $rerouted {expr {$name in $unwired || $name in $empty_nets ? [continue] : $name}}]
set report [open $reports/changes.txt w]
foreach {title lines} [list "cells added" [lsort $added] "cells removed" [lsort [dict get $changes removed]] \
    "cells resized" [lsort [dict get $changes resized]] "new cells of the patch resized" [lsort $patch_resized] \
    "cells moved" [lsort [dict get $changes moved]] "nets routed again or anew" $unwired \
    "nets removed with the dead gates" $empty_nets \
    "other nets whose wires the router changed" $moved_by_router] {
    puts $report "$title: [llength $lines]"
    foreach line $lines {
        puts $report "  $line"
    }
}
close $report
progress "cells: [llength $added] added, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved,\
    [llength $patch_resized] of the patch resized"
progress "nets: [llength $unwired] routed again, [llength $empty_nets] removed,\
    [llength $moved_by_router] others changed by the router"

# Time the result on its extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
set patched_nets [existing_nets $block [concat $patched_nets $new_net_names]]
set worst_after [report_paths_through $patched_nets $reports/paths_after.txt]
set misses [timing_summary $reports/summary.txt]
set limits [limit_violations $reports/limits.txt]
progress "after: worst setup $worst_after ps at the slow corner through [llength $patched_nets] patched nets"
progress "after: $violations router violations, $limits slew and load violations"
foreach line $misses {
    puts "functional eco: under its floor: $line"
}
puts "functional eco: [expr {[llength $misses] ? "[llength $misses] timing floors missed" : "every timing floor met"}]"
