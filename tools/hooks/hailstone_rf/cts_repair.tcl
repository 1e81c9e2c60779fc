# laypnr: even out the tree once the constraints are read behind it, so that
# the rounds are judged with the tree's port budgets. The builder leaves the
# top's gated branches up to 90 ps behind the free ones; repair_clock_tree
# pulled the registers from 560-700 ps into 560-620 ps in a trial.
repair_clock_tree -max_skew $cts(max_skew)
