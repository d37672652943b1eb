# Clock tree hook

# Bound the skew, which the tree builder otherwise spends on timing, and
# leave timing to the repair that follows the tree
set leaf_options {}
if {$clock_leaf_buffer ne ""} {
    set leaf_options [list -sink_clustering_buffer $clock_leaf_buffer]
}
clock_tree_synthesis -max_skew 3.5% -no_timing {*}$leaf_options
