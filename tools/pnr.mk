# place and route: the layout stages run as Tcl scripts in laypnr. --no-guess stops a stage at any
# warning, such as a constraint that matches nothing; MPL-0036 only says that a turned macro is not
# moved onto the tracks, which the floorplan does itself.
PNR = laypnr --no-guess --allow MPL-0036 -exit

# checks that end the placed report: legal placement, connected supplies, every register clocked
# and every endpoint timed
export PNR_CHECKS = $(CURDIR)/tools/pnr_checks.tcl

# routing trials run before the clock tree, where the unbuffered clock nets would stop a run
# under --no-guess, so trials run without it
PNR_TRIAL = laypnr -exit

# the top's own settings of the place-and-route tool, kept in its database from the floorplan on
export PNR_TOP_SETUP = $(CURDIR)/tools/pnr_top_setup.tcl
