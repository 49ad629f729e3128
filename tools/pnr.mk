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

# stages from the clock tree on load the slow and fast corners together. Each corner reads the same
# typical view of a memory, which the timer notes as a library read twice (STA-1140), a mode with
# several scenes is noted for every command that names none (STA-1556), and the fast XOR and XNOR
# cells carry a third arc group from A and B that the slow cells they link to lack (STA-1122), so
# their two unate arcs are timed at both corners. The kit's LEF gives M5 and Pad density rules that
# no stage fills to (DRT-9890), and sign-off checks no density on ASAP7.
export PNR_OPTIONS = $(CURDIR)/tools/pnr_options.tcl
PNR_LAYOUT = laypnr --no-guess --allow STA-1140 --allow STA-1556 --allow STA-1122 --allow DRT-9890 -exit

# the top's own settings of the place-and-route tool, kept in its database from the floorplan on
export PNR_TOP_SETUP = $(CURDIR)/tools/pnr_top_setup.tcl

# stages of the top from the clock tree on load the slow and fast corners and both modes. Each
# corner reads the memories' one typical view again (STA-1140), a mode with several scenes is noted
# for each command that names none (STA-1556), and the fast XOR and XNOR cells carry an arc group
# that the slow cells lack (STA-1122). The kit's LEF has density rules that no stage fills to
# (DRT-9890) and no antenna rules, which the finish notes when it checks antennas (ANT-9700).
PNR_TOP_LAYOUT = laypnr --no-guess --allow STA-1140 --allow STA-1556 --allow STA-1122 --allow DRT-9890 \
	--allow ANT-9700 -exit

# The placed top's drop at the bumps (flow/ir_placed.tcl) reads each lane's supply pins from the
# lane's abstract, whose M5 straps meet the top's grid only at its vias, which the solver notes for
# each lane (PSM-9101) and then takes as joined.
PNR_IR = laypnr --no-guess --allow PSM-9101 -exit
