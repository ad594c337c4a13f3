# Gate-level netlist of a placed database for the scan shift simulation
# Tap, filler and decap cells have no logic and no Verilog model, so they are left out.

read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
