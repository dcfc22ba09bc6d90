# Spare cell changes, timed in memory

# Each change joins spare cells to existing nets on the routed database and is timed with the layout's SPEF on
# every net it leaves alone and with estimated parasitics on every net it touches. Nothing is written back to
# the layout. The cases are undone one by one, and the baseline must come back after each.

set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set work $::env(WORK_DIR)
file mkdir $work
set layout_spef $::env(LAYOUT_SPEF)
set skew_limit 80.0
set crossings {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}}

proc fail {text} {
    error $text
}

proc read_layout_parasitics {} {
    read_spef $::layout_spef
}

read_layout_parasitics

# Find objects of the layout
proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the layout"
    }
    return $net
}

proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the layout"
    }
    return $inst
}

proc iterm {name pin} {
    set iterm [[inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $name"
    }
    return $iterm
}

# The instance of a register by its name in the RTL, as synthesis named it
array set plain_names {}
foreach inst [$block getInsts] {
    lappend plain_names([string map {\\ {}} [$inst getName]]) $inst
}
proc register {name} {
    set found [expr {[info exists ::plain_names($name)] ? $::plain_names($name) : {}}]
    if {[llength $found] != 1} {
        fail "register $name: [llength $found] instances"
    }
    return [lindex $found 0]
}

proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "register $name has nothing on $pin"
    }
    $net getName
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    get_pins -quiet [pin_name $iterm]
}

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc signal_iterms {net} {
    lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} ? $iterm : [continue]}
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cell functions as truth tables over the input pins, from the Liberty views. A cell with a state, or with
# other than one output that has a function, gets an empty table.
array set cell_tables {}
proc cell_table {master} {
    if {[info exists ::cell_tables($master)]} {
        return $::cell_tables($master)
    }
    set inputs {}
    set functions {}
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
        foreach port [get_lib_pins -quiet -of_objects $cell] {
            switch [get_property $port direction] {
                input {lappend inputs [get_property $port name]}
                output {lappend functions [$port function]}
            }
        }
    }
    set table {}
    set function [lindex $functions 0]
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    if {[llength $functions] == 1 && $function ne "" && [llength $inputs] <= 10 &&
        ![llength [lmap name $names {expr {$name in $inputs ? [continue] : $name}}]]} {
        set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {$value(&)}]
        set bits {}
        for {set index 0} {$index < (1 << [llength $inputs])} {incr index} {
            set k 0
            foreach pin $inputs {
                set value($pin) [expr {($index >> $k) & 1}]
                incr k
            }
            lappend bits [expr {[expr $body] ? 1 : 0}]
        }
        set table [list $inputs $bits]
    }
    set ::cell_tables($master) $table
}

proc instance_table {inst} {
    cell_table [[$inst getMaster] getName]
}

# The output of a table for input values of 0, 1 or X. An output that the X inputs can change is X.
proc table_value {table values} {
    lassign $table inputs bits
    set unknown {}
    set base 0
    set k 0
    foreach pin $inputs {
        set value [dict get $values $pin]
        if {$value eq "X"} {
            lappend unknown $k
        } elseif {$value} {
            incr base [expr {1 << $k}]
        }
        incr k
    }
    set result ""
    for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
        set index $base
        set j 0
        foreach k $unknown {
            if {($combination >> $j) & 1} {
                incr index [expr {1 << $k}]
            }
            incr j
        }
        set bit [lindex $bits $index]
        if {$result eq ""} {
            set result $bit
        } elseif {$bit != $result} {
            return X
        }
    }
    return $result
}

# The value of a net with some nets held at given values. A register, a macro, a port or a cone deeper than the
# limit gives X.
proc net_value {name known {depth 12}} {
    array unset ::cone_values
    cone_value $name $known $depth
}

proc cone_value {name known depth} {
    if {[dict exists $known $name]} {
        return [dict get $known $name]
    }
    if {[info exists ::cone_values($name)]} {
        return $::cone_values($name)
    }
    set result X
    set source [driver [net $name]]
    if {$source ne "" && $depth > 0} {
        set inst [$source getInst]
        set table [instance_table $inst]
        if {$table ne ""} {
            set values {}
            foreach pin [lindex $table 0] {
                set input [[$inst findITerm $pin] getNet]
                dict set values $pin [expr {$input eq "NULL" ? "X" :
                    [cone_value [$input getName] $known [expr {$depth - 1}]]}]
            }
            set result [table_value $table $values]
        }
    }
    set ::cone_values($name) $result
}

# Buffers (hold cells among them) and inverters, by their function
proc cell_kind {inst} {
    set table [instance_table $inst]
    if {[llength [lindex $table 0]] != 1} {
        return ""
    }
    switch [lindex $table 1] {
        {0 1} {return buffer}
        {1 0} {return inverter}
    }
    return ""
}

# Whether a cell computes a function of the number of its inputs that are 1, given as an expression in $ones and
# $count. A count of 0 takes any cell of two inputs or more.
proc symmetric {inst count test} {
    set table [instance_table $inst]
    if {$table eq ""} {
        return 0
    }
    lassign $table inputs bits
    set count [expr {$count ? $count : max(2, [llength $inputs])}]
    if {[llength $inputs] != $count} {
        return 0
    }
    for {set index 0} {$index < [llength $bits]} {incr index} {
        set ones 0
        for {set k 0} {$k < $count} {incr k} {
            incr ones [expr {($index >> $k) & 1}]
        }
        if {[lindex $bits $index] != [expr $test]} {
            return 0
        }
    }
    return 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# The nets behind a register output through buffers and inverters, each with 1 where it is inverted
proc tree {start} {
    set found [list [list $start 0]]
    set queue $found
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item name inverted
        foreach iterm [[net $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [cell_kind [$iterm getInst]]
            set output [output_net [$iterm getInst]]
            if {$kind eq "" || $output eq "" || [lsearch -exact -index 0 $found $output] >= 0} continue
            set next [list $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

proc tree_nets {start polarity} {
    lmap item [tree $start] {expr {[lindex $item 1] == $polarity ? [lindex $item 0] : [continue]}}
}

# The load pins of a tree other than its buffers and inverters, each with the inversion of its net
proc tree_loads {start} {
    set loads {}
    foreach item [tree $start] {
        lassign $item name inverted
        foreach iterm [signal_iterms [net $name]] {
            if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq ""} {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    return $loads
}

# The net nearest a point that carries a register's QN (polarity 0) or its complement (polarity 1)
proc tap {name polarity point} {
    set nets [tree_nets [register_net $name QN] $polarity]
    if {![llength $nets]} {
        fail "register $name: no net carries the complement of its QN"
    }
    nearest_net $nets $point
}

# The net of a list that is 1 at a register address and 0 at every address one bit away from it, nearest a point
proc address_decode {names address point} {
    set bits {}
    for {set k 0} {$k < 16} {incr k} {
        lappend bits [register_net "u_register_port.access_address\[$k\]\$_DFFE_PP_" QN]
    }
    set found {}
    foreach name [lsort -unique $names] {
        set decodes 1
        foreach flip [concat 0 [lmap k [lsearch -all $bits *] {expr {1 << $k}}]] {
            set known {}
            set k 0
            foreach bit $bits {
                dict set known $bit [expr {!((($address ^ $flip) >> $k) & 1)}]
                incr k
            }
            if {[net_value $name $known] ne [expr {$flip == 0}]} {
                set decodes 0
                break
            }
        }
        if {$decodes} {
            lappend found $name
        }
    }
    if {![llength $found]} {
        fail [format "no decode of address 0x%04X among %d nets" $address [llength [lsort -unique $names]]]
    }
    nearest_net $found $point
}

# The distance from a point to the nearest pin of a net, and the net of a list that lies closest to a point
proc net_distance {name point} {
    set best 1e9
    foreach iterm [signal_iterms [net $name]] {
        set best [expr {min($best, [distance $point [center $iterm]])}]
    }
    return $best
}

proc nearest_net {names point} {
    set best ""
    set best_distance 1e9
    foreach name $names {
        set d [net_distance $name $point]
        if {$d < $best_distance} {
            set best_distance $d
            set best $name
        }
    }
    return $best
}

# Clock leaf nets of one clock: the nets on the registers' clock pins
array set leaf_nets {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {[llength $clocks] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match "${prefix}_g*_lo" [get_full_name $net]]} continue
    set leaf_nets([lindex $clocks 0],[get_full_name $net]) 1
}
proc leaves {clock} {
    lmap key [array names ::leaf_nets "$clock,*"] {lindex [split $key ,] 1}
}
foreach clock {clk_core clk_div2 clk_div4} {
    if {![llength [leaves $clock]]} {
        fail "no leaf net of $clock"
    }
    puts "leaves: [llength [leaves $clock]] nets on $clock"
}

# Spare groups: the group nearest a point that has each cell of a list free, and the cells taken
proc group_cells {group} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match "${group}_*" [$inst getName]] && [$inst getName] ne "${group}_tie"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc groups {} {
    set names {}
    foreach net [$::block getNets] {
        if {[regexp "^($::prefix\_g\\d+)_lo\$" [$net getName] -> group]} {
            lappend names $group
        }
    }
    lsort $names
}

proc group_center {group} {
    set tie [inst ${group}_tie]
    set box [$tie getBBox]
    list [$box xMin] [$box yMin]
}

proc nearest_group {point {taken {}}} {
    set best ""
    set best_distance 1e9
    foreach group [groups] {
        if {$group in $taken} continue
        set d [distance $point [group_center $group]]
        if {$d < $best_distance} {
            set best_distance $d
            set best $group
        }
    }
    return $best
}

# Edits, kept for undoing
set edits {}
set created {}
set untouchable {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::untouchable $object
    }
}

proc move {iterm target} {
    set old [$iterm getNet]
    release [$iterm getInst]
    if {$old ne "NULL"} {
        release $old
        $iterm disconnect
    }
    release $target
    $iterm connect $target
    lappend ::edits [list $iterm $old $target]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::created $net
    return $net
}

proc undo {} {
    foreach edit [lreverse $::edits] {
        lassign $edit iterm old
        $iterm disconnect
        if {$old ne "NULL"} {
            $iterm connect $old
        }
    }
    foreach net $::created {
        odb::dbNet_destroy $net
    }
    foreach object $::untouchable {
        $object setDoNotTouch 1
    }
    set ::edits {}
    set ::created {}
    set ::untouchable {}
}

# Apply a case. A spec line is one of:
#   input CELL PIN NET        join a spare input to an existing net
#   output CELL PIN NET       drive a new net NET from a spare output
#   chain CELL PIN NET        join a spare input to a new net made by an output line
#   load INST PIN NET         move an existing load pin onto a new net
#   clock CELL PIN CLOCK      join a spare flop's clock pin to the nearest leaf net of CLOCK
# CELL names a cell of the group chosen for its part, such as nand2_0.
# Every line adds wire from its pin to the nearest pin already on its net, which is recorded with the line.
proc apply_case {case} {
    global wires
    set wires {}
    set new_nets {}
    foreach part [dict get $case parts] {
        lassign $part anchor lines
        set group [dict get $::case_groups [dict get $case name],$anchor]
        foreach line $lines {
            lassign $line kind name pin target
            switch $kind {
                output {
                    set iterm [[inst ${group}_$name] findITerm $pin]
                    set net [new_net $target]
                    dict set new_nets $target $net
                    move $iterm $net
                }
            }
        }
    }
    foreach part [dict get $case parts] {
        lassign $part anchor lines
        set group [dict get $::case_groups [dict get $case name],$anchor]
        foreach line $lines {
            lassign $line kind name pin target
            switch $kind {
                input - chain - clock {
                    set iterm [[inst ${group}_$name] findITerm $pin]
                    if {$kind eq "input"} {
                        set net [net $target]
                    } elseif {$kind eq "chain"} {
                        set net [dict get $new_nets $target]
                    } else {
                        set net [net [nearest_net [leaves $target] [center $iterm]]]
                    }
                    set length [nearest_pin_distance $iterm $net]
                    move $iterm $net
                    lappend wires [list "${group}_$name/$pin" [$net getName] $length]
                }
                load {
                    set iterm [iterm $name $pin]
                    set net [dict get $new_nets $target]
                    move $iterm $net
                }
            }
        }
    }

    # Count the wire from each new output to its loads, nearest first
    dict for {name net} $new_nets {
        set source [driver $net]
        foreach iterm [signal_iterms $net] {
            if {$iterm eq $source || [lsearch -exact [lmap wire $wires {lindex $wire 0}] [pin_name $iterm]] >= 0} continue
            lappend wires [list [pin_name $iterm] $name [distance [center $source] [center $iterm]]]
        }
    }
    return $new_nets
}

proc nearest_pin_distance {iterm net} {
    set best 1e9
    foreach other [signal_iterms $net] {
        if {$other eq $iterm} continue
        set best [expr {min($best, [distance [center $iterm] [center $other]])}]
    }
    return $best
}

# The nets that a case touches, as names: new nets, the nets that gained or lost a pin, and the tie nets
proc touched_nets {} {
    set names {}
    foreach edit $::edits {
        lassign $edit iterm old target
        if {$old ne "NULL"} {
            lappend names [$old getName]
        }
        lappend names [$target getName]
    }
    lsort -unique $names
}

# Parasitics of the touched nets from the estimate, the rest from the layout's SPEF. Every net is estimated,
# and then the layout's SPEF less the touched nets' sections is read over the estimates.
proc layout_spef_text {} {
    if {![info exists ::layout_text]} {
        set channel [open $::layout_spef]
        set ::layout_text [read $channel]
        close $channel
        set body_start [string first "\n*D_NET" $::layout_text]
        set map_start [string first "*NAME_MAP" $::layout_text]
        if {$map_start < 0 || $body_start < 0} {
            fail "$::layout_spef has no name map or no net"
        }
        set ::layout_map [string range $::layout_text $map_start $body_start]
    }
    return $::layout_text
}

proc spef_without {names} {
    set text [layout_spef_text]
    set cuts {}
    foreach name $names {
        set at [string first " $name\n" $::layout_map]
        if {$at < 0} continue
        set line_start [expr {[string last "\n" $::layout_map $at] + 1}]
        set id [string range $::layout_map [expr {$line_start + 1}] [expr {$at - 1}]]
        set start [string first "\n*D_NET *$id " $text]
        if {$start < 0} continue
        set end [string first "*END" $text $start]
        if {$end < 0} {
            fail "$::layout_spef: the section of net $name has no end"
        }
        lappend cuts [list [expr {$start + 1}] [expr {$end + 4}] $name]
    }
    set pieces {}
    set from 0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut start end
        lappend pieces [string range $text $from [expr {$start - 1}]]
        set from $end
    }
    lappend pieces [string range $text $from end]
    list [join $pieces ""] [lmap cut $cuts {lindex $cut 2}]
}

# A tie net's section: its present pins on one node without wire. The estimate leaves tie nets out, and the
# layout's section still names the pins that a case took away.
proc tie_section {name} {
    set iterms [signal_iterms [net $name]]
    set lines [list "*D_NET $name 0" "*CONN"]
    foreach iterm $iterms {
        set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
        lappend lines "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] $direction"
    }
    lappend lines "*CAP"
    set source [driver [net $name]]
    set k 0
    foreach iterm $iterms {
        lappend lines "[incr k] [[$iterm getInst] getName]:[[$iterm getMTerm] getName] 0"
    }
    lappend lines "*RES"
    set k 0
    foreach iterm $iterms {
        if {$iterm eq $source} continue
        lappend lines "[incr k] [[$source getInst] getName]:[[$source getMTerm] getName]\
            [[$iterm getInst] getName]:[[$iterm getMTerm] getName] 0.001"
    }
    lappend lines "*END"
    join $lines "\n"
}

proc mixed_parasitics {label {names ""}} {
    estimate_parasitics -placement
    if {$names eq ""} {
        set names [touched_nets]
    }
    lassign [spef_without $names] text removed
    set file $::work/${label}_untouched.spef
    set ties [lmap name $names {expr {[string match "$::prefix\_g*_lo" $name] ? [tie_section $name] : [continue]}}]
    set channel [open $file w]
    puts -nonewline $channel $text
    if {[llength $ties]} {
        puts $channel "\n[join $ties "\n\n"]"
    }
    close $channel
    read_spef $file
    file delete $file
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [regexp -all -inline -line {^Found .*$} $annotation] {
        puts "parasitics: $line"
    }
    puts "parasitics: [llength $names] touched nets estimated from the placement ([llength $removed] of them\
        taken out of the layout's SPEF), the rest from the layout"
}

# Timing
proc worst_slack {delay scene args} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
        -group_path_count 1 {*}$args]
    set worst ""
    foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts "timing: no $delay path at $scene by $args"
    }
    return $worst
}

proc slacks {endpoints} {
    if {![llength $endpoints]} {
        return {setup_ss - hold_ff - hold_ss -}
    }
    set values {}
    foreach {label delay scene} {setup_ss max slow hold_ff min fast hold_ss min slow} {
        set value [worst_slack $delay $scene -to $endpoints]
        dict set values $label [expr {$value eq "" ? "-" : $value}]
    }
    return $values
}

proc through_slacks {pins} {
    set values {}
    foreach {label delay scene} {setup_ss max slow hold_ff min fast hold_ss min slow} {
        set worst ""
        foreach pin $pins {
            set value [worst_slack $delay $scene -through $pin]
            if {$value ne "" && ($worst eq "" || $value < $worst)} {
                set worst $value
            }
        }
        dict set values $label [expr {$worst eq "" ? "-" : $worst}]
    }
    return $values
}

# Setup at SS of the paths that a case watches, from one pin to another
proc watch_slacks {case} {
    if {![dict exists $case watch]} {
        return {}
    }
    lmap item [dict get $case watch] {
        lassign $item label from to
        set value [worst_slack max slow -from [get_pins $from] -to [get_pins $to]]
        expr {$value eq "" ? "-" : $value}
    }
}

# The worst path through a case's new cells, in full
proc worst_path {pins delay scene} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set value [worst_slack $delay $scene -through $pin]
        if {$value ne "" && ($worst eq "" || $value < $worst)} {
            set worst $value
            set worst_pin $pin
        }
    }
    if {$worst_pin eq ""} {
        return ""
    }
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -through $worst_pin \
        -format full -fields {capacitance slew}]
    return $text
}

# The endpoints behind the existing pins and nets that a case touches, before the edit
proc involved_endpoints {case} {
    set pins {}
    foreach part [dict get $case parts] {
        lassign $part anchor lines
        foreach line $lines {
            lassign $line kind name pin target
            if {$kind eq "load"} {
                lappend pins [sta_pin [iterm $name $pin]]
            } elseif {$kind eq "input"} {
                set source [driver [net $target]]
                if {$source ne ""} {
                    lappend pins [sta_pin $source]
                }
            }
        }
    }
    set pins [lsort -unique [lmap pin $pins {expr {$pin eq "" ? [continue] : $pin}}]]
    if {![llength $pins]} {
        return {}
    }
    lsort -unique [get_fanout -from $pins -flat -endpoints_only -trace_arcs enabled]
}

# Wire capacitance by net from a SPEF file, in fF, for every net of a list
proc spef_caps {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set body_start [string first "\n*D_NET" $text]
    set ids {}
    foreach {- id name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $body_start]] {
        dict set ids $id $name
    }
    set caps {}
    foreach {- id cap} [regexp -all -inline -line {^\*D_NET \*(\d+) (\S+)} [string range $text $body_start end]] {
        if {[dict exists $ids $id]} {
            dict set caps [dict get $ids $id] [expr {$cap * 1000.0}]
        }
    }
    return $caps
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# Clock arrivals without the constraints' derates, as the skew check reads them
proc clock_of {pin} {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    expr {[llength $names] == 1 ? [lindex $names 0] : ""}
}

proc clock_sinks {} {
    set pins [all_registers -clock_pins]
    foreach macro [get_cells -filter "is_memory" *] {
        lappend pins {*}[get_pins -of_objects $macro -filter "is_clock"]
    }
    set sinks {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [string match "$::prefix\_g*_lo" [get_full_name $net]]} continue
        set clock [clock_of $pin]
        if {$clock eq ""} continue
        dict lappend sinks $clock $pin
    }
    return $sinks
}

proc spread {pins} {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$early]
}

# The register pairs between clk_core and a divided clock that a new flop takes part in. The skew check traces
# data pins other than SI and SE, so pairs through those pins are counted apart, as it would not see them.
proc flop_pairs {flop_name} {
    set cell [get_cells [string map {\\ {}} $flop_name]]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set clock [clock_of $clock_pin]
    set arrival [get_property $clock_pin arrival_max_rise]
    set pairs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] {
        set seen [expr {[get_property $pin lib_pin_name] ni {SI SE}}]
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
            if {[catch {clock_of $start} launch] || $launch eq ""} continue
            if {[list $launch $clock] ni $::crossings} continue
            lappend pairs [list $launch $clock [expr {$arrival - [get_property $start arrival_max_rise]}] \
                [get_full_name $start] $seen]
        }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
        if {[get_property $end direction] ne "input"} continue
        set seen [expr {[get_property $end lib_pin_name] ni {SI SE}}]
        set capture_cell [get_cells -of_objects $end]
        set capture_pin [get_pins -of_objects $capture_cell -filter "is_clock"]
        if {[llength $capture_pin] != 1} continue
        set capture [clock_of $capture_pin]
        if {[list $clock $capture] ni $::crossings} continue
        lappend pairs [list $clock $capture [expr {[get_property $capture_pin arrival_max_rise] - $arrival}] \
            [get_full_name $capture_pin] $seen]
    }
    return $pairs
}

# The cases
# Every net is found from the registers that a case names, through buffers, inverters and hold cells, and the
# logic between them by its function. A case that cannot be built is reported, the others are timed, and the
# study then fails.
set selected [expr {[info exists ::env(CASES)] ? $::env(CASES) : ""}]
set cases {}
set unbuilt {}
proc build {names script} {
    set wanted [lmap name $names {expr {$::selected eq "" || $name in $::selected ? $name : [continue]}}]
    if {![llength $wanted]} return
    if {[catch {uplevel #0 $script} message]} {
        foreach name $wanted {
            puts "FAIL  case $name cannot be built: $message"
            lappend ::unbuilt $name $message
        }
    }
}

proc load_lines {iterms net} {
    lmap iterm $iterms {list load [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net}
}

proc functional_loads {net} {
    lmap iterm [signal_iterms [net $net]] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE} ? $iterm : [continue]}
    }
}

# A: keep-path disable, bit 4 of register 0x2000, on clk_div4
build {A A_user} {
    set port_register {u_register_port.reg_ack$_DFF_P_}
    set port_point [center [[register $port_register] findITerm D]]
    set access_done [register_net $port_register D]
    set access_write_n [tap {u_register_port.access_write$_DFFE_PP_} 0 $port_point]
    set access_write [tap {u_register_port.access_write$_DFFE_PP_} 1 $port_point]
    set write_data_4 [tap {u_register_port.access_data[4]$_DFFE_PP_} 1 $port_point]
    set reset_div4_n [tap {u_clock_reset.reset_div4$_DFF_P_} 0 $port_point]
    set read_data_register [register {u_register_port.reg_rdata[4]$_DFF_P_}]
    set read_data_4 [register_net {u_register_port.reg_rdata[4]$_DFF_P_} D]

    # Find the decode of 0x2000 where the read multiplexer meets tables_ready
    set partners {}
    foreach load [tree_loads [register_net {u_register_port.tables_ready$_DFFE_PP_} QN]] {
        foreach iterm [[[lindex $load 0] getInst] getITerms] {
            if {[$iterm isInputSignal] && $iterm ne [lindex $load 0] && [$iterm getNet] ne "NULL"} {
                lappend partners [[$iterm getNet] getName]
            }
        }
    }
    set address_2000 [address_decode $partners 0x2000 $port_point]

    # Find the complement of in_flight, the one net behind header_busy that header_busy low alone sets to 1
    set busy_output [register_net {u_egress_select.header_busy$_DFF_P_} QN]
    set holds {}
    foreach load [tree_loads $busy_output] {
        set output [output_net [[lindex $load 0] getInst]]
        if {$output eq "" || $output in $holds} continue
        if {[net_value $output [dict create $busy_output 1]] eq "1" &&
            [net_value $output [dict create $busy_output 0]] eq "X"} {
            lappend holds $output
        }
    }
    if {[llength $holds] != 1} {
        fail "the in-flight term: [llength $holds] nets behind header_busy that its low value sets to 1"
    }
    set path_hold [lindex $holds 0]

    # The flop holds the complement of the bit, so that QN carries the bit and the NAND2 on D clears it in reset.
    # With an INV from QN to Q instead, no cell of the group would be left for the read select. SE and SI stay
    # on the tie net for scan.
    set port_lines [list \
        [list clock sdfh_0 CLK clk_div4] \
        [list output sdfh_0 QN whatif_a_control] \
        [list output nand2_0 Y whatif_a_select_n] \
        [list input nand2_0 A $access_done] \
        [list input nand2_0 B $address_2000] \
        [list output nor2_0 Y whatif_a_write] \
        [list chain nor2_0 A whatif_a_select_n] \
        [list input nor2_0 B $access_write_n] \
        [list output inv_0 Y whatif_a_write_n] \
        [list chain inv_0 A whatif_a_write] \
        [list output ao22_0 Y whatif_a_next] \
        [list chain ao22_0 A1 whatif_a_write] \
        [list input ao22_0 A2 $write_data_4] \
        [list chain ao22_0 B1 whatif_a_write_n] \
        [list chain ao22_0 B2 whatif_a_control] \
        [list output nand2_1 Y whatif_a_next_n] \
        [list chain nand2_1 A whatif_a_next] \
        [list input nand2_1 B $reset_div4_n] \
        [list chain sdfh_0 D whatif_a_next_n] \
        [list output nor2_1 Y whatif_a_read] \
        [list chain nor2_1 A whatif_a_select_n] \
        [list input nor2_1 B $access_write] \
        [list output aoi22_0 Y whatif_a_read_data_n] \
        [list input aoi22_0 A1 $read_data_4] \
        [list input aoi22_0 A2 $read_data_4] \
        [list chain aoi22_0 B1 whatif_a_read] \
        [list chain aoi22_0 B2 whatif_a_control] \
        [list output inv_1 Y whatif_a_read_data] \
        [list chain inv_1 A whatif_a_read_data_n] \
        [list load [$read_data_register getName] D whatif_a_read_data]]

    # Gate every load of the complement. An inverter on it is bypassed by the NOR2, and every other load takes
    # the NOR2 through an INV.
    set gate_lines [list \
        [list output nor2_0 Y whatif_a_in_flight] \
        [list input nor2_0 A $path_hold] \
        [list chain nor2_0 B whatif_a_control]]
    set same {}
    foreach iterm [functional_loads $path_hold] {
        if {[cell_kind [$iterm getInst]] eq "inverter"} {
            lappend gate_lines {*}[load_lines [functional_loads [output_net [$iterm getInst]]] whatif_a_in_flight]
        } else {
            lappend same $iterm
        }
    }
    if {[llength $same]} {
        lappend gate_lines [list output inv_0 Y whatif_a_path_hold] [list chain inv_0 A whatif_a_in_flight] \
            {*}[load_lines $same whatif_a_path_hold]
    }

    set gate_point [center [driver [net $path_hold]]]
    lappend cases [dict create name A class A clock clk_div4 \
        text "keep-path disable at 0x2000 bit 4 (clk_div4), read back on reg_rdata\[4\], gating in_flight" \
        parts [list [list register_port $port_lines] [list egress_gate $gate_lines]] \
        anchors [dict create register_port $port_point egress_gate $gate_point]]

    # Place the flop and its decode beside the user instead
    set user_case [lindex $cases end]
    dict set user_case name A_user
    dict set user_case text "[dict get $user_case text], flop and decode beside u_egress_select"
    dict set user_case anchors register_port $gate_point
    lappend cases $user_case
}

# B(i): credit compare tie bit, flow ID bit 0 against bit 0 of the packet number. The compare's carry at bit 0
# takes the XNOR2 of its own input and sequence_next[0], each tapped at the same polarity.
proc credit_compare {} {
    if {[info exists ::credit_compare]} {
        return $::credit_compare
    }
    set bank_output [register_net {u_egress_select.header_bank_5$_DFF_P_} QN]
    set carries [lmap load [tree_loads $bank_output] {
        set inst [[lindex $load 0] getInst]
        expr {[symmetric $inst 3 {$ones >= 2}] || [symmetric $inst 3 {$ones < 2}] ? $load : [continue]}}]
    if {[llength $carries] != 1} {
        fail "the credit compare: [llength $carries] majority cells behind header_bank_5"
    }
    lassign [lindex $carries 0] pin inverted
    set sequence_register {u_egress_select.sequence_next[0]$_DFFE_PP_}
    set ::credit_compare [dict create pin $pin inverted $inverted bank_output $bank_output \
        point [center $pin] sequence_point [center [[register $sequence_register] findITerm QN]] \
        watch [list [list "sequence_next\[0\] to sequence_next\[23\]" \
            [pin_name [[register $sequence_register] findITerm CLK]] \
            [pin_name [[register {u_egress_select.sequence_next[23]$_DFFE_PP_}] findITerm D]]]]]
}

# A variant places the XNOR2 at the compare or at the flop, may add the BUFx2 on the tap (of a group at the
# flop) or on the XNOR2's output, and taps sequence_next[0] on its QN (polarity 0) or behind an inverter (1).
# header_bank_5 is tapped on its nearest net, through the group's INV where that net has the other polarity.
proc credit_case {name text at buffer polarity} {
    set compare [credit_compare]
    set sequence_register {u_egress_select.sequence_next[0]$_DFFE_PP_}
    set point [dict get $compare [expr {$at eq "compare" ? "point" : "sequence_point"}]]
    set wanted [expr {[dict get $compare inverted] ^ $polarity}]
    set bank [nearest_net [tree_nets [dict get $compare bank_output] $wanted] $point]
    set other [nearest_net [tree_nets [dict get $compare bank_output] [expr {!$wanted}]] $point]
    set pin [dict get $compare pin]
    set lines [list [list output xnor2_0 Y [expr {$buffer eq "output" ? "whatif_b1_bit" : "whatif_b1_tie"}]]]
    if {$bank eq "" || ($other ne "" && [net_distance $other $point] < [net_distance $bank $point])} {
        lappend lines [list output inv_0 Y whatif_b1_bank] [list input inv_0 A $other] \
            [list chain xnor2_0 A whatif_b1_bank]
    } else {
        lappend lines [list input xnor2_0 A $bank]
    }
    set parts {}
    set anchors {}
    if {$buffer eq "tap"} {
        lappend parts [list tap [list \
            [list output buf_0 Y whatif_b1_sequence] \
            [list input buf_0 A [tap $sequence_register $polarity [dict get $compare sequence_point]]]]]
        dict set anchors tap [dict get $compare sequence_point]
        lappend lines [list chain xnor2_0 B whatif_b1_sequence]
    } else {
        lappend lines [list input xnor2_0 B [tap $sequence_register $polarity $point]]
    }
    if {$buffer eq "output"} {
        lappend lines [list output buf_0 Y whatif_b1_tie] [list chain buf_0 A whatif_b1_bit]
    }
    lappend lines [list load [[$pin getInst] getName] [[$pin getMTerm] getName] whatif_b1_tie]
    lappend parts [list compare $lines]
    dict set anchors compare $point
    dict create name $name class B clock "" watch [dict get $compare watch] \
        text "egress selection: credit compare tie bit through XNOR2 with sequence_next\[0\], $text" \
        parts $parts anchors $anchors
}
build B1 {
    lappend cases [credit_case B1 "XNOR2 at the flop on its inverted output" flop none 1]
}
build B1_far {
    lappend cases [credit_case B1_far "XNOR2 at the compare on the flop's QN" compare none 0]
}
build B1_buf {
    lappend cases [credit_case B1_buf "BUFx2 at the flop on its QN, XNOR2 at the compare" compare tap 0]
}
build B1_near {
    lappend cases [credit_case B1_near "XNOR2 at the flop on its QN" flop none 0]
}
build B1_near_buf {
    lappend cases [credit_case B1_near_buf "XNOR2 at the flop on its QN, BUFx2 to the compare" flop output 0]
}
build B1_inv {
    lappend cases [credit_case B1_inv "XNOR2 at the compare on the flop's inverted output" compare none 1]
}

# B(ii): bit 0 of the head context compare (decision_context against head_context) rebuilt on an XNOR2
build B2 {
    set decision_register {u_egress_select.decision_context[0]$_DFF_P_}
    set head_register {u_lookup_window.head_context[0]$_DFFE_PP_}
    set decision_output [register_net $decision_register QN]
    set head_output [register_net $head_register QN]
    set compares {}
    foreach load [tree_loads $decision_output] {
        set output [output_net [[lindex $load 0] getInst]]
        if {$output eq "" || $output in $compares} continue
        set values [lmap {decision head} {0 0 0 1 1 0 1 1} {
            net_value $output [dict create $decision_output [expr {!$decision}] $head_output [expr {!$head}]]}]
        if {$values eq {0 1 1 0}} {
            lappend compares $output
        }
    }
    if {[llength $compares] != 1} {
        fail "the head context compare: [llength $compares] nets behind decision_context\[0\] that are its XOR\
            with head_context\[0\]"
    }
    set mismatch [lindex $compares 0]
    set reductions [lmap iterm [functional_loads $mismatch] {
        expr {[symmetric [$iterm getInst] 0 {$ones > 0}] ? $iterm : [continue]}}]
    if {[llength $reductions] != 1} {
        fail "the head context compare: [llength $reductions] OR cells on $mismatch"
    }
    set point [center [lindex $reductions 0]]
    lappend cases [dict create name B2 class B clock "" \
        text "lookup context control: bit 0 of decision_context == head_context on an XNOR2" \
        parts [list [list compare [list \
            [list output xnor2_0 Y whatif_b2_mismatch] \
            [list input xnor2_0 A [tap $decision_register 0 $point]] \
            [list input xnor2_0 B [tap $head_register 1 $point]] \
            {*}[load_lines $reductions whatif_b2_mismatch]]]] \
        anchors [dict create compare $point]]
}

# B(iii): skid load enable qualified by room in the staging buffer
build B3 {
    set enables {}
    foreach load [tree_loads [register_net {u_staging_buffer.skid_full$_DFFE_PP_} QN]] {
        lassign $load iterm inverted
        set output [output_net [$iterm getInst]]
        if {!$inverted && $output ni $enables && [symmetric [$iterm getInst] 3 {$ones == $count}]} {
            lappend enables $output
        }
    }
    if {[llength $enables] != 1} {
        fail "the skid load enable: [llength $enables] AND cells of three inputs on the QN of skid_full"
    }
    set skid_load [lindex $enables 0]
    set point [center [driver [net $skid_load]]]
    lappend cases [dict create name B3 class B clock "" \
        text "staging write control: skid_load & ~beat_count\[7\] through AO22 (B side on the tie net)" \
        parts [list [list enable [list \
            [list output ao22_0 Y whatif_b3_skid_load] \
            [list input ao22_0 A1 $skid_load] \
            [list input ao22_0 A2 [tap {u_staging_buffer.beat_count[7]$_DFF_P_} 0 $point]] \
            {*}[load_lines [functional_loads $skid_load] whatif_b3_skid_load]]]] \
        anchors [dict create enable $point]]
}

# C: one more register stage per clock, with its reset value through a NOR2 from the domain's reset
proc stage_case {name clock register reset_register text {near ""}} {
    set source [register_net $register QN]
    set loads [functional_loads $source]
    if {$near ne ""} {
        set point [center [[register [lindex $near 0]] findITerm [lindex $near 1]]]
        set loads [lmap iterm $loads {expr {[distance $point [center $iterm]] <= 15.0 ? $iterm : [continue]}}]
    }
    if {![llength $loads]} {
        fail "no load of $register to retime"
    }
    set anchor [center [lindex $loads 0]]
    set reset [nearest_net [tree_nets [register_net $reset_register QN] 1] $anchor]
    if {$reset eq ""} {
        fail "no net carries the reset of $reset_register"
    }
    set label whatif_[string tolower $name]
    set lines [list \
        [list clock sdfh_0 CLK $clock] \
        [list output sdfh_0 QN ${label}_stage_n] \
        [list output nor2_0 Y ${label}_stage_d] \
        [list input nor2_0 A $source] \
        [list input nor2_0 B $reset] \
        [list chain sdfh_0 D ${label}_stage_d] \
        {*}[load_lines $loads ${label}_stage_n]]
    dict create name $name class C clock $clock text $text parts [list [list stage $lines]] \
        anchors [dict create stage $anchor]
}
build C1 {
    lappend cases [stage_case C1 clk_core {u_register_port.tables_ready$_DFFE_PP_} \
        {u_clock_reset.reset_core$_DFF_P_} \
        "clk_core: tables_ready retimed at the register port's request logic, reset by reset_core" \
        [list {u_register_port.state[0]$_DFFE_PP_} CLK]]
}
build C2 {
    lappend cases [stage_case C2 clk_div2 {u_xbar_egress.credit_sample[0]$_DFF_P_} \
        {u_clock_reset.reset_div2$_DFF_P_} \
        "clk_div2: credit_sample\[0\] retimed before the credit counter, reset by reset_div2"]
}
build C3 {
    lappend cases [stage_case C3 clk_div4 {u_register_port.request_sample$_SDFF_PP0_} \
        {u_clock_reset.reset_div4$_DFF_P_} \
        "clk_div4: request_sample retimed before the core-side request logic, reset by reset_div4"]
}

if {![llength $cases]} {
    puts "FAIL  no case built"
    exit 1
}

# Choose each part's group, the one nearest its anchor
set case_groups {}
foreach case $cases {
    set taken {}
    dict for {anchor point} [dict get $case anchors] {
        set group [nearest_group $point $taken]
        lappend taken $group
        dict set case_groups [dict get $case name],$anchor $group
        puts [format "case %s: %s from %s, %.1f um from the anchor" [dict get $case name] $anchor $group \
            [distance $point [group_center $group]]]
    }
}

# Baseline of the layout
puts "estimate error: comparing the placement estimate with $layout_spef"
set baseline_estimate $work/baseline_estimate.spef
estimate_parasitics -placement -spef_file $baseline_estimate
set estimate_caps [spef_caps [file rootname $baseline_estimate]_slow.spef]
file delete {*}[glob [file rootname $baseline_estimate]_*.spef]
set layout_caps [spef_caps $layout_spef]
array set estimate_slacks {}
array set estimate_watch {}
foreach case $cases {
    set estimate_slacks([dict get $case name]) [slacks [involved_endpoints $case]]
    set estimate_watch([dict get $case name]) [watch_slacks $case]
}
read_layout_parasitics

# Time each case
set results {}
foreach case $cases {
    set name [dict get $case name]
    puts "case $name: [dict get $case text]"
    set endpoints [involved_endpoints $case]
    set before [slacks $endpoints]
    set watch_before [watch_slacks $case]
    puts "case $name: [llength $endpoints] endpoints behind the touched nets, before: $before"

    # Time the layout with the existing nets that the case touches estimated but not changed, which parts the
    # estimate's error from the change
    apply_case $case
    set names [touched_nets]
    undo
    set names [lmap net_name $names {
        expr {[$block findNet $net_name] eq "NULL" || [string match "${prefix}_g*_lo" $net_name] ? [continue] :
            $net_name}}]
    mixed_parasitics ${name}_unchanged $names
    set unchanged [slacks $endpoints]
    set watch_unchanged [watch_slacks $case]
    read_layout_parasitics
    puts "case $name: touched nets estimated without the change: $unchanged"

    set new_nets [apply_case $case]
    set cells [lsort -unique [lmap wire $::wires {
        expr {[string match "${prefix}_g*" [lindex $wire 0]] ? [lindex [split [lindex $wire 0] /] 0] : [continue]}}]]
    mixed_parasitics $name
    set after [slacks $endpoints]
    set watch_after [watch_slacks $case]
    set output_pins [lmap cell $cells {
        get_full_name [get_pins -of_objects [get_cells $cell] -filter "direction == output"]}]
    set flops [lmap cell $cells {expr {[string match *_sdfh_* $cell] ? $cell : [continue]}}]
    set flop_inputs {}
    foreach flop $flops {
        foreach iterm [[inst $flop] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
            if {[string match "${prefix}_g*_lo" [[$iterm getNet] getName]]} continue
            lappend flop_inputs [pin_name $iterm]
        }
    }
    set new_paths [through_slacks [concat $output_pins $flop_inputs]]
    puts "case $name: after: $after, new paths: $new_paths"
    if {[llength $watch_after]} {
        puts "case $name: watched paths at SS before: $watch_before, after: $watch_after"
    }
    set setup_path [worst_path [concat $output_pins $flop_inputs] max slow]
    set hold_path [worst_path [concat $output_pins $flop_inputs] min fast]
    set endpoint_path ""
    if {[llength $endpoints] && [dict get $after setup_ss] ne "-" &&
        [dict get $after setup_ss] < [dict get $before setup_ss] - 5.0} {
        with_output_to_variable endpoint_path [list report_checks -path_delay max -scenes slow -to $endpoints \
            -format full -fields {capacitance slew}]
    }

    # Compare estimate and layout on the nets near the change that it leaves alone
    set touched [touched_nets]
    set points [lmap wire $::wires {
        set pin [lindex $wire 0]
        set iterm [iterm [join [lrange [split $pin /] 0 end-1] /] [lindex [split $pin /] end]]
        center $iterm
    }]
    set near {}
    foreach net [$block getNets] {
        set net_name [$net getName]
        if {$net_name in $touched || [$net getSigType] ne "SIGNAL" || ![dict exists $layout_caps $net_name]
            || ![dict exists $estimate_caps $net_name]} continue
        set source [driver $net]
        if {$source eq ""} continue
        set close 0
        foreach point $points {
            if {[distance $point [center $source]] <= 20.0} {
                set close 1
                break
            }
        }
        if {$close && [dict get $layout_caps $net_name] > 0} {
            lappend near [expr {[dict get $estimate_caps $net_name] / [dict get $layout_caps $net_name]}]
        }
    }
    dict set results $name [dict create case $case before $before after $after new_paths $new_paths \
        estimate $estimate_slacks($name) wires $::wires cells $cells flops $flops endpoints [llength $endpoints] \
        near $near setup_path $setup_path hold_path $hold_path endpoint_path $endpoint_path \
        watch_before $watch_before watch_after $watch_after watch_estimate $estimate_watch($name) \
        unchanged $unchanged watch_unchanged $watch_unchanged]

    # Undo, and see that the baseline comes back
    undo
    read_layout_parasitics
    set again [slacks $endpoints]
    if {$again ne $before} {
        fail "case $name: undoing gave $again, the baseline was $before"
    }
    puts "case $name: undone, baseline back"
}

# Clock arrivals of the new flops, without derates
unset_timing_derate
set sinks [clock_sinks]
array set clock_spread {}
foreach clock {clk_core clk_div2 clk_div4} {
    set clock_spread($clock) [spread [dict get $sinks $clock]]
}
foreach case $cases {
    set name [dict get $case name]
    set flops [dict get $results $name flops]
    if {![llength $flops]} continue
    apply_case $case
    mixed_parasitics $name
    set clocks {}
    foreach flop $flops {
        set clock_iterm [[inst $flop] findITerm CLK]
        set leaf [[$clock_iterm getNet] getName]
        set clock_pin [get_pins [pin_name $clock_iterm]]
        set clock [clock_of $clock_pin]
        set leaf_pins [lmap iterm [signal_iterms [net $leaf]] {
            expr {[$iterm isInputSignal] && $iterm ne $clock_iterm && [[$iterm getMTerm] getName] eq "CLK" ?
                [sta_pin $iterm] : [continue]}}]
        set flop_late [get_property $clock_pin arrival_max_rise]
        set flop_early [get_property $clock_pin arrival_min_rise]
        set leaf_spread [spread $leaf_pins]
        set pairs [flop_pairs $flop]
        undo
        read_layout_parasitics
        set leaf_before [spread $leaf_pins]
        dict lappend clocks $flop [dict create clock $clock leaf $leaf late $flop_late early $flop_early \
            leaf_after $leaf_spread leaf_before $leaf_before spread $clock_spread($clock) pairs $pairs]
        if {$flop ne [lindex $flops end]} {
            apply_case $case
            mixed_parasitics $name
        }
    }
    dict set results $name clocks $clocks
}

# Report
set report [open $::env(REPORT_FILE) w]
puts $report "Spare cell changes on $::env(INPUT_DB)"
puts $report "Parasitics: $layout_spef on untouched nets, estimate_parasitics -placement on touched nets"
puts $report "Constraints: $::env(SDC_FILE). Setup at SS, hold at FF and SS, slacks in ps.\n"

puts $report [format "%-11s %-38s %8s %5s | %-23s | %-23s | %-23s" case groups wire_um pins \
    "before setup/holdFF/SS" "after setup/holdFF/SS" "new paths setup/holdFF/SS"]
foreach case $cases {
    set name [dict get $case name]
    set result [dict get $results $name]
    set total [tcl::mathop::+ 0 {*}[lmap wire [dict get $result wires] {lindex $wire 2}]]
    set used [lsort -unique [lmap cell [dict get $result cells] {regsub {_[a-z0-9]+_\d+$} $cell {}}]]
    set format_slacks {values {join [lmap key {setup_ss hold_ff hold_ss} {dict get $values $key}] /}}
    puts $report [format "%-11s %-38s %8.1f %5d | %-23s | %-23s | %-23s" $name [join $used ,] $total \
        [llength [dict get $result wires]] [apply $format_slacks [dict get $result before]] \
        [apply $format_slacks [dict get $result after]] [apply $format_slacks [dict get $result new_paths]]]
}

puts $report "\nNew flops, clock arrival at CLK without derates (SS late, FF early), ps"
puts $report [format "%-11s %-20s %-9s %-26s %7s %7s %-15s %-15s %s" case flop clock leaf SS FF "leaf SS before" \
    "clock SS range" "cross-clock pairs (traced / via SI,SE)"]
foreach case $cases {
    set name [dict get $case name]
    if {![dict exists $results $name clocks]} continue
    dict for {flop items} [dict get $results $name clocks] {
        foreach item $items {
            set pairs [dict get $item pairs]
            set text {}
            foreach seen {1 0} {
                set values [lmap pair $pairs {expr {[lindex $pair 4] == $seen ? [lindex $pair 2] : [continue]}}]
                lappend text [expr {[llength $values] ? [format "%d, %.1f..%.1f" [llength $values] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] : "none"}]
            }
            lassign [dict get $item spread] late_min late_max
            lassign [dict get $item leaf_before] leaf_min leaf_max
            puts $report [format "%-11s %-20s %-9s %-26s %7.1f %7.1f %-15s %-15s %s" $name $flop [dict get $item clock] \
                [dict get $item leaf] [dict get $item late] [dict get $item early] \
                [format "%.1f..%.1f" $leaf_min $leaf_max] [format "%.1f..%.1f" $late_min $late_max] [join $text " / "]]
        }
    }
}

puts $report "\nEstimate against the layout's SPEF"
set ratios {}
dict for {net_name cap} $layout_caps {
    if {$cap > 0.05 && [dict exists $estimate_caps $net_name]} {
        lappend ratios [expr {[dict get $estimate_caps $net_name] / $cap}]
    }
}
puts $report [format "  wire capacitance, estimate / SPEF, %d nets over 0.05 fF: median %.2f, 10%% %.2f, 90%% %.2f" \
    [llength $ratios] [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9]]
foreach case $cases {
    set name [dict get $case name]
    set result [dict get $results $name]
    set near [dict get $result near]
    set text [expr {[llength $near] ? [format "%d nets within 20 um: median %.2f, 10%% %.2f, 90%% %.2f" \
        [llength $near] [percentile $near 0.5] [percentile $near 0.1] [percentile $near 0.9]] : "no net"}]
    set estimate [dict get $result estimate setup_ss]
    set layout [dict get $result before setup_ss]
    set difference [expr {$estimate eq "-" || $layout eq "-" ? "-" : [format %+.2f [expr {$estimate - $layout}]]}]
    puts $report "  $name: $text; slack of its endpoints, estimate on every net: [dict get $result estimate],\
        SPEF: [dict get $result before], setup estimate less SPEF: $difference ps; touched nets estimated without\
        the change: [dict get $result unchanged]"
}

foreach case $cases {
    set name [dict get $case name]
    set result [dict get $results $name]
    puts $report "\nCase $name ([dict get $case class]): [dict get $case text]"
    puts $report "  spare cells: [join [dict get $result cells] {, }]"
    foreach group [lsort -unique [lmap cell [dict get $result cells] {regsub {_[a-z0-9]+_\d+$} $cell {}}]] {
        set left [lmap inst [group_cells $group] {
            expr {[$inst getName] in [dict get $result cells] ? [continue] : [$inst getName]}}]
        puts $report "  left in $group: [expr {[llength $left] ? [join [lsort $left] {, }] : "none"}]"
    }
    set watched [expr {[dict exists $case watch] ? [dict get $case watch] : {}}]
    foreach item $watched before [dict get $result watch_before] after [dict get $result watch_after] \
        estimate [dict get $result watch_estimate] unchanged [dict get $result watch_unchanged] {
        puts $report "  path [lindex $item 0], setup at SS: $before before, $after after (estimate on every net\
            before: $estimate, touched nets estimated without the change: $unchanged)"
    }
    puts $report "  endpoints behind the touched nets: [dict get $result endpoints]"
    puts $report "  wire added, pin to the nearest pin already on its net (a moved load counts from its new driver,"
    puts $report "  though a metal change can reuse the load's old route from the cut):"
    foreach wire [dict get $result wires] {
        lassign $wire pin net_name length
        puts $report [format "    %-52s %-28s %6.1f um" $pin $net_name $length]
    }
    if {[dict exists $result clocks]} {
        dict for {flop items} [dict get $result clocks] {
            foreach item $items {
                dict with item {
                    lassign $spread late_min late_max early_min early_max
                    puts $report [format "  clock at %s/CLK on %s (%s): %.1f ps late, %.1f ps early" \
                        $flop $leaf $clock $late $early]
                    puts $report [format "    leaf sinks before: %.1f to %.1f ps late, after: %.1f to %.1f ps late" \
                        [lindex $leaf_before 0] [lindex $leaf_before 1] [lindex $leaf_after 0] [lindex $leaf_after 1]]
                    puts $report [format "    %s spread: %.1f to %.1f ps late (%.1f ps), with the new flop %.1f ps" \
                        $clock $late_min $late_max [expr {$late_max - $late_min}] \
                        [expr {max($late_max, $late) - min($late_min, $late)}]]
                    set seen [lmap pair $pairs {expr {[lindex $pair 4] ? $pair : [continue]}}]
                    set hidden [lmap pair $pairs {expr {[lindex $pair 4] ? [continue] : $pair}}]
                    foreach {label group} [list "traced by the skew check" $seen "through SI or SE, not traced" $hidden] {
                        if {![llength $group]} {
                            puts $report "    cross-clock pairs $label: none"
                            continue
                        }
                        set values [lmap pair $group {lindex $pair 2}]
                        set over [llength [lmap value $values {expr {abs($value) > $skew_limit ? 1 : [continue]}}]]
                        puts $report [format "    cross-clock pairs %s: %d, %.1f to %.1f ps, %d beyond %.0f ps" $label \
                            [llength $group] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over \
                            $skew_limit]
                    }
                }
            }
        }
    }
    puts $report "  worst setup path through the new cells (SS):"
    puts $report [dict get $result setup_path]
    puts $report "  worst hold path through the new cells (FF):"
    puts $report [dict get $result hold_path]
    if {[dict get $result endpoint_path] ne ""} {
        puts $report "  worst setup path at the endpoints behind the touched nets, more than 5 ps worse after the change (SS):"
        puts $report [dict get $result endpoint_path]
    }
}
if {[llength $unbuilt]} {
    puts $report "\nCases not built"
    foreach {name message} $unbuilt {
        puts $report "  $name: $message"
    }
}
close $report
puts "report: $::env(REPORT_FILE)"
if {[llength $unbuilt]} {
    puts "FAIL  cases not built: [join [dict keys $unbuilt] {, }]"
    exit 1
}
