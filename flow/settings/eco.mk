# ECO
# The last repair reads the routed block's own extracted parasitics and changes no wire, so small margins serve.
export NPML_FINAL_SETUP_MARGIN = 5
export NPML_FINAL_HOLD_MARGIN = 3
export NPML_FINAL_SWAP_ROUNDS = 200

# The repair pass after the main route has only the spacings near the trunk's pins to clear.
export NPML_ECO_REPAIR_ITERATIONS = 20

# ROUTE_FORM = twice
# The ECO stage routes the whole block again, which moved one path by 17 ps and slews by up to 13% in run E4, so
# setup is repaired with 20 ps of margin, and slew and capacitance 15% short of their limits.
export NPML_ECO_SETUP_MARGIN = 20
export NPML_ECO_SLEW_MARGIN = 15
export NPML_ECO_LEAF_REACH_UM = $(NPML_LEAF_REACH_UM)
export NPML_ECO_SCAN_HOP_UM = $(NPML_SCAN_HOP_UM)
export NPML_ECO_SCAN_HOP_BUFFER = $(NPML_SCAN_HOP_BUFFER)
