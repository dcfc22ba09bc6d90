# Design set-up at the slow and fast corners

set_thread_count $::env(THREADS)

# Read the kit and the macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Read both corners, each with the macros' typical views
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
set_dont_use $::env(LAYOUT_DONT_USE)

# Source the stage's tool hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Hold at the SRAM inputs reads less in sign-off's extraction than in the flow's: at a staging SRAM of run r79 its
# clock came 4.1 ps later and its write data 1.6 ps earlier, and sign-off read +4.6 ps where the flow read
# +10.2 ps. The flow therefore times hold at every SRAM clock pin with SRAM_HOLD_UNCERTAINTY in place of the
# constraints' hold uncertainty, which may not exceed it. Sign-off reads the constraints alone.
proc guard_sram_hold {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set found [regexp -all -inline {set_clock_uncertainty -hold (\S+) \[get_clocks (\w+)\]} $text]
    if {![llength $found]} {
        error "no hold uncertainty in $sdc"
    }
    foreach {- value clock} $found {
        if {$value > $::env(SRAM_HOLD_UNCERTAINTY)} {
            error "$sdc gives $clock $value ps of hold uncertainty, over SRAM_HOLD_UNCERTAINTY"
        }
    }
    set pins [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "is_clock"]
    if {[llength $pins] != 10} {
        error "expected 10 SRAM clock pins, found [llength $pins]"
    }
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
}

# Read the previous stage's database and the constraints. Behind a built tree the port delays count from the
# mean clock arrival, and the clocks are propagated.
read_db $::env(INPUT_DB)
if {![info exists ::shift_mode]} {
    set ::shift_mode 0
}
if {$::shift_mode} {
    # Time the shift mode by its own constraints beside the functional one, each at both corners. The scenes are
    # made before any parasitics are estimated or read, since a scene made later gets none. Once the shift
    # scenes exist, modes are changed by naming the scene that commands are to use, because naming a mode of two
    # scenes picks its first one with a warning. Constraints belong to the mode and reach both of its scenes.
    read_sdc -mode func $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    guard_sram_hold $::env(SDC_FILE)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
    set_scene shift_slow
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    guard_sram_hold $::env(SHIFT_SDC_FILE)
    set_scene slow
} else {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        guard_sram_hold $::env(SDC_FILE)
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Count the ends of a scene under a slack, in ps
proc count_misses {delay scene limit} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
        -group_path_count 1000000 -slack_max $limit]
    llength [regexp -all -inline -line {\s-?[0-9.]+ \((?:VIOLATED|MET)\)$} $text]
}

# Repair hold at both corners in both modes, each mode timed by its own constraints. The delay cells are freed
# for this repair only, so that no other repair picks them for drive. The repair aims at HOLD_MARGIN and pads no
# end that already meets it (HOLD_REPAIR_OPTIONS, see the tool settings).
proc hold_cell_count {} {
    llength [lmap inst [[ord::get_db_block] getInsts] {expr {[regexp {^hold[0-9]+$} [$inst getName]] ? 1 : [continue]}}]
}
proc repair_hold {} {
    if {!$::shift_mode} {
        error "hold repair needs the shift mode, which this stage does not time"
    }
    set margin $::env(HOLD_MARGIN)
    set functional [expr {[count_misses min slow $margin] + [count_misses min fast $margin]}]
    set shift [expr {[count_misses min shift_slow $margin] + [count_misses min shift_fast $margin]}]
    unset_dont_use $::env(HOLD_CELLS)
    set before [hold_cell_count]
    repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_OPTIONS)
    set_dont_use $::env(HOLD_CELLS)
    set after [hold_cell_count]
    puts "hold: $functional functional and $shift shift ends under $margin ps at SS and FF,\
        [expr {$after - $before}] cells added, $after in the design"
    move_slow_delay_cells
}

# Move each delay cell that misses its slew limit next to its one load. The delay cells have the weakest drive of
# the kit, and the repair puts them beside the driver, so one in front of an SRAM pin drove the whole wire across
# the channel and missed the slew limit. Beside the load it drives a short wire, and the stronger driver takes
# the long one. The caller legalizes.
proc move_slow_delay_cells {} {
    set block [ord::get_db_block]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set moved {}
    foreach name [lsort -unique [regexp -all -inline -line {^\s*hold[0-9]+(?=/Y\s)} $text]] {
        set inst [$block findInst [string trim $name]]
        if {$inst eq "NULL"} continue
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} continue
        set box [[lindex $loads 0] getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        lappend moved $inst
    }
    puts "hold: [llength $moved] delay cells moved beside the load whose slew they missed"
    return $moved
}

# Report timing, clocks and area of a stage into its report folder
proc report_stage {reports} {
    report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} > $reports/setup.txt
    report_checks -path_delay min -group_path_count 5 -format full -scenes fast > $reports/hold_fast.txt
    report_checks -path_delay min -group_path_count 5 -format full -scenes slow > $reports/hold_slow.txt
    if {$::shift_mode} {
        report_checks -path_delay min -group_path_count 5 -format full -scenes shift_fast > $reports/shift_hold_fast.txt
        report_checks -path_delay min -group_path_count 5 -format full -scenes shift_slow > $reports/shift_hold_slow.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
    report_clock_latency -scenes slow > $reports/clock_latency_slow.txt
    report_clock_latency -scenes fast > $reports/clock_latency_fast.txt
    report_clock_skew -setup > $reports/clock_skew.txt
    report_clock_skew -hold >> $reports/clock_skew.txt

    # Sum the slack of each clock's endpoints: setup at the slow corner and hold at both, in functional mode and,
    # where the stage times it, in shift mode by its own constraints
    set modes {functional slow fast}
    if {$::shift_mode} {
        lappend modes shift shift_slow shift_fast
    }
    set summary [open $reports/summary.txt w]
    puts $summary [format "%-10s %-10s %-6s %-5s %10s %12s %8s" clock mode check corner "worst ps" "total ps" failing]
    foreach {label slow fast} $modes {
        if {$::shift_mode} {
            set_scene $slow
        }
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            foreach delay {max min min} check {setup hold hold} scene [list $slow $slow $fast] corner {slow slow fast} {
                set worst ""
                set total 0.0
                set failing 0
                with_output_to_variable text [list report_checks -path_delay $delay -path_group $clock -scenes $scene \
                    -format end -group_path_count 1000000 -slack_max 0]
                foreach line [split $text \n] {
                    if {[regexp {\s(-?[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                with_output_to_variable text [list report_checks -path_delay $delay -path_group $clock -scenes $scene \
                    -format end]
                foreach line [split $text \n] {
                    if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
                        set worst $slack
                    }
                }
                puts $summary [format "%-10s %-10s %-6s %-5s %10s %12.1f %8d" $clock $label $check $corner $worst $total \
                    $failing]
            }
        }
    }
    if {$::shift_mode} {
        set_scene slow
    } else {
        puts $summary "shift mode not timed at this stage"
    }
    close $summary
    report_design_area >> $reports/summary.txt
}

# Route every net again where an incremental route left overflow, and stop if any is still left, so that
# detailed routing always starts from a global route that fits. An incremental route keeps every untouched net
# where it was, and twice left one gcell edge at the staging pin face one track over, which a full route fitted.
proc fit_global_route {report again} {
    if {![file exists $report] || [file size $report] == 0} {
        return
    }
    puts "global route: overflow after the incremental route, routing every net again"
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete -force $again
    global_route -congestion_report_file $again
    if {[file exists $again] && [file size $again] > 0} {
        error "global routing left overflow, see $again"
    }
}
