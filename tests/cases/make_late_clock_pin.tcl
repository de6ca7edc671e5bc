# =============================================================================
# make_late_clock_pin.tcl : top layout with one partition clock pin delayed
# =============================================================================

# Eight buffers are put between the leaf net and the clock pin of
# u_cluster1, about 130 ps at the typical corner. The new nets have no
# parasitics, and the extracted ones of the leaf net still stand.
set source   $::env(CASE_SOURCE)
set target   $::env(CASE_TARGET)
set instance u_cluster1
set stages   8

read_db $source
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin    [[$block findInst $instance] findITerm clk_core]
set net    [$pin getNet]
set box    [$pin getBBox]

$pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$stage]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm Y] connect $net
}
$pin connect $net

write_db $target
puts "make_late_clock_pin: $instance/clk_core behind $stages buffers in $target"
