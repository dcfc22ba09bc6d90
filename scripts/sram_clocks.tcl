# SRAM clock gate report

set corner $::env(CORNER)
set report [open $::env(REPORT_FILE) w]
proc out {text} {
    puts $::report $text
    puts $text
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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    puts "reading parasitics from $::env(LAYOUT_SPEF)"
    read_spef $::env(LAYOUT_SPEF)
} else {
    puts "no parasitics given: estimating them from the placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no arrival at $pin"
    }
    return $value
}

proc location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_span {net} {
    set driver [location [$net getFirstOutput]]
    set span 0.0
    foreach iterm [$net getITerms] {
        set span [expr {max($span, [distance $driver [location $iterm]])}]
    }
    return $span
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# Count the cells from the clock port to a clock pin, through cells of one input
proc tree_level {iterm} {
    set level 0
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "?"
        }
        set input [single_input [$driver getInst]]
        if {$input eq ""} {
            return "[expr {$level + 1}] (through [[[$driver getInst] getMaster] getName])"
        }
        incr level
        set net [$input getNet]
    }
    return $level
}

# Worst slacks, with the constraints' derates
proc worst_slack {args} {
    with_output_to_variable text [list report_checks {*}$args -format end]
    if {[regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} {
        return $slack
    }
    return "none"
}

set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set slacks {}
set converter [all_registers -clock clk_div2 -data_pins]
foreach name $macros {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    dict set slacks $name [list [worst_slack -path_delay min -to $inputs] [worst_slack -path_delay max -to $inputs] \
        [worst_slack -path_delay max -from [get_cells $name]] [worst_slack -path_delay min -from [get_cells $name]] \
        [worst_slack -path_delay max -from [get_cells $name] -to $converter] \
        [worst_slack -path_delay min -from [get_cells $name] -to $converter]]
}

# Arrivals are read without the derates, as the skew check reads them
unset_timing_derate

out "SRAM clock gates at the $corner corner, layout $::env(LAYOUT_DEF)"
out ""
out [format "%-40s %7s %7s %7s %7s %7s  %s" macro CK GCLK CLK "CK-CLK" "pair" "launches (clk_div2), gate level"]
set details {}
foreach name $macros {
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            set clock_pin $iterm
        }
    }

    # Walk back from the SRAM's clock pin to its clock gate
    set chain {}
    set iterm $clock_pin
    set gate ""
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        lappend chain [list [$net getName] [pin_span $net] [llength [$net getITerms]]]
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            set gate $driver_inst
            break
        }
        lappend chain [list cell [$driver_inst getName] [[$driver_inst getMaster] getName]]
        set iterm [single_input $driver_inst]
        if {$iterm eq ""} {
            error "no clock gate found behind [pin_name $clock_pin]"
        }
    }
    set gate_clock [$gate findITerm CLK]
    set gate_enable [$gate findITerm ENA]
    set ck [arrival [pin_name $gate_clock]]
    set gclk [arrival [$gate getName]/GCLK]
    set clk [arrival [pin_name $clock_pin]]

    # Find the clk_div2 launches of the enable
    set launches {}
    foreach start [get_fanin -to [get_pins [pin_name $gate_enable]] -flat -startpoints_only -trace_arcs enabled] {
        set clocks [lmap clock [get_property $start clocks] {get_property $clock name}]
        if {$clocks eq "clk_div2" && [get_property $start is_clock]} {
            lappend launches [get_property $start arrival_max_rise]
        }
    }
    set pair "-"
    set launch_text "none"
    if {[llength $launches]} {
        set latest [tcl::mathfunc::max {*}$launches]
        set earliest [tcl::mathfunc::min {*}$launches]
        set pair [format %.1f [expr {$ck - $latest}]]
        set launch_text [format "%d at %.1f to %.1f" [llength $launches] $earliest $latest]
    }
    out [format "%-40s %7.1f %7.1f %7.1f %7.1f %7s  %s, level %s" $name $ck $gclk $clk [expr {$clk - $ck}] $pair \
        $launch_text [tree_level $gate_clock]]

    # Note where the gate stands against the SRAM pin and the enable's driver
    set enable_driver [[$gate_enable getNet] getFirstOutput]
    set gate_at [location $gate_clock]
    set text "  $name: gate [$gate getName] ([[$gate getMaster] getName]) at [format {%.1f %.1f} {*}$gate_at] um,"
    append text [format " %.1f um from the SRAM clock pin," [distance $gate_at [location $clock_pin]]]
    append text [format " %.1f um from its enable's driver [[$enable_driver getInst] getName];" \
        [distance $gate_at [location $enable_driver]]]
    set feed [[$gate_clock getNet] getFirstOutput]
    append text [format " clock from [[$feed getInst] getName] ([[[$feed getInst] getMaster] getName]), %.1f um away;" \
        [distance $gate_at [location $feed]]]
    append text " to the SRAM:"
    foreach step [lreverse $chain] {
        if {[lindex $step 0] eq "cell"} {
            append text " [lindex $step 1] ([lindex $step 2]),"
        } else {
            append text [format " net [lindex $step 0] over %.1f um, %d pins," [lindex $step 1] [lindex $step 2]]
        }
    }
    lappend details [string trimright $text ,]
}
out ""
foreach line $details {
    out $line
}

# Slacks at each SRAM, with the derates
out ""
out "Worst slacks at each SRAM (ps, with the constraints' derates)"
out "(read: from the SRAM's outputs; to clk_div2: from them to the clk_div2 registers alone)"
out [format "%-40s %11s %11s %11s %11s %11s %11s" macro "input hold" "input setup" "read setup" "read hold" \
    "div2 setup" "div2 hold"]
foreach name $macros {
    out [format "%-40s %11s %11s %11s %11s %11s %11s" $name {*}[dict get $slacks $name]]
}
close $report
