# Hold cells by endpoint class

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hold_cell {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc sequential {master} {
    expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]] ||
        [string match ICG* [$master getName]]}
}

# Name the class of a load pin, or return "" for a gate whose loads decide it
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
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

# Follow a net forward through gates to the endpoints that it reaches, and return them with their classes
proc net_endpoints {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list "output port" [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set class [pin_class $iterm]
            if {$class ne ""} {
                lappend found [list $class [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

# Find whether a net comes from an input port through buffers and hold cells alone
proc from_input_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Count the hold cells and their area by the class of the endpoints that they pad. A cell on a path from an
# input port counts as a port cell, whatever it reaches.
set count [dict create]
set area [dict create]
set endpoints [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set reached [net_endpoints [[$inst getFirstOutput] getNet]]
    set classes [lsort -unique [lmap entry $reached {lindex $entry 0}]]
    if {[from_input_port [[$inst findITerm A] getNet]]} {
        set class "input port"
    } elseif {[llength $classes] == 1} {
        set class [lindex $classes 0]
    } else {
        set class [expr {[llength $classes] ? "mixed" : "none"}]
    }
    dict incr count $class
    dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + $cell_area}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
    foreach entry $reached {
        dict set endpoints $class [lindex $entry 1] 1
    }
}

# Count each class's endpoints by the unit that holds them
set units [dict create]
foreach class [dict keys $endpoints] {
    foreach pin [dict keys [dict get $endpoints $class]] {
        set unit [lindex [split [lindex [split $pin /] 0] .] 0]
        dict incr units "$class, $unit"
    }
}

# Count the cells by master
set masters [dict create]
foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
        dict incr masters [[$inst getMaster] getName]
    }
}

set report [open $::env(REPORT_FILE) w]
puts $report "Hold cells of $::env(INPUT_DB)"
puts $report [format "%-20s %8s %10s %10s" class cells "area um2" endpoints]
foreach class [lsort [dict keys $count]] {
    set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
    puts $report [format "%-20s %8d %10.1f %10d" $class [dict get $count $class] [dict get $area $class] $ends]
}
puts $report [format "%-20s %8d %10.1f" total $total $total_area]
puts $report ""
foreach key [lsort [dict keys $units]] {
    puts $report [format "%-40s %8d endpoints" $key [dict get $units $key]]
}
puts $report ""
foreach master [lsort [dict keys $masters]] {
    puts $report [format "%-24s %8d" $master [dict get $masters $master]]
}
close $report
puts "hold cells: $total, [format %.1f $total_area] um2"
