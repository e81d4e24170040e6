# Broken scan chain 2 of the partition
s/(scan_in\[2\])/(1'b0)/g
