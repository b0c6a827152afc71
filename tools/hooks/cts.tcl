# laypnr's tree builder spends skew on timing unless it is bounded, and the
# registers on port paths must stay near the mean arrival.
lappend tree_options -max_skew $clock_max_skew
