# Paths and wires of a metal-only change

puts "reading $::env(LAYOUT_DEF) at the $::env(CORNER) corner with $::env(SDC_FILE)"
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
read_spef $::env(LAYOUT_SPEF)
set block [ord::get_db_block]

# Return the worst slack in ps of the paths that a report_checks selection gives, or "none"
proc worst {delay args} {
    with_output_to_variable text [list report_checks -path_delay $delay {*}$args -format end]
    if {![regexp -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text -> slack]} {
        return none
    }
    return $slack
}

# The worst paths through each new net (their wire is in the wire comparison)
set nets [lsort [lmap net [$block getNets] {
    expr {[string match $::env(NET_PATTERN) [$net getName]] ? [$net getName] : [continue]}}]]
if {![llength $nets]} {
    error "no net matches $::env(NET_PATTERN)"
}
puts [format "%-26s %11s %11s" net "setup ps" "hold ps"]
foreach name $nets {
    set through [get_nets $name]
    puts [format "%-26s %11s %11s" $name [worst max -through $through] [worst min -through $through]]
}

# Paths from and into the spare flop
foreach flop $::env(FLOPS) {
    puts [format "from %s: setup %s ps, hold %s ps" $flop [worst max -from [get_cells $flop]] [worst min -from [get_cells $flop]]]
    puts [format "into %s: setup %s ps, hold %s ps" $flop [worst max -to [get_pins $flop/D]] [worst min -to [get_pins $flop/D]]]
    report_checks -path_delay max -from [get_cells $flop] -format full -fields {slew capacitance}
    report_checks -path_delay min -from [get_cells $flop] -format full
}
