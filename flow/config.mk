export NPML_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NPML_SCRIPTS = $(NPML_ROOT)/flow/scripts

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = npml
export DESIGN_NICKNAME = npml
export VERILOG_FILES ?= $(sort $(wildcard $(NPML_ROOT)/rtl/*.sv))
export SDC_FILE = $(NPML_ROOT)/constraints/npml.sdc
export NPML_SDC_FILE = $(NPML_ROOT)/constraints/npml.sdc

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# MACROS
NPML_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(NPML_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NPML_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# DONT_USE_CELLS, with DFFHQx4 added, comes on make's command line because the platform overwrites it.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The core size comes from the synthesized netlist in floorplan.tcl, so no CORE_UTILIZATION is given here.
export NPML_UTILIZATION = 0.52
export NPML_ASPECT = 1.6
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

# PLACEMENT
export PLACE_DENSITY = 0.58
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NPML_SCRIPTS)/cell_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(NPML_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(NPML_SCRIPTS)/cell_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(NPML_SCRIPTS)/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(NPML_SCRIPTS)/supply_connect.tcl
export PRE_RESIZE_TCL = $(NPML_SCRIPTS)/cell_padding.tcl
export PRE_CTS_TCL = $(NPML_SCRIPTS)/cell_padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(NPML_SCRIPTS)/cell_padding.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M2
export SKIP_REPORT_METRICS = 1
