# the place-and-route tool's own option on OpenROAD's clock tree command, from the layout's
# settings: the tree's skew limit
set tree_options [list -max_skew $clock_max_skew]

# hold repair after the clock tree stage pads only the ends under the hold margin and keeps nothing
# in hand at those that meet it
set hold_options [list -hold_missed_only]
