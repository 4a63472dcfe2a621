# laypnr spends skew on data paths unless -max_skew bounds it, and port
# budgets need every register near the mean arrival.
lappend clock_tree_options -max_skew $clock_skew_limit -max_slew $clock_slew_limit
