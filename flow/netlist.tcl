# =============================================================================
# netlist.tcl : Verilog netlist of one stage's database
# =============================================================================

set out   $::env(OUT)
set stage $::env(STAGE)

read_db $out/$stage.odb
write_verilog $out/$stage.v
