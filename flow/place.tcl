# Global placement

source flow/setup.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Spread the cells, timed against the clock tree still to come
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Put the region spares among their regions' cells
source flow/spares.tcl
spares_place_regions

# Buffer the ports and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop at an endpoint that no constraint reaches
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.txt
if {[file size $reports/unconstrained.txt] > 0} {
    error "unconstrained endpoints, see $reports/unconstrained.txt"
}

# Stop at a macro off the core, off the grid or on another one
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}
puts "macros: [llength $macros] placed legally"

# Stop at a supply pin off its net or a grid that is not joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -format full > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# Sum the slack of each clock's endpoints, setup and hold
set summary [open $reports/summary.txt w]
puts $summary [format "%-10s %-6s %10s %12s %8s" clock check "worst ps" "total ps" failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach delay {max min} check {setup hold} {
        report_checks -path_delay $delay -path_group $clock -format end -group_path_count 1000000 \
            -slack_max 0 > $reports/failing_${check}_$clock.txt
        report_checks -path_delay $delay -path_group $clock -format end > $reports/worst_${check}_$clock.txt
        set worst ""
        set total 0.0
        set failing 0
        foreach name [list worst_${check}_$clock failing_${check}_$clock] {
            set file [open $reports/$name.txt]
            foreach line [split [read $file] \n] {
                if {![regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack state]} continue
                if {$name eq "worst_${check}_$clock"} {
                    set worst $slack
                } elseif {$state eq "VIOLATED"} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            close $file
        }
        puts $summary [format "%-10s %-6s %10s %12.1f %8d" $clock $check $worst $total $failing]
    }
}
close $summary
report_design_area >> $reports/summary.txt
# Save
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)
