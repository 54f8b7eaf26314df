# setup repair before the tree
# The stock placement repairs only slew and load, which leaves long unbuffered wires on paths between
# the packer and the banks. They are buffered here so that the placed design is judged with them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def
