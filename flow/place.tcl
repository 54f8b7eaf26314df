# shared ties and buffer trees
# The repair gives each bank pin a tie of its own again unless the shared tie nets are held.
source [file dirname [info script]]/ties.tcl
foreach net $::tie_nets {
    $net setDoNotTouch 1
}
source [file dirname [info script]]/buffer_trees.tcl
source [file dirname [info script]]/tree_size.tcl
foreach net $::tree_nets {
    $net setDoNotTouch 1
}
detailed_placement
unset_case_analysis [get_ports {scan_en test_mode}]
tree_size 0.6 1
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# test_mode and scan_en are constants by case analysis in the functional constraints, so the stock repair
# leaves their nets as synthesis made them; the block's transition limit binds them as well (the first
# run with the limit read up to 1.07 ns at the clock gates' SCE pins). They are repaired with the case
# analysis lifted, for slew and load alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair before the tree
# The stock placement repairs only slew and load, which leaves long unbuffered wires on paths between
# the packer and the banks. They are buffered here so that the placed design is judged with them.
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement

# every tie net within its bound after legalisation (flow/tie_bound.tcl); ties then held and made firm
source [file dirname [info script]]/tie_bound.tcl
lassign [tie_bound::repair] changed added
puts "ties: $changed tie nets over the bound served anew, $added ties added"
detailed_placement
check_placement
tie_bound::check "after legalisation"
tie_bound::hold

write_def $::env(RESULTS_DIR)/3_place.def
