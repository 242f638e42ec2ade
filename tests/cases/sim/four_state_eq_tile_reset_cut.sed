# expect: FOUR-STATE FAIL: eq_tile
# rst_n tied high wherever the netlist connects it, so the tile never resets
s/\.\([A-Za-z_][A-Za-z0-9_]*\)(rst_n)/.\1(1'b1)/
