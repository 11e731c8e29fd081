# ECO 1 settings of the patch stage

# placement: neighbours on nets of up to this many pins pull a new cell, over this many passes
set eco_fanout_limit 32
set eco_place_passes 40

# The top's own chains, all on CORE_CLK. A chain may grow by this share of its length.
set eco_first_chain 72
set eco_chain_count 32
set eco_chain_growth 0.05

# new registers on one leaf net of the clock tree
set eco_leaf_loads 10

# free sites on each side of a new cell while it is legalized
set eco_padding 0

# global placement of the new cells among the locked old ones, at the top's placement density
set eco_density 0.60

# New registers take leaves of this clock that arrive at least this much, in ps, ahead of its
# latest register in the routed database.
set eco_clock CORE_CLK
set eco_leaf_margin 10

# rounds of the global router after the patch, each moving the new cells on crowded edges and
# giving them more free sites
set eco_route_rounds 4
# rows a crowded new cell moves in each round
set eco_route_step 2

# Leaves are taken only where the cells within this many bins of their buffer, in bins of this
# size in um, stay under this density.
set eco_bin_size 5.0
set eco_leaf_bins 2
set eco_leaf_density 0.6

# The new counters go into the control logic north of the memory columns, {x1 y1 x2 y2} in um.
# Every ungated core leaf lies west of the slice 3 egress column, so the counts' 128 words must
# reach it from the west. From here they run over the memories' top edge and down the column;
# from leaves beside the memories they crowded into the gap between stacked memories.
set eco_register_region {140 120 300 150}

# edges over the adjusted capacity alone that the stage leaves to the detailed router
set eco_reserve_edges 2

