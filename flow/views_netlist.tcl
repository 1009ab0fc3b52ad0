read_db $::env(VIEWS_DB)

# every cell, fill and antenna diodes included, with its supply pins
write_verilog -include_pwr_gnd $::env(VIEWS_OUT)
