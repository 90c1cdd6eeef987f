# ============================================================================
# flow_hook.tcl : laypnr options that the layout scripts leave out
# ============================================================================

# Clock tree
# laypnr's tree builder spends up to a tenth of the period on skew that
# helps setup, unless -max_skew bounds it. The lane's limit is 80 ps, so the
# bound comes from each level's settings.
set clock_tree_options [list -max_skew $clock_max_skew]
