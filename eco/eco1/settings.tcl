# ECO 1 settings of the patch stage

# placement: neighbours on nets of up to this many pins pull a new cell, over this many passes
set eco_fanout_limit 32
set eco_place_passes 40

# The top's own chains, all on CORE_CLK. A chain may grow by this share of its length.
set eco_first_chain 72
set eco_chain_count 32
set eco_chain_growth 0.05

# new registers on one leaf net of the clock tree
set eco_leaf_loads 4

# free sites on each side of a new cell while it is legalized
set eco_padding 2

# New cells spread over bins of this size in um, up to this density with the old cells.
set eco_bin_size 5.0
set eco_bin_density 0.45
