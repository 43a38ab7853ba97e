# CLOCK TREE
# Without a bound the tree builder spends skew on data paths, which moves the
# port registers away from the mean arrival.
set layout_options(clock_tree_synthesis) [list -max_skew $::clock_max_skew]

# SIGN-OFF ECO
# Repair touches the cells of failing ends alone, rather than sizing the
# whole design for slack and area.
set layout_options(eco_repair_timing) -few_cells

# HOLD REPAIR
# Ends that already meet the hold margin get no more padding. Without this
# the repair keeps slack in hand at such ends, and each later round pads
# again what routing has already slowed.
set layout_options(repair_hold) -hold_missed_only
