# CHANGE
# The route of the changed nets runs on the routed block with every other wire kept.
export NPML_CHANGE_ROUTE_ITERATIONS = 20

# Routed nets whose guides come this close to a pin of a net to route stay ordinary in the change route.
export NPML_CHANGE_NEAR_UM = 5
