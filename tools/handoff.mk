# hand-off sessions in the place-and-route tool, with the messages of the layout stages that each
# lets pass. The top's timing model leaves out the two reset-to-port bounds of its constraints,
# which name -to (LPN-0006). The model keeps the arc from each reset pin to its port, and the
# chip's own constraints time that arc.
PNR_HANDOFF_LANE = $(PNR_LAYOUT)
PNR_HANDOFF_TOP = $(PNR_TOP_LAYOUT) --allow LPN-0006

# The load check reads the views as the chip would. Its three corners are scenes of one mode, which
# the timer notes for every command that names none (STA-1556); no other message passes.
PNR_HANDOFF_LOAD = PNR_HANDOFF_CHECKS=$(CURDIR)/tools/handoff_checks.tcl laypnr --no-guess --allow STA-1556 -threads 4 -exit
