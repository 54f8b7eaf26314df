# the tree builder's own setting: these clock gates drive their registers as leaves of the tree
set_cts_config -leaf_gates $::cts_leaf_gates
