# Scan flop swap

source flow/setup.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    error "no net $::env(SCAN_ENABLE) for the scan enable"
}

# Collect the flops that have a scan twin
set flops {}
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
        lappend flops $inst
    }
}

# Swap each flop for its twin under the same name. The twin has only QN, like the flop, so the data keep their
# polarity. SI reads the flop's own QN until the chains are stitched, which loads QN as a chain will.
foreach inst $flops {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set chain_input [dict get $nets QN]
    if {$chain_input eq "NULL"} {
        set chain_input [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $chain_input
}
global_connect
puts "scan flops: [llength $flops] swapped"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        error "flop [$inst getName] ($master_name) has no scan twin"
    }
}

# Save
report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
