# expect: SCAN SHIFT FAIL: eq_tile, the chains do not trace
# one flop's scan input tied low
/\\direction_data\[12\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
