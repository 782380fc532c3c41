# FLOORPLAN
# The outline was fixed at RTL freeze and is derived in the specification. An RTL change moves the utilization,
# which floorplan.tcl reports, and never the outline.
export NPML_CORE_WIDTH = 228.528
export NPML_CORE_HEIGHT = 142.830
export NPML_DIE_MARGIN = 2.16
export NPML_MACRO_HALO = 2.0
export PRE_FLOORPLAN_TCL = $(NPML_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(NPML_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(NPML_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(NPML_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(NPML_SCRIPTS)/macro_halos.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(NPML_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(NPML_SCRIPTS)/pdn_stacks.tcl
