# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(NPML_SCRIPTS)/grt_prepare.tcl

# REPAIR ON THE GLOBAL ROUTE
# R4's repair on the global route held functional hold to the flow's 10 ps margin, and its extracted route read
# -2.0 ps at FF, so functional hold is repaired here with 15 ps. Setup read the same both ways (+0.3 and 0.0 ps)
# and gets 10 ps, so that the ECO stage has few paths left. Slew and capacitance are repaired 15% short of their
# limits, since a route moved the worst slew by 13% in run E4.
export NPML_ROUTE_SETUP_MARGIN = 10
export NPML_ROUTE_HOLD_MARGIN = 15
export NPML_ROUTE_SLEW_MARGIN = 15

# Shift-mode hold keeps the flow's 10 ps. R3's route took 5.5 ps of it at FF (+9.5 ps on the global route, +4.0 ps
# extracted), and at 20 ps the repair met 3,859 endpoints and had put in 1,900 buffers
# without moving the worst one when run R6 was stopped.
export NPML_SHIFT_HOLD_MARGIN = 10

# Registers farther than this from their leaf buffer, about twice the 99th percentile, move to a nearer one.
export NPML_LEAF_REACH_UM = 30

# Scan hops longer than this from a flop or latch get a buffer beside it. On E7's route four are longer (62 to 115 um),
# and the next longest driven by a register is under 60 um.
export NPML_SCAN_HOP_UM = 60
export NPML_SCAN_HOP_BUFFER = BUFx2_ASAP7_75t_R

# CLOCK TRUNK
# The trunk's via stacks must land within this reach of their pins, inside the 0.5 um that the compliance report
# lets through.
export NPML_TRUNK_PIN_WINDOW_UM = 0.45

# In the first pass over the stray trunk nets, pins of one net farther apart than this get their windows cut back
# where they meet. Later passes cut back every pair that meets.
export NPML_TRUNK_SPLIT_UM = 0.3

# Stray trunk nets routed again in one pass lie at least this far from each other's pins.
export NPML_TRUNK_APART_UM = 2
