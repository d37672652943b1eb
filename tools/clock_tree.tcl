# Clock tree hook

# Bound the skew, which the tree builder otherwise spends on timing, and
# leave timing to the repair that follows the tree
clock_tree_synthesis -max_skew 3.5% -no_timing
