# the place-and-route tool's own option on OpenROAD's clock tree command, from the layout's
# settings: the tree's skew limit
set tree_options [list -max_skew $clock_max_skew]
