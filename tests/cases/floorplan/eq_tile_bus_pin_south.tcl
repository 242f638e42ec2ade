# expect: pin bus_in_data[5] is on the south edge on M5, expected the west edge on M4/M6
# a bus input that lost its region and landed among the south pins
place_pin -pin_name {bus_in_data[5]} -layer M5 -location {20.004 0.15} -pin_size {0.024 0.3} -force_to_die_boundary
