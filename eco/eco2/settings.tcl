# ECO 2 settings of the spare patch stage

# names of the nets that the change creates
set change_prefix eco2

# A new flop's leaf arrives within this many ps of the register named for it, on the release's
# extraction.
set eco_clock CORE_CLK
set eco_leaf_window 10

# edges over the adjusted capacity alone that the stage leaves to the detailed router
set eco_reserve_edges 2
