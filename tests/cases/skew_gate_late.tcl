# Late clock at one staging SRAM clock gate for the clock skew check

set block [ord::get_db_block]

# Find the clock gate of staging bank 0 high, whose enable is launched from clk_div2
set gate [$block findInst "u_staging_buffer.u_stage_bank0_high.u_clock_gate.u_cell"]
if {$gate eq "NULL"} {
    error "no clock gate found in u_stage_bank0_high"
}

# Put ten buffers in series into its clock wire, next to it. The gate's clock arrives about 110 ps before the
# clk_div2 launches at the slow corner, so it must move by more than 190 ps to come out late beyond the limit.
set clock_input [$gate findITerm CLK]
set net [$clock_input getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$gate getLocation] x y
$clock_input disconnect
for {set index 0} {$index < 10} {incr index} {
    set buffer [odb::dbInst_create $block $master "skew_gate_fault_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "skew_gate_fault_net_$index"]
    [$buffer findITerm Y] connect $net
}
$clock_input connect $net
puts "ten buffers put into the clock of [$gate getName]"
