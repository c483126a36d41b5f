# TREE SETTINGS
# The kit's fanout limit of 8 binds the leaves too. CLOCK_TREE_ARGS holds
# the tree builder's own options, such as its skew bound.
set ::env(CTS_ARGS) [concat -sink_clustering_size $::env(CTS_CLUSTER_SIZE) $::env(CLOCK_TREE_ARGS)]
