# expect: SCAN SHIFT FAIL: eq_tile, 1 of 4 chains wrong
# one flop loses its scan enable and loads its data input in shift
/\\direction_data\[0\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
