read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(LAYOUT_DB)

# fill, decap and antenna diodes carry no logic
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}] $::env(LAYOUT_NETLIST)
