# expect: warnings while reading constraints
# an input delay on a port of the top that the tile does not have
source constraints/eq_tile/func.sdc
set_input_delay 0 -clock core_clk [get_ports chn_data]
