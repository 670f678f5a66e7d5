# One stage's database as DEF and Verilog
read_db $::env(MARB_ODB)
write_def $::env(MARB_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(MARB_VERILOG)
