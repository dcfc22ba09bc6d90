# Scan chain stitching

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops into $chain_count chains"

# Cut the core into columns of equal flop counts, west to east, one chain a column. The first chains take one
# flop more where the count does not divide.
set flops [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set columns {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend columns [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Order a half column in bands of four rows, alternating the direction in x from band to band
set band [expr {round(1.08 * $dbu)}]
proc serpentine {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set level [expr {$y / $band}]
        if {!$upward} {
            set level [expr {-$level}]
        }
        lappend keyed [list $level [expr {$level % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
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

# Run each chain up the west half of its column and down the east half, so that both ends lie in the south
set chains {}
foreach column $columns {
    set column [lsort -integer -index 1 $column]
    set half [expr {[llength $column] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $column]} {incr index} {
        set gap [expr {[lindex $column $index 1] - [lindex $column [expr {$index - 1}] 1]}]
        if {$gap > $widest} {
            set widest $gap
            set split $index
        }
    }
    # Split a column that straddles a macro at the macro, not at its middle
    if {$widest > 5 * $band} {
        set half $split
    }
    set order [concat [serpentine [lrange $column 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $column $half end] $band 0]]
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

# Wire each chain: scan_in to the first SI through a port buffer, each QN to the next SI, the last QN to the
# buffer of scan_out in place of the tie cell that the source gives it
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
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
    [$output_buffer findITerm A] disconnect
    [$output_buffer findITerm A] connect $chain_net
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

# Report the chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set length 0.0
    lassign [center [lindex $order 0]] last_x last_y
    foreach inst $order {
        lassign [center $inst] x y
        set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set last_x $x
        set last_y $y
    }
    puts [format "chain %2d: %5d flops, %7.1f um flop to flop, first %s, last %s" $chain [llength $order] \
        $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Legalize the new buffers and repair the lengthened nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Save
report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)
