# the place-and-route tool's own options on OpenROAD's commands, from the layout's settings: the
# clock tree's skew limit, and buffering of nets held constant by case analysis (scan_en)
set tree_options [list -max_skew $clock_max_skew]
set constant_net_options -case_ports
