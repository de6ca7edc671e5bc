# =============================================================================
# make_bad_floorplan.tcl : writes bad_floorplan.def for the floorplan check
# =============================================================================

# A cluster outline with one state bank turned a quarter turn, a buffer in
# its halo, a sample pin on the north edge and no scan chains.
set platform $::env(FLOW_HOME)/platforms/asap7
set here     [file dirname [info script]]
set scratch  [file join $::env(SCRATCH) bad_floorplan.v]

set netlist [open $scratch w]
puts $netlist {module rc_cluster (clk_core, smp_valid, scan_in, scan_out);
  input clk_core;
  input smp_valid;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [63:0] read_data;
  fakeram7_128x64 u_bank (.clk(clk_core), .ce_in(smp_valid), .we_in(smp_valid),
    .addr_in(7'b0), .wd_in(64'b0), .rd_out(read_data));
  BUFx2_ASAP7_75t_R u_near (.A(smp_valid), .Y());
endmodule}
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_verilog $scratch
link_design rc_cluster

initialize_floorplan -site asap7sc7p5t -die_area {0 0 54 54} -core_area {0 0 54 54}
source $platform/openRoad/make_tracks.tcl

# Macro turned R90, with a buffer 1 um from its east side
place_macro -macro_name u_bank -location {10 10} -orientation R0
set block [ord::get_db_block]
set bank  [$block findInst u_bank]
$bank setPlacementStatus PLACED
$bank setOrient R90
set dbu  [$block getDbUnitsPerMicron]
$bank setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
$bank setPlacementStatus FIRM
set east [[$bank getBBox] xMax]
set near [$block findInst u_near]
$near setLocation [expr {$east + $dbu}] [expr {round(13.5 * $dbu)}]
$near setPlacementStatus PLACED

# Sample pin on the north edge, the rest on the south
place_pin -pin_name smp_valid -layer M5 -location {30 54} -force_to_die_boundary
place_pin -pin_name clk_core  -layer M5 -location {20 0}  -force_to_die_boundary
set x 32.0
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
    place_pin -pin_name [get_full_name $port] -layer M5 -location [list $x 0] \
        -force_to_die_boundary
    set x [expr {$x + 1.0}]
}

write_def [file join $here bad_floorplan.def]
