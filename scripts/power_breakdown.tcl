# Power breakdown of the workload run

# Check the inputs
foreach name {TYPICAL_LIBS POWER_DB POWER_SPEF POWER_ACTIVITY POWER_UNANNOTATED POWER_FIGURES SDC_FILE CLOCK_PORT
        THREADS REPORT_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 2
    }
}
foreach file [concat $::env(TYPICAL_LIBS) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) \
        $::env(POWER_UNANNOTATED) $::env(POWER_FIGURES) $::env(SDC_FILE)] {
    if {![file isfile $file]} {
        puts "FAIL  input $file is missing"
        exit 2
    }
}

# Read the typical corner, the final layout and its parasitics
set_thread_count $::env(THREADS)
foreach library $::env(TYPICAL_LIBS) {
    read_liberty $library
}
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Take only the port drives and loads from the functional constraints, because sign-off computes the workload's
# power with no clock defined. With the clocks, the timer gives every pin of a clock network the clock's full
# rate in place of its annotated, gated activity (50.81 mW against 50.00 mW in run r40).
set sdc [open $::env(SDC_FILE)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^(set_driving_cell|set_load) } $line]} {
        eval $line
    }
}
close $sdc

# Read the activity. Only the file's array lines are run, because its own closing loops call a command that
# the router lacks.
namespace eval ::so {}
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $file
puts "activity: [array size ::so::activity] pins and ports in $::env(POWER_ACTIVITY)"

# Annotate pins and input ports, in groups of equal values. The file counts transitions per second, and an
# output port takes its activity from its driver.
set_cmd_units -time ns
array set found {}
array set equal {}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lappend equal(pins,$::so::activity($name)) $pin
        set found($name) 1
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        if {[get_property $port direction] eq "input"} {
            lappend equal(input_ports,$::so::activity($name)) $port
        }
        set found($name) 1
    }
}
foreach key [array names equal] {
    lassign [split $key ,] kind value
    lassign $value density duty
    set_power_activity -$kind $equal($key) -density [expr {$density * 1e-9}] -duty $duty
}
set missing [lmap name [array names ::so::activity] {expr {[info exists found($name)] ? [continue] : $name}}]
if {[llength $missing]} {
    puts "FAIL  [llength $missing] of [array size ::so::activity] annotated names match no pin or port, such as\
        [lrange [lsort $missing] 0 4]"
    exit 1
}
puts "activity: every name matched, in [array size equal] groups of equal values"

# Count the pins left without activity of their own, against sign-off's list
set pin_count 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend unannotated [get_full_name $pin]
    }
}
set file [open $::env(POWER_UNANNOTATED)]
set signoff_unannotated [llength [lsearch -all -inline -not [split [read $file] \n] ""]]
close $file
puts "activity: $pin_count cell pins, [llength $unannotated] without activity (sign-off left $signoff_unannotated)"
if {[llength $unannotated] > $signoff_unannotated} {
    puts "FAIL  [llength $unannotated] pins have no activity, more than sign-off's $signoff_unannotated, such as\
        [lrange $unannotated 0 4]"
    exit 1
}

# Trace the clock network from the clock port through buffers, inverters and clock gates
array set clock_cell {}
set sinks [dict create]
set clock_pins [dict create]
set queue [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^ICG} $master] && $pin eq "CLK"} {
            set kind "clock gates"
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set kind "clock buffers"
        } else {
            dict incr sinks [expr {[$inst isBlock] ? "SRAM $pin" : ([regexp {^(SDF|DFF)} $master] ? "register $pin" :
                "other $master/$pin")}]
            dict set clock_pins [$inst getName] $iterm
            continue
        }
        if {[info exists clock_cell([$inst getName])]} continue
        set clock_cell([$inst getName]) $kind
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "clock network: [array size clock_cell] cells, sinks [join [lmap {sink count} $sinks {list $sink $count}] {, }]"

# Sum the power of every cell by group
proc group_of {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[info exists ::clock_cell($name)]} {
        return $::clock_cell($name)
    } elseif {[$master isBlock]} {
        return "SRAM macros"
    } elseif {[string match $::env(SPARE_PREFIX)_* $name]} {
        return "spare cells"
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        return registers
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        return "hold cells"
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return "fill and taps"
    }
    return combinational
}
set groups {"clock buffers" "clock gates" registers "SRAM macros" combinational "hold cells" "spare cells" "fill and taps"}
foreach group $groups {
    dict set sums $group {0 0.0 0.0 0.0 0.0}
}
proc add {dictionary key values} {
    upvar $dictionary sums
    set values [list 1 {*}$values]
    set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : [lrepeat [llength $values] 0]}]
    dict set sums $key [lmap old $sum new $values {expr {$old + $new}}]
}
array set cell_group {}
array set cell_power {}
set by_master [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell_group($name) [group_of $inst]
    set cell_power($name) [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    add sums $cell_group($name) $cell_power($name)
    add by_master [list $cell_group($name) [[$inst getMaster] getName]] $cell_power($name)
}
puts "power: [array size cell_power] cells summed"

# Walk back from every scan input to the net where the link leaves functional logic. A buffer or delay cell whose
# net carries the link alone serves the scan chain only, and the walk goes on through it.
proc load_count {net} {
    set count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    foreach bterm [$net getBTerms] {
        incr count [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    return $count
}
set links [dict create]
set link_cells [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} continue
    set iterm [$inst findITerm SI]
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {[load_count $net] > 1 || $driver eq "NULL" ||
            ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            set pin [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            dict set links [$net getName] $pin $iterm
            break
        }
        set cell [$driver getInst]
        dict set link_cells [$cell getName] 1
        set iterm [lindex [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    }
}
puts "scan links: [dict size $links] branch nets, [dict size $link_cells] cells that serve the links alone"

# Sum the wire capacitance of each branch from the parasitics: the nodes of the net's tree, grown from its
# driver, below the last fork on the way to the link's load pin
proc branch_capacitance {root targets adjacency caps loads} {
    set order [list $root]
    set parent($root) ""
    for {set index 0} {$index < [llength $order]} {incr index} {
        set node [lindex $order $index]
        foreach next [dict get $adjacency $node] {
            if {![info exists parent($next)]} {
                set parent($next) $node
                lappend order $next
            }
        }
    }
    foreach node [lreverse $order] {
        set below($node) [expr {([info exists below($node)] ? $below($node) : 0) + [dict exists $loads $node]}]
        set wire($node) [expr {([info exists wire($node)] ? $wire($node) : 0.0) +
            ([dict exists $caps $node] ? [dict get $caps $node] : 0.0)}]
        if {$parent($node) ne ""} {
            set up $parent($node)
            set below($up) [expr {([info exists below($up)] ? $below($up) : 0) + $below($node)}]
            set wire($up) [expr {([info exists wire($up)] ? $wire($up) : 0.0) + $wire($node)}]
        }
    }
    set result {}
    foreach target $targets {
        if {![info exists parent($target)]} {
            lappend result ""
            continue
        }
        set top $target
        while {$parent($top) ne "" && $below($parent($top)) == 1} {
            set top $parent($top)
        }
        lappend result $wire($top)
    }
    return $result
}

# Read the branch nets from the parasitics
set spef [open $::env(POWER_SPEF)]
set names [dict create]
set section ""
set net ""
set branch [dict create]
while {[gets $spef line] >= 0} {
    set first [lindex [split $line] 0]
    switch -- $first {
        *C_UNIT {
            set farads [expr {[lindex $line 1] * [dict get {PF 1e-12 FF 1e-15} [lindex $line 2]]}]
        }
        *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
            set section $first
        }
        *D_NET {
            set net [string map {\\ {}} [dict get $names [lindex $line 1]]]
            if {![dict exists $links $net]} {
                set net ""
                continue
            }
            set prefix "[lindex $line 1]:"
            set pin_node [dict create]
            set root ""
            set loads [dict create]
            set caps [dict create]
            set adjacency [dict create]
        }
        *END {
            if {$net eq ""} continue
            set targets [lmap pin [dict keys [dict get $links $net]] {
                expr {[dict exists $pin_node $pin] ? [dict get $pin_node $pin] : "none"}}]
            set wires [branch_capacitance $root $targets $adjacency $caps $loads]
            foreach pin [dict keys [dict get $links $net]] wire $wires {
                dict set branch $net $pin $wire
            }
            set net ""
        }
        default {
            if {$section eq "*NAME_MAP" && $first ne ""} {
                dict set names $first [lindex $line 1]
                continue
            }
            if {$net eq "" || $first eq ""} continue
            switch -- $section {
                *CONN {
                    lassign $line kind node direction
                    if {$kind eq "*I"} {
                        set colon [string last : $node]
                        set inst [dict get $names [string range $node 0 [expr {$colon - 1}]]]
                        set pin [string map {\\ {}} $inst]/[string range $node [expr {$colon + 1}] end]
                    } else {
                        set pin $node
                    }
                    dict set pin_node $pin $node
                    if {($kind eq "*I") == ($direction eq "O")} {
                        set root $node
                    } else {
                        dict set loads $node 1
                    }
                    dict set adjacency $node {}
                }
                *CAP {
                    set node [lindex $line 1]
                    set own [expr {[string first $prefix $node] == 0 || [dict exists $adjacency $node]}]
                    if {[llength $line] == 4 && !$own} {
                        set node [lindex $line 2]
                    }
                    dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) +
                        [lindex $line end] * $farads}]
                }
                *RES {
                    lassign $line - from to
                    dict lappend adjacency $from $to
                    dict lappend adjacency $to $from
                }
            }
        }
    }
}
close $spef
puts "scan links: [dict size $branch] of [dict size $links] branch nets found in $::env(POWER_SPEF)"

# Estimate the switching power of each branch from its capacitance and the activity of the net's driver
set voltage [[[lindex [get_libs *] 0] default_operating_conditions] voltage]
set link_sums [dict create]
set unresolved 0
dict for {net pins} $links {
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver eq "NULL"} {
        set source [[lindex [[$block findNet $net] getBTerms] 0] getName]
        set source_group ports
    } else {
        set source [string map {\\ {}} [[$driver getInst] getName].[[$driver getMTerm] getName]]
        set source_group $cell_group([[$driver getInst] getName])
    }
    set density [lindex $::so::activity($source) 0]
    dict for {pin iterm} $pins {
        set wire [expr {[dict exists $branch $net $pin] ? [dict get $branch $net $pin] : ""}]
        if {$wire eq ""} {
            incr unresolved
            continue
        }
        set load [sta::capacitance_ui_sta [get_property [[sta::db_to_sta_pin $iterm] liberty_port] capacitance]]
        set switching [expr {0.5 * ($wire + $load) * $voltage * $voltage * $density}]
        add link_sums $source_group [list $wire $load $switching]
    }
}
if {$unresolved} {
    puts "FAIL  $unresolved scan link branches have no path from their driver in $::env(POWER_SPEF)"
    exit 1
}
set link_cell_sums [dict create]
foreach name [dict keys $link_cells] {
    add link_cell_sums $cell_group($name) $cell_power($name)
}

# Measure the internal power of the register and SRAM clock pins as the drop when their activity is set to
# zero. This changes the annotation, so it comes last.
set duties [dict create]
set clock_rate [dict create]
dict for {name iterm} $clock_pins {
    set pin [sta::db_to_sta_pin $iterm]
    lassign [get_property $pin activity] density duty
    dict set clock_rate $name $density
    dict lappend duties $duty $pin
}
dict for {duty pins} $duties {
    set_power_activity -pins $pins -density 0 -duty $duty
}
set clock_pin_power [dict create]
dict for {name iterm} $clock_pins {
    set idle [sta::instance_power [sta::db_inst_to_sta [$iterm getInst]] $scene]
    dict set clock_pin_power $name [expr {[lindex $cell_power($name) 0] - [lindex $idle 0]}]
    foreach kind {1 2} {
        if {abs([lindex $cell_power($name) $kind] - [lindex $idle $kind]) > 1e-12} {
            puts "FAIL  the clock pin of $name changed more than its internal power"
            exit 1
        }
    }
}

# Read sign-off's power figures, the only plain numbers under their names in its report
set file [open $::env(POWER_FIGURES)]
set text [read $file]
close $file
foreach name {internal_power_mw switching_power_mw leakage_power_mw power_mw} {
    if {![regexp "\"$name\": (\[-+.eE0-9\]+)" $text -> value]} {
        puts "FAIL  no $name in $::env(POWER_FIGURES)"
        exit 2
    }
    dict set figures $name $value
}
set signoff_annotated [expr {[dict get $figures internal_power_mw] + [dict get $figures switching_power_mw] +
    [dict get $figures leakage_power_mw]}]
set signoff_total [dict get $figures power_mw]

# Write the report
proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}
proc row {name sum} {
    lassign $sum count internal switching leakage total
    format "%-22s %7d %10s %10s %10s %10s" $name $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]
}
set report [open $::env(REPORT_FILE) w]
puts $report "Power of the workload run at the typical corner, in mW"
puts $report "layout $::env(POWER_DB)"
puts $report "parasitics $::env(POWER_SPEF)"
puts $report "activity $::env(POWER_ACTIVITY): [array size ::so::activity] names, $pin_count cell pins,\
    [llength $unannotated] without activity"
puts $report ""
puts $report [format "%-22s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set total {0 0.0 0.0 0.0 0.0}
foreach group $groups {
    puts $report [row $group [dict get $sums $group]]
    set total [lmap old $total new [dict get $sums $group] {expr {$old + $new}}]
}
puts $report [row total $total]
puts $report "A cell's switching power is that of the net it drives, so the clock rows hold the clock nets."
set link_total 0.0
set link_groups {}
dict for {group sum} $link_sums {
    if {$group ne "ports"} {
        set link_total [expr {$link_total + [lindex $sum 3]}]
        lappend link_groups "$group [mw [lindex $sum 3]]"
    }
}
puts $report [format "%-22s %7s %10s %10s" "scan-link branches" "" "" [mw $link_total]]
puts $report "The scan-link branches are an estimate, already counted in the switching of [join $link_groups {, }],"
puts $report "and not added to the total."
puts $report ""
set annotated [expr {[lindex $total 4] * 1e3}]
set difference [expr {$annotated - $signoff_annotated}]
set matched [expr {abs($difference) <= 0.01}]
puts $report [format "sign-off: %.3f mW annotated, %.3f mW with the SRAM estimate of %.3f mW" \
    $signoff_annotated $signoff_total [expr {$signoff_total - $signoff_annotated}]]
puts $report [format "The total above %s sign-off's annotated figure within 0.01 mW (difference %.2g mW)." \
    [expr {$matched ? "matches" : "does NOT match"}] $difference]

# SRAM clock pins
puts $report ""
puts $report "SRAM clock pins: the drop in internal power with the clock pin's activity at zero, which is the"
puts $report "energy per edge times the edges per second"
puts $report [format "%-20s %5s %9s %9s %10s %10s" master cells edges/ns pJ/edge "clock pin" total]
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        dict lappend masters [[$inst getMaster] getName] [$inst getName]
    }
}
set sram_clock 0.0
dict for {master names} $masters {
    set pin_power [tcl::mathop::+ {*}[lmap name $names {dict get $clock_pin_power $name}]]
    set edges [tcl::mathop::+ {*}[lmap name $names {dict get $clock_rate $name}]]
    set sram_clock [expr {$sram_clock + $pin_power}]
    puts $report [format "%-20s %5d %9.3f %9.3f %10s %10s" $master [llength $names] \
        [expr {$edges / [llength $names] * 1e-9}] [expr {$pin_power / $edges * 1e12}] [mw $pin_power] \
        [mw [tcl::mathop::+ {*}[lmap name $names {lindex $cell_power($name) 3}]]]]
}
puts $report "clock pins [mw $sram_clock] of [mw [lindex [dict get $sums {SRAM macros}] 4]] mW"

# Register clock pins by clock rate
puts $report ""
puts $report "Register clock pins by clock rate: the drop in internal power with the clock pin's activity at zero"
puts $report [format "%-9s %9s %10s %10s" edges/ns registers "clock pin" total]
set by_rate [dict create]
dict for {name iterm} $clock_pins {
    if {$cell_group($name) eq "registers"} {
        add by_rate [format %.3f [expr {[dict get $clock_rate $name] * 1e-9}]] \
            [list [dict get $clock_pin_power $name] [lindex $cell_power($name) 3]]
    }
}
set register_clock 0.0
foreach rate [lsort -real -decreasing [dict keys $by_rate]] {
    lassign [dict get $by_rate $rate] count pin_power cell_total
    set register_clock [expr {$register_clock + $pin_power}]
    puts $report [format "%-9s %9d %10s %10s" $rate $count [mw $pin_power] [mw $cell_total]]
}
puts $report "clock pins [mw $register_clock] of [mw [lindex [dict get $sums registers] 4]] mW"

# Masters of the clock network and the logic
foreach group {"clock buffers" "clock gates" combinational "hold cells"} {
    puts $report ""
    puts $report "[string totitle $group 0 0] by master, highest first"
    set rows [lmap key [dict keys $by_master [list $group *]] {list [lindex $key 1] [dict get $by_master $key]}]
    foreach row [lrange [lsort -real -decreasing -index {1 4} $rows] 0 4] {
        puts $report [row [lindex $row 0] [lindex $row 1]]
    }
}

# Scan links
puts $report ""
puts $report "Scan links: ASAP7's scan flop has only QN, so each link hangs on an output net that also toggles in"
puts $report "functional mode. Each branch is the tree of the net's parasitics below its last fork toward the link's"
puts $report "load pin (the scan input, or a cell that serves the link alone), with that pin's capacitance, switched"
puts $report "at the driver's activity: 0.5 x C x V^2 x transitions per second, at [format %.2f $voltage] V. A branch"
puts $report "driven by an input port counts in no cell's power. The link-only cells are in the table's groups."
dict for {group sum} $link_sums {
    lassign $sum count wire load switching
    puts $report [format "%-22s %7d branches, wire %.3f pF, pins %.3f pF, %s mW" "driven by $group" $count \
        [expr {$wire * 1e12}] [expr {$load * 1e12}] [mw $switching]]
}
dict for {group sum} $link_cell_sums {
    puts $report [row "link-only $group" $sum]
}

# Standard cells by threshold voltage, with their leakage
puts $report ""
puts $report "Standard cells by threshold voltage, leakage and total power in uW"
puts $report [format "%-6s %7s %10s %10s" flavor cells leakage total]
set flavors [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} continue
    if {![info exists cell_power($name)]} {
        puts "FAIL  no power for $name"
        exit 1
    }
    lassign [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : {0 0.0 0.0}}] count leakage total
    dict set flavors $flavor [list [incr count] [expr {$leakage + [lindex $cell_power($name) 2]}] \
        [expr {$total + [lindex $cell_power($name) 3]}]]
}
foreach flavor {L R SL} label {LVT RVT SLVT} {
    lassign [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : {0 0.0 0.0}}] count leakage total
    puts $report [format "%-6s %7d %10.3f %10.3f" $label $count [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}

close $report
puts "power: written to $::env(REPORT_FILE)"
if {!$matched} {
    puts "FAIL  the total of [format %.3f $annotated] mW differs from sign-off's [format %.3f $signoff_annotated] mW"
    exit 1
}
