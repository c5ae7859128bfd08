# Setup repair after detailed placement

# Repair setup on placement wires before the clock tree, so that the placed
# database already shows the paths that the tree step must close.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
