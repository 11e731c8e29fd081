# Options of the router's own for its tree builder, which OpenROAD's command doesn't have.
# Without a skew bound the builder spends skew on slack: the top's register tree spread over
# 33 ps at the slow corner, and the memories' lead then had no room inside the 80 ps limit.
set tree_options [list -max_skew $register_tree_skew]
