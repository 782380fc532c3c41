# CHANGE
# The route of the changed nets runs on the routed block with every other wire kept.
export NPML_CHANGE_ROUTE_ITERATIONS = 20
