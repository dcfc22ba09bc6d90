# Worst setup path through the credit compare

puts "reading $::env(LAYOUT_DEF) at the slow corner"
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(LAYOUT_SPEF) eq ""} {
    puts "FAIL  no parasitics for $::env(LAYOUT_DEF)"
    exit 1
}
read_spef $::env(LAYOUT_SPEF)

# Take every pin that the flow ID bit of the decision cycle reaches, which holds the credit compare, and time the
# paths through them
set bank [get_cells -filter "ref_name =~ SDF*" {u_egress_select.header_bank_5*}]
if {[llength $bank] != 1} {
    puts "FAIL  expected one register for the flow ID bit of the decision cycle, found [llength $bank]"
    exit 1
}
set cone [get_fanout -from [get_pins -of_objects $bank -filter "direction == output"] -flat -pin_levels 40]
puts "[llength $cone] pins behind the flow ID bit"
with_output_to_variable text [list report_checks -path_delay max -through $cone -format full -fields {fanout}]
set report [open $::env(REPORT_FILE) w]
puts $report $text
close $report
if {![regexp {\s(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)} $text -> slack]} {
    puts "FAIL  no path through the credit compare"
    exit 1
}
puts [format "worst setup through the credit compare: %.1f ps" $slack]
