# release 1.2's tree: smaller leaf clusters and levels balanced across the gates
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_tree_options {-balance_levels}

# Setup is repaired with room for the loss between the tree's estimate and the
# routed database, and the rounds after routing act below sign-off's goal.
set setup_margin 50
set eco_setup_trigger 36
set eco_setup_margin 40
