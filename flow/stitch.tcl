# Scan chain stitching

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read a clock pin's mid arrival at the fast corner, where hold is tightest
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Group the scan flops by the leaf driver of their clock, and time each leaf at one of its flops
estimate_parasitics -placement
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $inst
}
set flops {}
set leaf_arrivals {}
set arrival_of [dict create]
foreach leaf [dict keys $leaves] {
    set members [dict get $leaves $leaf]
    set arrival [rise_arrival [[lindex $members 0] getName]/CLK]
    lappend leaf_arrivals $arrival
    set x 0
    set y 0
    foreach inst $members {
        lassign [center $inst] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    foreach inst $members {
        lappend flops [list $inst {*}[center $inst] $leaf $arrival $x $y]
        dict set arrival_of $inst $arrival
    }
}
set flop_count [llength $flops]
set leaf_arrivals [lsort -real $leaf_arrivals]
puts [format "stitch: %d scan flops on %d clock leaves, clocked %.1f to %.1f ps at the fast corner, into %d chains" \
    $flop_count [dict size $leaves] [lindex $leaf_arrivals 0] [lindex $leaf_arrivals end] $chain_count]

# Cut the core into columns of equal flop counts, west to east by the middle of each leaf's flops, so that a leaf
# stays in one chain where the counts allow. The first chains take one flop more where the count does not divide.
set flops [lsort -integer -index 5 [lsort -integer -index 2 $flops]]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set columns {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend columns [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Order a chain from its latest-clocked leaves to its earliest, so that every link between leaves runs from a
# later or equal clock to an earlier one and carries hold margin of its own. The latest leaf left and every leaf
# clocked within one step of it are taken as equally clocked. A leaf is walked whole, so that its links keep the
# credit for their shared clock path, by nearest neighbour from the flop nearest the chain's end, and the next
# leaf of the step is the one with the flop nearest that end.
set arrival_step $::env(SCAN_ARRIVAL_STEP)
proc nearest {points x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach point $points {
        lassign $point inst point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}
proc chain_order {column arrival_step x y} {
    set members [dict create]
    set pending [dict create]
    foreach flop $column {
        lassign $flop inst flop_x flop_y leaf arrival
        dict lappend members $leaf [list $inst $flop_x $flop_y]
        dict set pending $leaf $arrival
    }
    set pending [lsort -real -decreasing -stride 2 -index 1 $pending]

    set order {}
    while {[dict size $pending]} {
        set latest [lindex $pending 1]
        set step [dict keys [dict filter $pending script {leaf arrival} {
            expr {$arrival >= $latest - $arrival_step}
        }]]
        foreach leaf $step {
            dict unset pending $leaf
        }

        while {[llength $step]} {
            set next ""
            foreach leaf $step {
                lassign [nearest [dict get $members $leaf] $x $y] index distance
                if {$next eq "" || $distance < $next_distance} {
                    set next $leaf
                    set next_index $index
                    set next_distance $distance
                }
            }
            set step [lsearch -all -inline -exact -not $step $next]

            set points [dict get $members $next]
            set index $next_index
            while {1} {
                lassign [lindex $points $index] inst x y
                lappend order $inst
                set points [lreplace $points $index $index]
                if {![llength $points]} break
                set index [lindex [nearest $points $x $y] 0]
            }
        }
    }
    return $order
}

proc port_center {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find a flop that captures an input port through buffers and inverters alone, the first stage of a would-be
# synchronizer
proc captures_port {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# Order each chain from its scan input, and keep a flop that captures an input port off its end
set chains {}
foreach column $columns {
    set order [chain_order $column $arrival_step {*}[port_center $block "scan_in\[[llength $chains]\]"]]
    set back [expr {[llength $order] - 1}]
    while {$back > 0 && [captures_port [lindex $order $back]]} {
        incr back -1
    }
    set order [concat [lrange $order 0 [expr {$back - 1}]] [lrange $order [expr {$back + 1}] end] \
        [list [lindex $order $back]]]
    if {[captures_port [lindex $order end]]} {
        error "chain [llength $chains] ends on a flop that captures an input port"
    }
    lappend chains $order
}

# Find scan_mode behind its port buffer
set mode_port [$block findBTerm $::env(SCAN_MODE)]
if {$mode_port eq "NULL"} {
    error "no port $::env(SCAN_MODE)"
}
set mode_net [$mode_port getNet]
set mode_loads [lmap iterm [$mode_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $mode_loads] == 1} {
    set mode_buffer [[lindex $mode_loads 0] getInst]
    if {[string match BUF* [[$mode_buffer getMaster] getName]]} {
        set mode_net [[$mode_buffer getFirstOutput] getNet]
    }
}

# Wire each chain: scan_in to the first SI through a port buffer, each QN to the next SI, and the last QN to the
# buffer of scan_out, in place of the tie cell that the source gives it, through an AND with scan_mode. The gate
# holds scan_out low in operation, because twelve chains end on flops without a reset and would show an unknown
# there until their first load.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_GATE)]
set ties {}
set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    set box [$port_in getBBox]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    $input_buffer setLocation [$box xMin] [$core yMin]
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect [$port_in getNet]
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $chain_net

    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $chain_net
        set chain_net [[$inst findITerm QN] getNet]
    }

    set output_buffer [[[$port_out getNet] getFirstOutput] getInst]
    set tie_net [[$output_buffer findITerm A] getNet]
    if {$tie_net ne "NULL"} {
        lappend ties $tie_net
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation [[$output_buffer getBBox] xMin] [[$output_buffer getBBox] yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated_net
    [$output_buffer findITerm A] disconnect
    [$output_buffer findITerm A] connect $gated_net
}

# Remove the tie cells that drove scan_out and now drive nothing
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        puts "stitch: removing [$tie getName] ([[$tie getMaster] getName])"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Write the chain list for the scan flush test
set list [open $::env(CHAIN_LIST) w]
puts $list "# Scan chains of $::env(DESIGN), one line a flop, from scan_in to scan_out."
puts $list "# chain position instance inverted"
puts $list "# The scan flop has only QN, so position p holds the bit that entered scan_in p + 1 shift cycles"
puts $list "# earlier, inverted when p is odd. scan_out of a chain of length n gives scan_in n cycles later, inverted"
puts $list "# when n is odd."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set position 0
    foreach inst $order {
        puts $list "$chain $position [$inst getName] [expr {$position % 2}]"
        incr position
    }
}
close $list

# Report the chains, with the links that run into a leaf clocked later by more than a step, and the chain wire
# from port to port
set total_flops 0.0
set total_ports 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set length 0.0
    set against 0
    lassign [center [lindex $order 0]] last_x last_y
    set last_arrival [dict get $arrival_of [lindex $order 0]]
    foreach inst $order {
        lassign [center $inst] x y
        set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set arrival [dict get $arrival_of $inst]
        if {$arrival > $last_arrival + $arrival_step} {
            incr against
        }
        set last_x $x
        set last_y $y
        set last_arrival $arrival
    }
    lassign [port_center $block "scan_in\[$chain\]"] in_x in_y
    lassign [center [lindex $order 0]] first_x first_y
    lassign [port_center $block "scan_out\[$chain\]"] out_x out_y
    set ports [expr {(abs($in_x - $first_x) + abs($in_y - $first_y) + abs($out_x - $last_x) +
        abs($out_y - $last_y)) / double($dbu)}]
    set total_flops [expr {$total_flops + $length}]
    set total_ports [expr {$total_ports + $ports}]
    puts [format "chain %2d: %5d flops, %7.1f um flop to flop, %6.1f um to the ports, %d links into a later leaf, first %s, last %s" \
        $chain [llength $order] $length $ports $against [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts [format "stitch: chain wire %.1f um, %.1f um flop to flop and %.1f um to the ports (Manhattan, cell centres)" \
    [expr {$total_flops + $total_ports}] $total_flops $total_ports]

# Legalize the new buffers and repair the lengthened nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Report the slack that timing repair starts from, and save
estimate_parasitics -placement
report_stage $::env(REPORT_DIR)
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)
