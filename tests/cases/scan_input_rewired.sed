# Feed chain 0's input buffer from scan_in[1]
s/\.A(scan_in\[0\])/.A(scan_in[1])/
