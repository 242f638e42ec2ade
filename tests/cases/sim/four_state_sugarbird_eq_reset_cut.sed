# expect: FOUR-STATE FAIL: sugarbird_eq
# rst_n tied high wherever the netlist connects it, so the core never resets
s/\.\([A-Za-z_][A-Za-z0-9_]*\)(rst_n)/.\1(1'b1)/
