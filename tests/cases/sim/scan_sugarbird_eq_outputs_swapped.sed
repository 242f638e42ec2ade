# expect: scan trace: chain 0 leaves on scan_out[1]
# the ports of the first two chains exchanged
s/\([^_A-Za-z0-9\\]\)scan_out\[0\]/\1scan_out[@]/g
s/\([^_A-Za-z0-9\\]\)scan_out\[1\]/\1scan_out[0]/g
s/\([^_A-Za-z0-9\\]\)scan_out\[@\]/\1scan_out[1]/g
