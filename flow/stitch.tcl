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

# Time the clocks at the fast corner, where hold is tightest, on global-route estimates as the repair stage
# sees them. A placement estimate prices the clock wires on one layer, and one flop of each leaf timed that way
# came up to 13 ps off the repair stage's arrivals (run r40).
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing

# Read a pin's early and late rising clock arrival
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    list $early $late
}

# Find the clock input of a tree cell: the input on a clock net, else its one input
proc clock_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    foreach iterm $inputs {
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# List a leaf's tree cells from the leaf driver up to the clock port, each with the spread between its late and
# early arrival. The timer credits that spread back to a link whose two flops share the cell.
proc tree_path {net} {
    set path {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lassign [rise_arrival [$inst getName]/[[$driver getMTerm] getName]] early late
        lappend path [$inst getName] [expr {$late - $early}]
        set input [clock_input $inst]
        if {$input eq ""} break
        set net [$input getNet]
        if {[llength [$net getBTerms]]} break
    }
    return $path
}

# Group the scan flops by the leaf driver of their clock, and time every flop
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $inst
}
set flops {}
set leaf_arrivals {}
foreach leaf [dict keys $leaves] {
    set members [dict get $leaves $leaf]
    set ::leaf_path($leaf) [tree_path [$block findNet $leaf]]
    set x 0
    set y 0
    set sum 0.0
    foreach inst $members {
        lassign [center $inst] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
        lassign [rise_arrival [$inst getName]/CLK] early late
        set ::arrival_early($inst) $early
        set ::arrival_late($inst) $late
        set ::leaf_of($inst) $leaf
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    lappend leaf_arrivals [expr {$sum / [llength $members]}]
    foreach inst $members {
        lappend flops [list $inst {*}[center $inst] $leaf $x $y]
    }
}
set flop_count [llength $flops]
set leaf_arrivals [lsort -real $leaf_arrivals]
puts [format "stitch: %d scan flops on %d clock leaves, clocked %.1f to %.1f ps at the fast corner, into %d chains" \
    $flop_count [dict size $leaves] [lindex $leaf_arrivals 0] [lindex $leaf_arrivals end] $chain_count]

# Cut the core into columns of equal flop counts, west to east by the middle of each leaf's flops, so that a leaf
# stays in one chain where the counts allow. The first chains take one flop more where the count does not divide.
set flops [lsort -integer -index 4 [lsort -integer -index 2 $flops]]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set columns {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend columns [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Give the clock skew that hold sees on a link: the capture clock timed late against the launch clock timed early,
# less the credit for the tree cells that both share. Inside a leaf it is about 1 ps. Between leaves that share
# only the top of the tree it was 15 to 20 ps in run r40, and nearly every such link took a hold cell.
proc shared_credit {launch_leaf capture_leaf} {
    if {[info exists ::shared_credit($launch_leaf,$capture_leaf)]} {
        return $::shared_credit($launch_leaf,$capture_leaf)
    }
    set credit 0.0
    set capture_path [dict create {*}$::leaf_path($capture_leaf)]
    foreach {cell spread} $::leaf_path($launch_leaf) {
        if {[dict exists $capture_path $cell]} {
            set credit $spread
            break
        }
    }
    set ::shared_credit($launch_leaf,$capture_leaf) $credit
}
proc link_skew {launch launch_leaf capture capture_leaf} {
    expr {$::arrival_late($capture) - $::arrival_early($launch) - [shared_credit $launch_leaf $capture_leaf]}
}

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

# Walk a leaf's flops from its entry flop by nearest neighbour, then shorten the walk by reversing any stretch
# that saves wire, the entry flop staying first
proc leaf_walk {points entry} {
    set walk {}
    set index $entry
    while {1} {
        lassign [lindex $points $index] - x y
        lappend walk [lindex $points $index]
        set points [lreplace $points $index $index]
        if {![llength $points]} break
        set index [lindex [nearest $points $x $y] 0]
    }

    set count [llength $walk]
    set shorter 1
    while {$shorter} {
        set shorter 0
        for {set first 1} {$first < $count - 1} {incr first} {
            lassign [lindex $walk [expr {$first - 1}]] - before_x before_y
            lassign [lindex $walk $first] - first_x first_y
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                lassign [lindex $walk $last] - last_x last_y
                set now [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
                set then [expr {abs($last_x - $before_x) + abs($last_y - $before_y)}]
                if {$last + 1 < $count} {
                    lassign [lindex $walk [expr {$last + 1}]] - after_x after_y
                    set now [expr {$now + abs($after_x - $last_x) + abs($after_y - $last_y)}]
                    set then [expr {$then + abs($after_x - $first_x) + abs($after_y - $first_y)}]
                }
                if {$then < $now} {
                    set walk [lreplace $walk $first $last {*}[lreverse [lrange $walk $first $last]]]
                    lassign [lindex $walk $first] - first_x first_y
                    set shorter 1
                }
            }
        }
    }
    return $walk
}

# Order a chain leaf by leaf, each leaf whole, so that the links inside a leaf are short and keep the credit for
# the whole tree above it. The chain starts at the leaf nearest its scan input. From the end of each leaf it goes
# to the nearest flop of the leaf of least cost: the link's length plus SCAN_SKEW_WIRE um for every ps of link
# skew over SCAN_LINK_SKEW. Links within that skew almost never took a hold cell in run r40, so a leaf clocked
# earlier or sharing more of the tree is taken before a nearer one only where the nearer one would need a hold
# cell.
set skew_bound $::env(SCAN_LINK_SKEW)
set skew_wire [expr {$::env(SCAN_SKEW_WIRE) * $dbu}]
proc chain_order {column skew_bound skew_wire x y} {
    set members [dict create]
    foreach flop $column {
        lassign $flop inst flop_x flop_y leaf
        dict lappend members $leaf [list $inst $flop_x $flop_y]
    }

    set next ""
    dict for {leaf points} $members {
        lassign [nearest $points $x $y] index distance
        if {$next eq "" || $distance < $next_distance} {
            set next $leaf
            set next_index $index
            set next_distance $distance
        }
    }

    set order {}
    while {1} {
        set leaf $next
        set points [dict get $members $leaf]
        dict unset members $leaf
        foreach point [leaf_walk $points $next_index] {
            lappend order [lindex $point 0]
        }
        lassign $point inst x y
        if {![dict size $members]} break

        set next ""
        dict for {candidate points} $members {
            lassign [nearest $points $x $y] index distance
            set skew [link_skew $inst $leaf [lindex $points $index 0] $candidate]
            set cost [expr {$distance + $skew_wire * max(0.0, $skew - $skew_bound)}]
            if {$next eq "" || $cost < $next_cost} {
                set next $candidate
                set next_index $index
                set next_cost $cost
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
    set order [chain_order $column $skew_bound $skew_wire {*}[port_center $block "scan_in\[[llength $chains]\]"]]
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

# Report the chains with their links between leaves, those into a later-clocked flop and those whose skew passes
# the bound, and the chain wire from port to port
set total_flops 0.0
set total_ports 0.0
set total_between 0
set total_later 0
set total_beyond 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set length 0.0
    set between 0
    set later 0
    set beyond 0
    set last [lindex $order 0]
    lassign [center $last] last_x last_y
    foreach inst [lrange $order 1 end] {
        lassign [center $inst] x y
        set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        if {$::leaf_of($inst) ne $::leaf_of($last)} {
            incr between
            if {$::arrival_early($inst) + $::arrival_late($inst) > $::arrival_early($last) + $::arrival_late($last)} {
                incr later
            }
            if {[link_skew $last $::leaf_of($last) $inst $::leaf_of($inst)] > $skew_bound} {
                incr beyond
            }
        }
        set last $inst
        set last_x $x
        set last_y $y
    }
    lassign [port_center $block "scan_in\[$chain\]"] in_x in_y
    lassign [center [lindex $order 0]] first_x first_y
    lassign [port_center $block "scan_out\[$chain\]"] out_x out_y
    set ports [expr {(abs($in_x - $first_x) + abs($in_y - $first_y) + abs($out_x - $last_x) +
        abs($out_y - $last_y)) / double($dbu)}]
    set total_flops [expr {$total_flops + $length}]
    set total_ports [expr {$total_ports + $ports}]
    incr total_between $between
    incr total_later $later
    incr total_beyond $beyond
    puts [format "chain %2d: %5d flops, %7.1f um flop to flop, %6.1f um to the ports, %3d links between leaves,\
        %3d into a later flop, %2d over %s ps of skew, first %s, last %s" $chain [llength $order] $length $ports \
        $between $later $beyond $skew_bound [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts [format "stitch: %d links between leaves, %d into a later-clocked flop, %d over %s ps of skew" \
    $total_between $total_later $total_beyond $skew_bound]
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
