# laypnr: even out the tree once it stands. Its builder leaves gated branches
# up to 90 ps behind the free ones; repair_clock_tree pulls the registers of
# the top from 560-700 ps into 560-620 ps.
repair_clock_tree -max_skew $cts(max_skew)
