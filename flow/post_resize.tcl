# After placement repair

# Repair setup on the estimated wires of the placement, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
