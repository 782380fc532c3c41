FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
# Runs repeat exactly only at one thread count. Twelve of the machine's fifteen cores leave room for the shell and a
# monitor, and the detailed router's peak (about 25 GB) and the signoff jobs fit in its 48 GB, since a release run
# runs alone.
NUM_CORES ?= 12
SIGNOFF_JOBS ?= $(NUM_CORES)
PROJECT := $(abspath .)
WORK_HOME ?= $(PROJECT)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/npml/base
REPORTS := $(WORK_HOME)/reports/asap7/npml/base
LOGS := $(WORK_HOME)/logs/asap7/npml/base
STAMPS := $(WORK_HOME)/stamps

# RELEASES
# rtl/, constraints/ and flow/ hold release 1.1.2. Release 1.1.1's are the same folders with
# flow/release_1_1_2.patch reversed, written into build/release_1_1_1, and every stage of the earlier releases reads
# its inputs from there. Release 1.1's RTL is release 1.1.1's with flow/rtl_1_1_1.patch reversed, and release
# 1.0.1's is release 1.1's with flow/rtl_1_1.patch reversed. The base flow builds release 1.0.1 up to its final
# database, and change stages make release 1.1 from that database by an ECO, release 1.1.1 from release 1.1's and
# release 1.1.2 from release 1.1.1's.
RTL_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
EARLIER = $(PROJECT)/build/release_1_1_1
RTL_1_1_1 = $(EARLIER)/rtl
RTL_1_1 = $(PROJECT)/build/rtl_1_1
BASE_RTL = $(PROJECT)/build/base_rtl
VERILOG_FILES ?= $(addprefix $(BASE_RTL)/,$(notdir $(RTL_FILES)))

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan twin, is barred from the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow for one release's inputs: the folder that holds its flow/ and constraints/
orfs_in = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(1)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(VERILOG_FILES)' DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS = $(call orfs_in,$(EARLIER))
ORFS_NOW = $(call orfs_in,$(PROJECT))
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads 1

# Each stage's inputs, named from the folder of the release that it builds. The earlier releases' constraints are
# listed by name, since their folder is written only when make runs.
CONSTRAINTS_1_1_1 = $(addprefix $(EARLIER)/constraints/,npml.sdc npml_common.sdc npml_crossings.sdc npml_func.sdc npml_shift.sdc)
in_earlier = $(addprefix $(EARLIER)/,$(1))
SYNTH_INPUTS = $(VERILOG_FILES) $(call in_earlier,flow/config.mk flow/settings/synth.mk) $(CONSTRAINTS_1_1_1)
FLOORPLAN_INPUTS = $(call in_earlier,flow/config.mk flow/settings/floorplan.mk $(addprefix flow/scripts/,floorplan.tcl \
  scan_common.tcl scan_swap.tcl pins.tcl reserved_tracks.tcl macro_place.tcl macro_halos.tcl pdn.tcl pdn_stacks.tcl \
  stage_checks.tcl))
PLACE_GLOBAL_INPUTS = $(call in_earlier,flow/config.mk flow/settings/place.mk $(addprefix flow/scripts/,cell_padding.tcl \
  scan_common.tcl clock_trunk.tcl scan_stitch.tcl stage_checks.tcl))
PLACE_INPUTS = $(call in_earlier,flow/config.mk flow/settings/place.mk $(addprefix flow/scripts/,cell_padding.tcl \
  scan_common.tcl clock_trunk.tcl scan_stitch.tcl supply_connect.tcl stage_checks.tcl))
CTS_INPUTS = $(call in_earlier,flow/config.mk flow/settings/cts.mk $(addprefix flow/scripts/,cell_padding.tcl \
  cts_prepare.tcl cts_finish.tcl))
ROUTE_INPUTS = $(call in_earlier,flow/config.mk flow/settings/route.mk constraints/npml_shift.sdc \
  $(addprefix flow/scripts/,cell_padding.tcl clock_trunk.tcl grt_prepare.tcl grt_shift.tcl eco_common.tcl \
  port_buffers.tcl route_repair.tcl trunk_route.tcl eco_trunk_clean.tcl eco_detail.tcl eco_repair.tcl))
FINISH_INPUTS = $(call in_earlier,flow/config.mk flow/settings/finish.mk flow/scripts/final_prepare.tcl)
ECO_INPUTS = $(call in_earlier,flow/config.mk flow/settings/eco.mk flow/settings/finish.mk constraints/npml_shift.sdc \
  $(addprefix flow/scripts/,eco_common.tcl eco_shift.tcl eco_timing.tcl eco_shift_report.tcl eco_route.tcl \
  eco_trunk_clean.tcl eco_detail.tcl eco_repair.tcl port_buffers.tcl final_prepare.tcl trunk_route.tcl clock_trunk.tcl \
  grt_prepare.tcl cell_padding.tcl eco_v1_markers.py eco_via_patch.tcl))
ECO_RESULTS = $(WORK_HOME)/results/asap7/npml/eco

# A change stage's inputs, named from its release's folder: $(PROJECT) for release 1.1.2, $(EARLIER) for the others
change_synth_inputs = $(addprefix $(1)/,flow/config.mk flow/settings/synth.mk) \
  $(if $(filter $(EARLIER),$(1)),$(CONSTRAINTS_1_1_1),$(sort $(wildcard $(1)/constraints/*.sdc)))
change_route_inputs = $(addprefix $(1)/,flow/config.mk flow/settings/change.mk $(addprefix flow/scripts/,eco_cones.py \
  eco_change.tcl change_route.tcl eco_common.tcl cell_padding.tcl clock_trunk.tcl trunk_route.tcl grt_prepare.tcl) \
  $(2))
change_inputs = $(addprefix $(1)/,flow/config.mk flow/settings/eco.mk flow/settings/finish.mk constraints/npml_shift.sdc \
  $(addprefix flow/scripts/,eco_common.tcl eco_timing.tcl eco_shift_report.tcl final_prepare.tcl eco_v1_markers.py \
  eco_via_patch.tcl change_wires.py))
# The change stage's settings reach the flow from here, so that the base flow's inputs stay those of release 1.0.1.
include flow/settings/change.mk

# The release that the own checks, views and hand-off package are made from. The function checks always take the
# present RTL and bench.
CURRENT_CONFIG = signoff/npml_1_1_2.toml
RELEASE ?= 1.1.2
ifeq ($(RELEASE),1.1.2)
FINAL_STAGE = change_1_1_2
SIGNOFF_CONFIG = signoff/npml_1_1_2.toml
CHANGE_CHECKS = test-change-wires
else ifeq ($(RELEASE),1.1.1)
FINAL_STAGE = change_1_1_1
SIGNOFF_CONFIG = signoff/npml_1_1_1.toml
CHANGE_CHECKS = test-change-wires
else ifeq ($(RELEASE),1.1)
FINAL_STAGE = change
SIGNOFF_CONFIG = signoff/npml_eco.toml
CHANGE_CHECKS = test-change-wires
else ifeq ($(RELEASE),1.0.1)
FINAL_STAGE = eco
SIGNOFF_CONFIG = signoff/npml.toml
CHANGE_CHECKS =
else
$(error RELEASE is 1.1.2, 1.1.1, 1.1 or 1.0.1)
endif
FINAL_RESULTS = $(WORK_HOME)/results/asap7/npml/$(FINAL_STAGE)
FINAL_STAMP = $(STAMPS)/$(FINAL_STAGE).done

.PHONY: all synth floorplan place-global place cts route finish eco check-floorplan test-check-floorplan lint FORCE
all: check-floorplan

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: each .sum holds a digest of them and is rewritten
# only when the digest differs, so its date moves only then.
define content_sum
	@mkdir -p $(STAMPS)
	@cat $(1) | sha256sum > $@.new
	@echo '$(strip $(VERILOG_FILES) $(DONT_USE_CELLS) $(2))' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: base-rtl FORCE
	$(call content_sum,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v)

$(STAMPS)/place_global.sum: $(STAMPS)/floorplan_db.done FORCE
	$(call content_sum,$(PLACE_GLOBAL_INPUTS) $(STAMPS)/floorplan.sum)

$(STAMPS)/place.sum: $(STAMPS)/place_global.done FORCE
	$(call content_sum,$(PLACE_INPUTS) $(STAMPS)/floorplan.sum)

$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call content_sum,$(CTS_INPUTS) $(STAMPS)/place.sum)

$(STAMPS)/route.sum: $(STAMPS)/cts.done FORCE
	$(call content_sum,$(ROUTE_INPUTS) $(STAMPS)/cts.sum,route form $(ROUTE_FORM))

$(STAMPS)/finish.sum: $(STAMPS)/route.done FORCE
	$(call content_sum,$(FINISH_INPUTS) $(STAMPS)/route.sum)

$(STAMPS)/eco.sum: $(STAMPS)/route.done FORCE
	$(call content_sum,$(ECO_INPUTS) $(STAMPS)/route.sum,route form $(ROUTE_FORM))

# EARLIER RELEASES' RTL
# Release 1.1's RTL and release 1.0.1's, each with a design file that names its folder in place of rtl/. The files
# are replaced only when their content changes, so that the stages' stamps keep their dates.
define BASE_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[3] + "/" + name.split("/")[-1] for name in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export BASE_DESIGN

# Each make writes into a folder of its own first, since several can run at once in one clone.
define earlier_rtl
	new=$$(mktemp -d $(PROJECT)/build/rtl.XXXXXX) && mkdir $$new/rtl && cp $(1)/*.sv $$new/rtl && \
	patch --quiet --batch -R -p1 -d $$new < $(2) && \
	python3 -c "$$BASE_DESIGN" design.json $$new/rtl/design.json build/$(3) && \
	if diff -r -q $$new/rtl build/$(3) > /dev/null 2>&1; then rm -rf $$new; \
	else rm -rf build/$(3) && mv $$new/rtl build/$(3) && rm -rf $$new; fi
endef

# Release 1.1.1's rtl/, constraints/ and flow/, with a design file in its rtl/
define earlier_release
	new=$$(mktemp -d $(PROJECT)/build/release.XXXXXX) && cp -r rtl constraints flow $$new && \
	patch --quiet --batch -R -p1 -d $$new < $(1) && \
	if find $$new -name '*.orig' -o -name '*.rej' | grep -q .; then echo "$(1) does not reverse cleanly"; exit 1; fi && \
	python3 -c "$$BASE_DESIGN" design.json $$new/rtl/design.json build/$(2)/rtl && \
	if diff -r -q $$new build/$(2) > /dev/null 2>&1; then rm -rf $$new; \
	else rm -rf build/$(2) && mv $$new build/$(2); fi
endef

base-rtl:
	@mkdir -p build
	$(call earlier_release,flow/release_1_1_2.patch,release_1_1_1)
	$(call earlier_rtl,$(RTL_1_1_1),flow/rtl_1_1_1.patch,rtl_1_1)
	$(call earlier_rtl,build/rtl_1_1,flow/rtl_1_1.patch,base_rtl)

# The names under a change stage's frozen exceptions are the cells that the stage removed and the registers that it
# added, which join the clock tree.
frozen-except: $(FINAL_STAMP)
	python3 -c "$$FROZEN_EXCEPT" $(FINAL_RESULTS)/cones/record.txt $(SIGNOFF_CONFIG)

define FROZEN_EXCEPT
import re, sys
names = sorted(line.split()[1] for line in open(sys.argv[1])
               if line.startswith("  removed ") or line.startswith("  added ") and line.split()[2].startswith(("DFF", "SDF")))
text = open(sys.argv[2]).read()
block = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]"
text, count = re.subn(r"except = \[[^\]]*\]", lambda match: block, text, count=1)
if count != 1:
    sys.exit("frozen except: no except list in " + sys.argv[2])
open(sys.argv[2], "w").write(text)
endef
export FROZEN_EXCEPT

# The patches are written from the releases' commits, with git history.
BASE_COMMIT = eb4810c
RELEASE_1_1_COMMIT = 558cf42
RELEASE_1_1_1_COMMIT = 18a458b

rtl-patch:
	{ echo 'RTL change of release 1.1 against release 1.0.1, written by make rtl-patch' \
	    '(git diff $(BASE_COMMIT) $(RELEASE_1_1_COMMIT) -- rtl).'; \
	  git diff $(BASE_COMMIT) $(RELEASE_1_1_COMMIT) -- rtl; } > flow/rtl_1_1.patch
	{ echo 'RTL change of release 1.1.1 against release 1.1, written by make rtl-patch' \
	    '(git diff $(RELEASE_1_1_COMMIT) $(RELEASE_1_1_1_COMMIT) -- rtl).'; \
	  git diff $(RELEASE_1_1_COMMIT) $(RELEASE_1_1_1_COMMIT) -- rtl; } > flow/rtl_1_1_1.patch

# Release 1.1.2's change to the RTL, constraints and flow against release 1.1.1, from the working tree
RELEASE_PATCH ?= flow/release_1_1_2.patch

release-patch:
	{ echo 'Change of release 1.1.2 against release 1.1.1, written by make release-patch' \
	    "(git diff $(RELEASE_1_1_1_COMMIT) -- rtl constraints flow, without the patches)."; \
	  git diff $(RELEASE_1_1_1_COMMIT) -- rtl constraints flow ':(exclude)flow/*.patch'; } > $(RELEASE_PATCH)

# A stale release patch would build release 1.1.1 from other inputs, so the committed one must be the one that
# release-patch writes from the checkout, and a copy with its last line cut must be refused.
RELEASE_PATCH_TESTS = $(WORK_HOME)/tests/release_patch

test-release-patch:
	rm -rf $(RELEASE_PATCH_TESTS)
	mkdir -p $(RELEASE_PATCH_TESTS)
	$(MAKE) --no-print-directory release-patch RELEASE_PATCH=$(RELEASE_PATCH_TESTS)/written.patch
	cmp flow/release_1_1_2.patch $(RELEASE_PATCH_TESTS)/written.patch || \
	  { echo "release patch: flow/release_1_1_2.patch is not the checkout's change against $(RELEASE_1_1_1_COMMIT)"; exit 1; }
	head -n -1 flow/release_1_1_2.patch > $(RELEASE_PATCH_TESTS)/cut.patch
	if cmp -s $(RELEASE_PATCH_TESTS)/cut.patch $(RELEASE_PATCH_TESTS)/written.patch; then \
	  echo "release patch: a patch cut short was taken"; exit 1; fi

.PHONY: base-rtl rtl-patch release-patch test-release-patch frozen-except

# SYNTHESIS
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E 'cells$$|Chip area' $(REPORTS)/synth_stat.txt
	@touch $@

synth: $(STAMPS)/synth.done

# FLOORPLAN
# Core size, scan swap and pins, macros and halos, taps, then the grid with its stacks and the reserved tracks. The
# stage checks have a stamp of their own: global placement reads only the database, so under make -j the two run
# side by side, and a placement stage runs only after both have passed.
$(STAMPS)/floorplan_db.done: $(STAMPS)/floorplan.sum
	rm -f $@ $(STAMPS)/floorplan.done
	$(ORFS) do-floorplan
	@touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan_db.done
	rm -f $@
	$(call stage_checks,floorplan,$(RESULTS)/2_floorplan.odb)
	@touch $@

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
# Global placement with the chains stitched after it, which CI stops at, then electrical repair and detailed
# placement. The second sum is taken over every placement input and the floorplan's sum, as before the split, so it
# changes whenever global placement has to run again, and a tree built before the split keeps its later stages.
# The floorplan gives every port its place (pins.tcl stops on a port without one), so the flow's global placement
# without ports and its port placement leave the database as it is: in R7 and CI6 both wrote the floorplan's digest
# and took about 20 s each to read the libraries. Their databases are copies of the floorplan's here, and the placer
# reads the same input.
$(STAMPS)/place_global_db.done: $(STAMPS)/place_global.sum
	rm -f $@ $(STAMPS)/place_global.done
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	@touch $@

$(STAMPS)/place_global.done: $(STAMPS)/place_global_db.done $(STAMPS)/floorplan.done
	rm -f $@
	$(call stage_checks,place_gp,$(RESULTS)/3_3_place_gp.odb)
	@touch $@

place-global: $(STAMPS)/place_global.done

$(STAMPS)/place.done: $(STAMPS)/place.sum
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_checks,place,$(RESULTS)/3_5_place_dp.odb)
	@cat $(REPORTS)/npml_place_timing.txt
	@touch $@

place: $(STAMPS)/place.done

# CLOCK TREE
# The tree with the SRAM clock pins hung on it, the SDC read again, and repair at both corners.
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	rm -f $@
	$(ORFS) do-cts
	@cat $(REPORTS)/npml_cts_timing.txt
	@touch $@

cts: $(STAMPS)/cts.done

# ROUTING
# Global routing with the trunk on M6 and M7 must end without overflow before detailed routing starts. Between
# the two, the block is timed in shift mode alone for hold and its ports are buffered. The block is then repaired on
# its global route, with buffers on long scan hops, and routed once: the clock trunk first, its stray nets again
# in up to four passes, then every other net around the held trunk, fill, and a repair pass with the trunk
# released for the spacings that the router does not hold against fixed metal. ROUTE_FORM = twice keeps the earlier
# form, in which the flow's own detailed route came first and the ECO stage repaired and routed the block again.
ROUTE_FORM ?= once
TRUNK_PASSES = 1 2 3 4

define trunk_passes
	for pass in $(TRUNK_PASSES); do \
	  $(ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_trunk_clean.tcl NPML_TRUNK_PASS=$$pass \
	    NPML_TRUNK_IN=$(2)_$$((pass - 1)).odb NPML_TRUNK_OUT=$(2)_$$pass.odb NPML_ROUTE_SDC=$(3) \
	    RUN_LOG_NAME_STEM=$(4)_$$pass run > /dev/null; \
	  test -f $(5)/$(2)_$$pass.odb || exit 1; \
	done
endef

$(STAMPS)/route.done: $(STAMPS)/route.sum
	rm -f $@ $(RESULTS)/5_1_grt_shift.odb $(RESULTS)/5_2_trunk_*.odb $(RESULTS)/5_3_*.odb
	$(ORFS) do-5_1_grt
	-$(ORFS) RUN_SCRIPT=$(EARLIER)/flow/scripts/grt_shift.tcl RUN_LOG_NAME_STEM=5_1_grt_shift run > /dev/null
	test -f $(RESULTS)/5_1_grt_shift.odb
ifeq ($(ROUTE_FORM),twice)
	cp $(RESULTS)/5_1_grt_shift.odb $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
else
	-$(ORFS) RUN_SCRIPT=$(EARLIER)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair_trunk run > /dev/null
	test -f $(RESULTS)/5_2_trunk_0.odb
	$(call trunk_passes,base,5_2_trunk,5_1_grt.sdc,5_2_trunk_clean,$(RESULTS))
	-$(ORFS) RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_detail.tcl NPML_DETAIL_IN=5_2_trunk_$(lastword $(TRUNK_PASSES)).odb \
	  NPML_DETAIL_OUT=5_3_routed.odb NPML_ROUTE_SDC=5_1_grt.sdc RUN_LOG_NAME_STEM=5_3_detail run > /dev/null
	test -f $(RESULTS)/5_3_routed.odb
	-$(ORFS) RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_repair.tcl NPML_REPAIR_IN=5_3_routed.odb NPML_REPAIR_OUT=5_3_fillcell.odb \
	  NPML_ROUTE_SDC=5_1_grt.sdc RUN_LOG_NAME_STEM=5_3_repair run > /dev/null
	test -f $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc
endif
	@touch $@

route: $(STAMPS)/route.done

# FINISHING
# Fill, the final database, netlist, DEF and report, and the GDS streamed with the platform's layer map.
$(STAMPS)/finish.done: $(STAMPS)/finish.sum
	rm -f $@
	$(ORFS) do-finish
	$(ORFS) do-gds
	@touch $@

finish: $(STAMPS)/finish.done

# The router can leave a V1 cut at a pin's end with less M1 around it than the kit's deck wants. The deck's rule is
# run on the final GDS, each marked cut gets an M1 patch, and the block is finished again and must then be clean.
v1_markers = python3 $(3)/flow/scripts/eco_v1_markers.py $(FLOW_HOME)/platforms/asap7 $(1)/6_final.gds $(1)/v1 $(1)/v1/$(2).txt

# Final database, GDS and V1 patch of a flow variant: variant, results folder, log name of the patch step, and the
# folder of the release's flow
define finish_variant
	$(call orfs_in,$(4)) FLOW_VARIANT=$(1) do-finish
	$(call orfs_in,$(4)) FLOW_VARIANT=$(1) do-gds
	$(call v1_markers,$(2),markers,$(4))
	if [ -s $(2)/v1/markers.txt ]; then \
	  $(call orfs_in,$(4)) FLOW_VARIANT=$(1) RUN_SCRIPT=$(4)/flow/scripts/eco_via_patch.tcl \
	    NPML_V1_MARKERS=$(2)/v1/markers.txt RUN_LOG_NAME_STEM=$(3) run > /dev/null; \
	  grep -qx "eco via patch: $$(wc -l < $(2)/v1/markers.txt) V1 cuts patched" \
	    $(WORK_HOME)/logs/asap7/npml/$(1)/$(3).log || exit 1; \
	  $(call orfs_in,$(4)) FLOW_VARIANT=$(1) do-finish && $(call orfs_in,$(4)) FLOW_VARIANT=$(1) do-gds || exit 1; \
	  $(call v1_markers,$(2),markers_final,$(4)) || exit 1; \
	else \
	  cp $(2)/v1/markers.txt $(2)/v1/markers_final.txt; \
	fi
	test ! -s $(2)/v1/markers_final.txt
endef

# ECO
# The last repair on the routed block, on its own extracted parasitics: cells on the worst setup paths take their
# SLVT twins, which keep every pin in place, so no wire changes. Hold in shift mode is reported. Then the final
# database and the GDS. In ROUTE_FORM = twice the stage repairs hold in shift mode, slew, setup and hold, and routes
# the block again. A step that writes no database stops the target.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	rm -f $@
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
ifeq ($(ROUTE_FORM),twice)
	-$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_shift.tcl RUN_LOG_NAME_STEM=eco_1_shift run > /dev/null
	test -f $(ECO_RESULTS)/eco_shift.odb
	-$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route run > /dev/null
	test -f $(ECO_RESULTS)/eco_trunk.odb
	cp $(ECO_RESULTS)/eco_trunk.odb $(ECO_RESULTS)/eco_trunk_clean_0.odb
	$(call trunk_passes,eco,eco_trunk_clean,5_route.sdc,eco_2_clean,$(ECO_RESULTS))
	cp $(ECO_RESULTS)/eco_trunk_clean_$(lastword $(TRUNK_PASSES)).odb $(ECO_RESULTS)/eco_trunk_clean.odb
	-$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_detail.tcl NPML_DETAIL_IN=eco_trunk_clean.odb \
	  NPML_DETAIL_OUT=eco_routed.odb NPML_ROUTE_SDC=5_route.sdc RUN_LOG_NAME_STEM=eco_3_detail run > /dev/null
	test -f $(ECO_RESULTS)/eco_routed.odb
	-$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_repair.tcl NPML_REPAIR_IN=eco_routed.odb \
	  NPML_REPAIR_OUT=5_route.odb NPML_ROUTE_SDC=5_route.sdc RUN_LOG_NAME_STEM=eco_4_repair run > /dev/null
else
	-$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_1_timing run > /dev/null
	test -f $(ECO_RESULTS)/5_route.odb
	rm -f $(WORK_HOME)/reports/asap7/npml/eco/npml_eco_shift.txt
	-$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(EARLIER)/flow/scripts/eco_shift_report.tcl RUN_LOG_NAME_STEM=eco_2_shift run \
	  > /dev/null
	cat $(WORK_HOME)/reports/asap7/npml/eco/npml_eco_shift.txt
endif
	test -f $(ECO_RESULTS)/5_route.odb
	$(call finish_variant,eco,$(ECO_RESULTS),eco_3_via_patch,$(EARLIER))
	@touch $@

eco: $(STAMPS)/eco.done

# CHANGE
# A release by a functional ECO on the release before it. The new RTL is synthesized as the base was, and the
# registers, macro pins and ports whose input function changed are found against the earlier netlist. Their new
# cones are built in the earlier release's routed database, the dead gates go, and only the new cells are placed.
# Then only the nets whose pins changed are routed, the touched paths are repaired by swaps on the extracted route,
# the block is filled and finished as in the ECO stage, and every net's wire is compared with the earlier release's.
CHANGE_LIBS = $(sort $(filter-out %x1p% %DFFHQx4%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*))) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Fill with a filler in every free padding site first, so that no decap abuts a padded cell. The route step leaves
# the block without fill where it runs.
define fill_step
	rm -f $($(1)_RESULTS)/5_route_filled.odb
	-$($(1)_ORFS) RUN_SCRIPT=$($(1)_SCRIPTS)/fill_padding.tcl NPML_FILL_IN=5_route_base.odb \
	  NPML_FILL_SDC=6_final_base.sdc NPML_FILL_OUT=5_route_filled.odb \
	  RUN_LOG_NAME_STEM=$(1)_fill run > /dev/null
	test -f $($(1)_RESULTS)/5_route_filled.odb
	grep '^fill padding: ' $($(1)_LOGS)/$(1)_fill.log
	mv $($(1)_RESULTS)/5_route_filled.odb $($(1)_RESULTS)/5_route_base.odb
endef

# The stage for one release: its name, which is also its flow variant, the folder of its RTL, the earlier stage, the
# earlier release's synthesized netlist, the prefix of new cells, the folder of the release's flow and constraints,
# the stage's own scripts beyond the common ones, and whether a fill step follows the route.
define change_stage
$(1)_RESULTS = $$(WORK_HOME)/results/asap7/npml/$(1)
$(1)_LOGS = $$(WORK_HOME)/logs/asap7/npml/$(1)
$(1)_REPORTS = $$(WORK_HOME)/reports/asap7/npml/$(1)
$(1)_FILES = $$(addprefix $(2)/,$$(notdir $$(RTL_FILES)))
$(1)_ORFS = $$(call orfs_in,$(6)) FLOW_VARIANT=$(1)
$(1)_EARLIER = $$(WORK_HOME)/results/asap7/npml/$(3)
$(1)_SCRIPTS = $(6)/flow/scripts

$$(STAMPS)/$(1)_synth.sum: base-rtl FORCE
	$$(call content_sum,$$($(1)_FILES) $$(call change_synth_inputs,$(6)),$$($(1)_FILES))

$$(STAMPS)/$(1)_route.sum: $$(STAMPS)/$(3).done $$(STAMPS)/$(1)_synth.done FORCE
	$$(call content_sum,$$(call change_route_inputs,$(6),$(7)) $$(STAMPS)/$(3).sum $$(STAMPS)/$(1)_synth.sum)

$$(STAMPS)/$(1).sum: $$(STAMPS)/$(1)_route.done FORCE
	$$(call content_sum,$$(call change_inputs,$(6)) $$(STAMPS)/$(1)_route.sum)

$$(STAMPS)/$(1)_synth.done: $$(STAMPS)/$(1)_synth.sum
	$$($(1)_ORFS) VERILOG_FILES='$$($(1)_FILES)' do-yosys-canonicalize do-yosys do-1_synth
	@grep -E 'cells$$$$|Chip area' $$($(1)_REPORTS)/synth_stat.txt
	@touch $$@

$$(STAMPS)/$(1)_route.done: $$(STAMPS)/$(1)_route.sum
	rm -f $$@
	rm -rf $$($(1)_RESULTS)/cones $$(addprefix $$($(1)_RESULTS)/,6_final_base.odb change_placed.odb 5_route_base.odb)
	mkdir -p $$($(1)_RESULTS)/cones
	cp $$($(1)_EARLIER)/6_final.odb $$($(1)_RESULTS)/6_final_base.odb
	cp $$($(1)_EARLIER)/6_final.sdc $$($(1)_RESULTS)/6_final_base.sdc
	python3 $$($(1)_SCRIPTS)/eco_cones.py --liberty $$(CHANGE_LIBS) --base $(4) \
	  --new $$($(1)_RESULTS)/1_2_yosys.v --patch $$($(1)_RESULTS)/cones/patch.tcl \
	  --report $$($(1)_RESULTS)/cones/cones.txt --work $$($(1)_RESULTS)/cones --prefix $(5)
	-$$($(1)_ORFS) RUN_SCRIPT=$$($(1)_SCRIPTS)/eco_change.tcl NPML_CHANGE_IN=6_final_base.odb \
	  NPML_CHANGE_SDC=6_final_base.sdc NPML_CHANGE_PATCH=$$($(1)_RESULTS)/cones/patch.tcl \
	  NPML_CHANGE_OUT=change_placed.odb NPML_CHANGE_RECORD=$$($(1)_RESULTS)/cones/record.txt \
	  RUN_LOG_NAME_STEM=$(1)_patch run > /dev/null
	test -f $$($(1)_RESULTS)/change_placed.odb
	-$$($(1)_ORFS) RUN_SCRIPT=$$($(1)_SCRIPTS)/change_route.tcl NPML_CHANGE_IN=change_placed.odb \
	  NPML_CHANGE_SDC=6_final_base.sdc NPML_CHANGE_OUT=5_route_base.odb \
	  NPML_CHANGE_NEAR_NETS=$$($(1)_RESULTS)/cones/near_nets.txt RUN_LOG_NAME_STEM=$(1)_route run > /dev/null
	test -f $$($(1)_RESULTS)/5_route_base.odb
	test -f $$($(1)_RESULTS)/cones/near_nets.txt
	grep '^change route: ' $$($(1)_LOGS)/$(1)_route.log
	$$(if $(8),$$(call fill_step,$(1)))
	@touch $$@

$$(STAMPS)/$(1).done: $$(STAMPS)/$(1).sum
	rm -f $$@
	rm -rf $$(addprefix $$($(1)_RESULTS)/,5_route.odb 6_1_fill.odb 6_final.odb 6_final.gds) $$($(1)_RESULTS)/v1
	cp $$($(1)_RESULTS)/6_final_base.sdc $$($(1)_RESULTS)/5_route.sdc
	-$$($(1)_ORFS) RUN_SCRIPT=$$($(1)_SCRIPTS)/eco_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing run > /dev/null
	test -f $$($(1)_RESULTS)/5_route.odb
	grep '^eco timing: ' $$($(1)_LOGS)/$(1)_timing.log
	rm -f $$($(1)_REPORTS)/npml_eco_shift.txt
	-$$($(1)_ORFS) RUN_SCRIPT=$$($(1)_SCRIPTS)/eco_shift_report.tcl RUN_LOG_NAME_STEM=$(1)_shift run > /dev/null
	cat $$($(1)_REPORTS)/npml_eco_shift.txt
	$$(call finish_variant,$(1),$$($(1)_RESULTS),$(1)_via_patch,$(6))
	$$(OPENROAD_PYTHON) $$($(1)_SCRIPTS)/change_wires.py --base $$($(1)_RESULTS)/6_final_base.odb \
	  --new $$($(1)_RESULTS)/6_final.odb --near $$($(1)_RESULTS)/cones/near_nets.txt \
	  --record $$($(1)_RESULTS)/cones/wires.txt
	@touch $$@
endef

# Release 1.1 from release 1.0.1, release 1.1.1 from release 1.1, and release 1.1.2 from release 1.1.1. Release
# 1.1.2's route step also reads these.
CHANGE_1_1_2_SCRIPTS = flow/scripts/fill_padding.tcl

# Release 1.1 from release 1.0.1, release 1.1.1 from release 1.1, and release 1.1.2 from release 1.1.1
$(eval $(call change_stage,change,$(RTL_1_1),eco,$(RESULTS)/1_2_yosys.v,eco,$(EARLIER)))
$(eval $(call change_stage,change_1_1_1,$(RTL_1_1_1),change,$(change_RESULTS)/1_2_yosys.v,eco_1_1_1,$(EARLIER)))
$(eval $(call change_stage,change_1_1_2,$(PROJECT)/rtl,change_1_1_1,$(change_1_1_1_RESULTS)/1_2_yosys.v,eco_1_1_2,$(PROJECT),$(CHANGE_1_1_2_SCRIPTS),fill))

change-1.1: $(STAMPS)/change.done
change-1.1.1: $(STAMPS)/change_1_1_1.done
change: $(STAMPS)/change_1_1_2.done

# The cone finder must find the one register whose input gate was given the other function, and no other point.
CONES_TESTS = $(WORK_HOME)/tests/cones

test-eco-cones: $(STAMPS)/synth.done
	rm -rf $(CONES_TESTS)
	mkdir -p $(CONES_TESTS)
	python3 tests/cases/cone_gate_swapped.py $(RESULTS)/1_2_yosys.v $(CONES_TESTS)/swapped.v u_ring_node.fetch_hit
	python3 flow/scripts/eco_cones.py --liberty $(CHANGE_LIBS) --base $(RESULTS)/1_2_yosys.v --new $(CONES_TESTS)/swapped.v \
	  --patch $(CONES_TESTS)/patch.tcl --report $(CONES_TESTS)/cones.txt --work $(CONES_TESTS)
	grep -x 'changed points: 1' $(CONES_TESTS)/cones.txt
	grep -x '  cell u_ring_node.fetch_hit D' $(CONES_TESTS)/cones.txt

# The wire comparison must find an untouched net whose wire was moved by one track.
WIRES_TESTS = $(WORK_HOME)/tests/wires

test-change-wires: $(FINAL_STAMP)
	rm -rf $(WIRES_TESTS)
	mkdir -p $(WIRES_TESTS)
	$(OPENROAD_PYTHON) tests/cases/wire_moved.py $(FINAL_RESULTS)/6_final_base.odb $(FINAL_RESULTS)/6_final.odb \
	  $(WIRES_TESTS)/moved.odb $(FINAL_RESULTS)/cones/near_nets.txt | tee $(WIRES_TESTS)/moved.log
	moved=$$(sed -n 's/^wire moved: \([^ ]*\) by .*/\1/p' $(WIRES_TESTS)/moved.log) && test -n "$$moved" && \
	if $(OPENROAD_PYTHON) flow/scripts/change_wires.py --base $(FINAL_RESULTS)/6_final_base.odb \
	  --new $(WIRES_TESTS)/moved.odb --near $(FINAL_RESULTS)/cones/near_nets.txt --record $(WIRES_TESTS)/wires.txt \
	  > $(WIRES_TESTS)/check.log 2>&1; then \
	  echo "change wires passed a database in which the wire of $$moved was moved"; exit 1; fi && \
	grep -x 'change wires: other 1' $(WIRES_TESTS)/check.log && \
	sed -n '/^other /,/^[a-z]/p' $(WIRES_TESTS)/wires.txt | grep -x "  $$moved"

.PHONY: change change-1.1 test-eco-cones test-change-wires

# STAGE CHECKS
# Unconstrained endpoints, SDC names that match nothing, illegal macros or placement and unconnected supplies fail
# the stage. The flow's run target is used for its environment, and the verdict file carries the outcome.
define stage_checks
	rm -f $(REPORTS)/npml_checks_$(1).txt
	-$(ORFS) NPML_CHECK_STAGE=$(1) NPML_CHECK_ODB=$(2) RUN_SCRIPT=$(EARLIER)/flow/scripts/stage_checks.tcl \
	  RUN_LOG_NAME_STEM=npml_checks_$(1) run > /dev/null
	@cat $(REPORTS)/npml_checks_$(1).txt
	@grep -qx pass $(REPORTS)/npml_checks_$(1).txt
endef

# FLOORPLAN AND SCAN TARGETS
# The chains are traced on the global placement, before repair buffers their nets.
check-floorplan: $(STAMPS)/place_global_db.done
	NPML_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb NPML_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	  NPML_CONFIG=$(PROJECT)/flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed database with a metric pin moved to the west edge.
test-check-floorplan: $(STAMPS)/place_global_db.done
	@mkdir -p $(WORK_HOME)/tests
	echo 'read_db $(RESULTS)/3_3_place_gp.odb' > $(WORK_HOME)/tests/pin_moved_build.tcl
	echo 'source tests/cases/pin_moved.tcl' >> $(WORK_HOME)/tests/pin_moved_build.tcl
	echo 'write_db $(WORK_HOME)/tests/pin_moved.odb' >> $(WORK_HOME)/tests/pin_moved_build.tcl
	$(OPENROAD) $(WORK_HOME)/tests/pin_moved_build.tcl
	if NPML_PLACED_ODB=$(WORK_HOME)/tests/pin_moved.odb NPML_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	    NPML_CONFIG=$(PROJECT)/flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl > $(WORK_HOME)/tests/pin_moved.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; fi
	grep 'MISS: port bm_valid is on the west edge, expected east' $(WORK_HOME)/tests/pin_moved.log

# HAND-OFF VIEWS
# Abstract, timing models, netlist and parasitics for chip integration, one session a corner, and the SDC of each
# mode as read at the slow corner on its parasitics. The models must not be written from a mode file that reaches
# the project constraints past the run-time copy, since its driving cells and loads would then go into their arcs.
VIEWS = $(PROJECT)/build/views
VIEW_FILES = npml.lef npml_slow.lib npml_fast.lib npml.v npml_slow.spef npml_fast.spef npml_func.sdc npml_shift.sdc
VIEW_RUN = $(ORFS_NOW) RUN_SCRIPT=$(PROJECT)/scripts/views.tcl NPML_VIEW_ODB=$(FINAL_RESULTS)/6_final.odb

define view_run
	$(VIEW_RUN) NPML_VIEWS_DIR=$(VIEWS) RUN_LOG_NAME_STEM=npml_views_$(1) $(2) run > $(VIEWS)/logs/$(1).log 2>&1 \
	  || { grep -v STA-1212 $(VIEWS)/logs/$(1).log | tail -5; exit 1; }
endef

views: $(FINAL_STAMP)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/tests
	rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(call view_run,slow,NPML_VIEW_CORNER=slow NPML_VIEW_OUTPUTS='lib lef verilog')
	$(call view_run,fast,NPML_VIEW_CORNER=fast NPML_VIEW_OUTPUTS=lib)
	$(call view_run,func,NPML_VIEW_CORNER=slow NPML_VIEW_MODE=func NPML_VIEW_OUTPUTS=sdc \
	  NPML_VIEW_PARASITICS=$(VIEWS)/npml_slow.spef)
	$(call view_run,shift,NPML_VIEW_CORNER=slow NPML_VIEW_MODE=shift NPML_VIEW_OUTPUTS=sdc \
	  NPML_VIEW_PARASITICS=$(VIEWS)/npml_slow.spef)
	for file in $(VIEW_FILES); do test -s $(VIEWS)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	if $(VIEW_RUN) NPML_VIEWS_DIR=$(VIEWS)/tests RUN_LOG_NAME_STEM=npml_views_test NPML_VIEW_CORNER=slow \
	    NPML_VIEW_OUTPUTS=lib NPML_VIEW_PARASITICS=$(VIEWS)/npml_slow.spef \
	    NPML_VIEW_SDC=$(PROJECT)/tests/cases/views_root_sdc.sdc run > $(VIEWS)/tests/root_sdc.log 2>&1; then \
	  echo "views wrote a model from a mode file that sets driving cells and loads"; exit 1; fi
	grep 'views: the constraints as read still set [0-9]* driving cells and [0-9]* loads' $(VIEWS)/tests/root_sdc.log
	@ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES))

.PHONY: views

# HAND-OFF
# The package for chip integration, listed in MANIFEST.txt with the stage that wrote each file and the commit. It is
# gathered from files that are already built, so make handoff never runs the flow. The rule lists come from the
# routed database in a session of their own, with the kit as installed, and the abstract's pins are held to the
# database's block pins.
HANDOFF = $(PROJECT)/build/handoff
HANDOFF_WORK = $(WORK_HOME)/handoff
HANDOFF_TESTS = $(WORK_HOME)/tests/handoff
HANDOFF_ODB = $(FINAL_RESULTS)/6_final.odb
HANDOFF_VIEWS = npml.lef npml_slow.lib npml_fast.lib npml_slow.spef npml_fast.spef npml_func.sdc npml_shift.sdc
HANDOFF_RULES = $(addprefix flow/scripts/,clock_trunk.tcl cell_padding.tcl reserved_tracks.tcl pdn_stacks.tcl) \
  scripts/compliance_report.tcl
HANDOFF_REPORT = $(REPORTS)/npml_compliance.txt

# The compliance report is written again when it is older than the routed database.
$(HANDOFF_REPORT): $(HANDOFF_ODB)
	$(MAKE) --no-print-directory check-compliance

handoff: $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v $(HANDOFF_ODB) $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) \
    $(HANDOFF_REPORT)
	for file in $(HANDOFF_VIEWS); do \
	  test $(VIEWS)/$$file -nt $(HANDOFF_ODB) || { echo "handoff: $$file is older than the routed database"; exit 1; }; \
	done
	grep -qx 'compliance report: $(notdir $(HANDOFF_ODB)), judged as routed' $(HANDOFF_REPORT) \
	  || { echo "handoff: $(HANDOFF_REPORT) is not the report of the routed database"; exit 1; }
	grep -qx 'COMPLIANCE PASS' $(HANDOFF_REPORT) || { echo "handoff: the compliance report does not pass"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/rules $(HANDOFF_WORK)

	cp -p $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/npml.gds
	cp -p $(FINAL_RESULTS)/6_final.v $(HANDOFF)/npml.v
	cp -p $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF_REPORT) $(HANDOFF)
	cp $(HANDOFF_RULES) $(HANDOFF)/rules

	$(LAYOUT_ENV) NPML_ODB=$(HANDOFF_ODB) NPML_LISTS_DIR=$(HANDOFF)/rules NPML_WORK_DIR=$(HANDOFF_WORK) \
	  $(LAYOUT_OPENROAD) scripts/handoff_lists.tcl > $(HANDOFF_WORK)/lists.log 2>&1 || { tail -5 $(HANDOFF_WORK)/lists.log; exit 1; }
	grep -E '^handoff: ' $(HANDOFF_WORK)/lists.log

	NPML_ODB=$(HANDOFF_ODB) NPML_LEF=$(HANDOFF)/npml.lef $(LAYOUT_OPENROAD) scripts/check_abstract_pins.tcl \
	  > $(HANDOFF_WORK)/pins.log 2>&1 || { tail -20 $(HANDOFF_WORK)/pins.log; exit 1; }
	grep '^abstract pins: ' $(HANDOFF_WORK)/pins.log

	scripts/handoff_manifest.sh $(HANDOFF) $(PROJECT)

# The pin check must fail on the abstract with bm_valid moved along the east edge, and the manifest on a package with
# one file missing and one empty.
test-check-handoff: $(HANDOFF_ODB) $(VIEWS)/npml.lef $(HANDOFF)/MANIFEST.txt
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)
	python3 tests/cases/abstract_pin_moved.py $(VIEWS)/npml.lef $(HANDOFF_TESTS)/pin_moved.lef
	if NPML_ODB=$(HANDOFF_ODB) NPML_LEF=$(HANDOFF_TESTS)/pin_moved.lef $(LAYOUT_OPENROAD) scripts/check_abstract_pins.tcl \
	    > $(HANDOFF_TESTS)/pin_moved.log 2>&1; then \
	  echo "the pin check passed an abstract with bm_valid moved"; exit 1; fi
	grep '^MISS: bm_valid: position, abstract M4 east' $(HANDOFF_TESTS)/pin_moved.log
	grep -E '^abstract pins: 1 of [0-9]+ disagree' $(HANDOFF_TESTS)/pin_moved.log

	cp -rs $(HANDOFF) $(HANDOFF_TESTS)/package
	rm $(HANDOFF_TESTS)/package/MANIFEST.txt $(HANDOFF_TESTS)/package/npml_fast.lib
	rm $(HANDOFF_TESTS)/package/rules/npml_clock_trunk_nets.txt
	touch $(HANDOFF_TESTS)/package/rules/npml_clock_trunk_nets.txt
	if scripts/handoff_manifest.sh $(HANDOFF_TESTS)/package $(PROJECT) > $(HANDOFF_TESTS)/package.log 2>&1; then \
	  echo "the manifest passed a package with a file missing and one empty"; exit 1; fi
	grep -x 'handoff: missing or empty: npml_fast.lib rules/npml_clock_trunk_nets.txt' $(HANDOFF_TESTS)/package.log
	test ! -e $(HANDOFF_TESTS)/package/MANIFEST.txt

.PHONY: handoff test-check-handoff

# LAYOUT CHECKS
# The project's own counts of the manufacturability rules and of the layout targets that signoff does not measure.
# The rule scripts read the kit's LEFs, and the delay sessions one Liberty set each, as the flow expands them.
ROUTED_ODB ?= $(FINAL_RESULTS)/6_final.odb
COMPLIANCE_ODB ?= $(ROUTED_ODB)
COMPLIANCE_STAGE ?= routed
TARGETS_ODB ?= $(ROUTED_ODB)
TARGETS_SPEF_SLOW ?= $(FINAL_RESULTS)/6_final.spef
TARGETS_SPEF_FAST ?= $(FINAL_RESULTS)/6_final.spef
LAYOUT_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
orfs_value = $(shell $(ORFS_NOW) print-$(1) | sed -n 's/^$(1): //p')
LAYOUT_ENV = NPML_SCRIPTS=$(PROJECT)/flow/scripts \
  SC_LEF='$(call orfs_value,SC_LEF)' ADDITIONAL_LEFS='$(call orfs_value,ADDITIONAL_LEFS)'
TARGETS_ENV = $(LAYOUT_ENV) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NPML_FUNC_SDC=$(PROJECT)/constraints/npml_func.sdc \
  NPML_LIB_FILES_SLOW='$(call orfs_value,SLOW_LIB_FILES)' NPML_LIB_FILES_FAST='$(call orfs_value,FAST_LIB_FILES)' \
  NPML_SPEF_SLOW='$(TARGETS_SPEF_SLOW)' NPML_SPEF_FAST='$(TARGETS_SPEF_FAST)'

check-compliance: $(COMPLIANCE_ODB)
	$(LAYOUT_ENV) NPML_ODB=$(COMPLIANCE_ODB) NPML_STAGE=$(COMPLIANCE_STAGE) NPML_REPORT=$(REPORTS)/npml_compliance.txt \
	  $(LAYOUT_OPENROAD) scripts/compliance_report.tcl

check-targets: $(TARGETS_ODB)
	$(TARGETS_ENV) NPML_ODB=$(TARGETS_ODB) NPML_REPORT=$(REPORTS)/npml_targets.txt $(LAYOUT_OPENROAD) scripts/targets_report.tcl

# Each case is applied to a copy of the database and must fail the report on its own rule, with more violations
# than the database had. A placed database given as routed must fail as well.
COMPLIANCE_CASES = trunk_wire_m3:clock_trunk padding_abut:cell_padding padding_decap_abut:cell_padding \
  reserved_wire_m7:reserved_tracks
COMPLIANCE_TESTS = $(WORK_HOME)/tests/compliance

test-check-compliance: $(COMPLIANCE_ODB) $(PLACED_ODB)
	rm -rf $(COMPLIANCE_TESTS)
	mkdir -p $(COMPLIANCE_TESTS)
	-$(LAYOUT_ENV) NPML_ODB=$(COMPLIANCE_ODB) NPML_STAGE=$(COMPLIANCE_STAGE) NPML_REPORT=$(COMPLIANCE_TESTS)/base.txt \
	  $(LAYOUT_OPENROAD) scripts/compliance_report.tcl > $(COMPLIANCE_TESTS)/base.log 2>&1
	grep -E '^COMPLIANCE (PASS|FAIL)$$' $(COMPLIANCE_TESTS)/base.txt
	for entry in $(COMPLIANCE_CASES); do \
	  name=$${entry%%:*}; rule=$${entry#*:}; \
	  printf 'read_db %s\nsource tests/cases/%s.tcl\nwrite_db %s\n' $(COMPLIANCE_ODB) $$name $(COMPLIANCE_TESTS)/$$name.odb \
	    > $(COMPLIANCE_TESTS)/$${name}_build.tcl; \
	  $(LAYOUT_ENV) REPORTS_DIR=$(COMPLIANCE_TESTS) $(LAYOUT_OPENROAD) $(COMPLIANCE_TESTS)/$${name}_build.tcl \
	    > $(COMPLIANCE_TESTS)/$${name}_build.log 2>&1 || { echo "case $$name was not built"; exit 1; }; \
	  if $(LAYOUT_ENV) NPML_ODB=$(COMPLIANCE_TESTS)/$$name.odb NPML_STAGE=$(COMPLIANCE_STAGE) \
	      NPML_REPORT=$(COMPLIANCE_TESTS)/$$name.txt $(LAYOUT_OPENROAD) scripts/compliance_report.tcl \
	      > $(COMPLIANCE_TESTS)/$$name.log 2>&1; then \
	    echo "check-compliance passed case $$name"; exit 1; fi; \
	  before=$$(sed -n "s/^RULE $$rule: \([0-9]*\) violations$$/\1/p" $(COMPLIANCE_TESTS)/base.txt); \
	  after=$$(sed -n "s/^RULE $$rule: \([0-9]*\) violations$$/\1/p" $(COMPLIANCE_TESTS)/$$name.txt); \
	  if [ -z "$$before" ] || [ -z "$$after" ] || [ "$$after" -le "$$before" ]; then \
	    echo "case $$name: $$rule has $${after:-no count of} violations against $${before:-no count of} before"; exit 1; fi; \
	  echo "case $$name: $$rule from $$before to $$after violations, $$(tail -1 $(COMPLIANCE_TESTS)/$$name.txt)"; \
	done
	if $(LAYOUT_ENV) NPML_ODB=$(PLACED_ODB) NPML_STAGE=routed NPML_REPORT=$(COMPLIANCE_TESTS)/unrouted.txt \
	    $(LAYOUT_OPENROAD) scripts/compliance_report.tcl > $(COMPLIANCE_TESTS)/unrouted.log 2>&1; then \
	  echo "check-compliance passed a placed database given as routed"; exit 1; fi
	grep '^ERROR: no signal net has routing' $(COMPLIANCE_TESTS)/unrouted.txt

# Each case must turn its own item from PASS to FAIL. The delay sessions are left out here, so the report fails on
# them too, and each item is looked for by name in the list of failures.
TARGETS_CASES = slvt_share:slvt_share pin_moved:pin_sides
TARGETS_TESTS = $(WORK_HOME)/tests/targets

test-check-targets: $(TARGETS_ODB)
	rm -rf $(TARGETS_TESTS)
	mkdir -p $(TARGETS_TESTS)
	-$(TARGETS_ENV) NPML_CORNERS= NPML_ODB=$(TARGETS_ODB) NPML_REPORT=$(TARGETS_TESTS)/base.txt \
	  $(LAYOUT_OPENROAD) scripts/targets_report.tcl > $(TARGETS_TESTS)/base.log 2>&1
	grep '^TARGETS FAIL: insertion_delay$$' $(TARGETS_TESTS)/base.txt
	for entry in $(TARGETS_CASES); do \
	  name=$${entry%%:*}; item=$${entry#*:}; \
	  printf 'read_db %s\nsource tests/cases/%s.tcl\nwrite_db %s\n' $(TARGETS_ODB) $$name $(TARGETS_TESTS)/$$name.odb \
	    > $(TARGETS_TESTS)/$${name}_build.tcl; \
	  $(LAYOUT_ENV) $(LAYOUT_OPENROAD) $(TARGETS_TESTS)/$${name}_build.tcl > $(TARGETS_TESTS)/$${name}_build.log 2>&1 \
	    || { echo "case $$name was not built"; exit 1; }; \
	  if $(TARGETS_ENV) NPML_CORNERS= NPML_ODB=$(TARGETS_TESTS)/$$name.odb NPML_REPORT=$(TARGETS_TESTS)/$$name.txt \
	      $(LAYOUT_OPENROAD) scripts/targets_report.tcl > $(TARGETS_TESTS)/$$name.log 2>&1; then \
	    echo "check-targets passed case $$name"; exit 1; fi; \
	  grep -E "^TARGETS FAIL: (.*, )?$$item(,|$$)" $(TARGETS_TESTS)/$$name.txt || { echo "case $$name: $$item did not fail"; exit 1; }; \
	done

.PHONY: check-compliance check-targets test-check-compliance test-check-targets

# PADDING FILL
# The fill script runs on a copy of a database in a flow variant of its own and must leave every padded cell without
# a decap beside it. Its case locks a decap against a padded cell of the filled copy. remove_fillers keeps a locked
# spacer, so the script must stop on that decap and write no database.
FILL_ODB ?= $(RESULTS)/3_place.odb
FILL_SDC ?= $(RESULTS)/3_place.sdc
FILL_TESTS = $(WORK_HOME)/results/asap7/npml/fill_test
FILL_TEST_LOGS = $(WORK_HOME)/logs/asap7/npml/fill_test
FILL_RUN = $(ORFS_NOW) FLOW_VARIANT=fill_test RUN_SCRIPT=$(PROJECT)/flow/scripts/fill_padding.tcl

test-fill-padding:
	rm -rf $(FILL_TESTS) $(FILL_TEST_LOGS)
	mkdir -p $(FILL_TESTS)
	cp $(FILL_ODB) $(FILL_TESTS)/base.odb
	cp $(FILL_SDC) $(FILL_TESTS)/base.sdc
	-$(FILL_RUN) NPML_FILL_IN=base.odb NPML_FILL_OUT=base_filled.odb RUN_LOG_NAME_STEM=base run > /dev/null
	test -f $(FILL_TESTS)/base_filled.odb
	grep '^fill padding: .*, 0 padded cells with a decap beside them$$' $(FILL_TEST_LOGS)/base.log
	printf 'read_db %s\nsource tests/cases/fill_locked_decap.tcl\nwrite_db %s\n' $(FILL_TESTS)/base_filled.odb \
	  $(FILL_TESTS)/locked.odb > $(FILL_TESTS)/locked_build.tcl
	$(LAYOUT_ENV) REPORTS_DIR=$(FILL_TESTS) $(LAYOUT_OPENROAD) $(FILL_TESTS)/locked_build.tcl \
	  > $(FILL_TESTS)/locked_build.log 2>&1 || { echo "case fill_locked_decap was not built"; exit 1; }
	cp $(FILL_SDC) $(FILL_TESTS)/locked.sdc
	-$(FILL_RUN) NPML_FILL_IN=locked.odb NPML_FILL_OUT=locked_filled.odb RUN_LOG_NAME_STEM=locked run > /dev/null
	if [ -e $(FILL_TESTS)/locked_filled.odb ]; then \
	  echo "fill padding wrote a database with a locked decap in the padding"; exit 1; fi
	grep '^fill padding: .*, [1-9][0-9]* padded cells with a decap beside them$$' $(FILL_TEST_LOGS)/locked.log

.PHONY: test-fill-padding

# PICTURES
# The floorplan picture colours the cells of a placed or routed database by unit, from a table of its cells and
# nets that OpenROAD writes. The routed picture is drawn by the layout viewer, which needs a display, so it runs
# under xvfb-run when there is none.
PICTURE_ODB ?= $(FINAL_RESULTS)/6_final.odb
PICTURE_PNG ?= runs/npml_floorplan.png
PICTURE_ROUTED_PNG ?= runs/npml_routed.png
PICTURE_WORK = $(WORK_HOME)/picture
PYTHON_EXE ?= python3

define picture_table
	@mkdir -p $(PICTURE_WORK)
	NPML_PICTURE_ODB=$(PICTURE_ODB) NPML_PICTURE_TABLE=$(PICTURE_WORK)/cells.txt \
	  $(OPENROAD) scripts/floorplan_table.tcl > $(PICTURE_WORK)/table.log
endef

picture: $(PICTURE_ODB)
	$(picture_table)
	$(PYTHON_EXE) scripts/floorplan_picture.py $(PICTURE_WORK)/cells.txt $(PICTURE_PNG)

picture-routed: $(PICTURE_ODB)
	NPML_PICTURE_ODB=$(PICTURE_ODB) NPML_PICTURE_PNG=$(PICTURE_ROUTED_PNG) \
	  $(if $(DISPLAY),,xvfb-run -a) $(OPENROAD) scripts/layout_picture.tcl

# The picture must be refused for a database whose instance paths use another separator.
test-picture: $(PICTURE_ODB)
	$(picture_table)
	sed -f tests/cases/picture_separator.sed $(PICTURE_WORK)/cells.txt > $(PICTURE_WORK)/separator.txt
	rm -f $(PICTURE_WORK)/separator.png
	if $(PYTHON_EXE) scripts/floorplan_picture.py $(PICTURE_WORK)/separator.txt $(PICTURE_WORK)/separator.png \
	    > $(PICTURE_WORK)/separator.log 2>&1; then \
	  echo "floorplan picture drew a database with other instance paths"; exit 1; fi
	grep "^floorplan picture: units without registers \['FIRs', 'combiner'" $(PICTURE_WORK)/separator.log
	test ! -e $(PICTURE_WORK)/separator.png

.PHONY: picture picture-routed test-picture

# DRC WINDOWS
# Signoff's DRC reads 72 of the die's 360 windows a run, and --seed draws others. Each draw has a folder of its own,
# and the windows that the draws read are mapped from their clips onto the die's grid.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_DRAWS = build/signoff/npml $(addprefix build/signoff/drc_seed,$(DRC_SEEDS))

drc-draws: $(FINAL_STAMP)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) --out build/signoff/drc_seed$$seed \
	    > build/signoff/drc_seed$$seed.log 2>&1; tail -1 build/signoff/drc_seed$$seed.log; \
	done

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS)

# The map must fail on a clip moved half a window and on a folder without clips.
test-drc-windows:
	rm -rf $(WORK_HOME)/tests/drc_windows
	mkdir -p $(WORK_HOME)/tests/drc_windows/shifted/drc $(WORK_HOME)/tests/drc_windows/empty
	$(PYTHON_EXE) tests/cases/drc_window_shifted.py build/signoff/npml/drc/window0.gds \
	  $(WORK_HOME)/tests/drc_windows/shifted/drc/window0.gds
	if $(PYTHON_EXE) scripts/drc_windows.py $(WORK_HOME)/tests/drc_windows/shifted > $(WORK_HOME)/tests/drc_windows/shifted.log 2>&1; \
	then echo "drc windows mapped a shifted clip"; exit 1; fi
	grep 'clip does not fall on the grid' $(WORK_HOME)/tests/drc_windows/shifted.log
	if $(PYTHON_EXE) scripts/drc_windows.py $(WORK_HOME)/tests/drc_windows/empty > $(WORK_HOME)/tests/drc_windows/empty.log 2>&1; \
	then echo "drc windows mapped a folder without clips"; exit 1; fi
	grep 'no drc/window\*.gds' $(WORK_HOME)/tests/drc_windows/empty.log

.PHONY: drc-draws drc-windows test-drc-windows

# POWER BREAKDOWN
# signoff's power check leaves each instance's power at its typical corner in its folder. The tables split it by
# unit as the layout picture assigns cells, by clock gate, by buffer origin and by threshold voltage, and must
# agree with the check's own figures.
POWER_SIGNOFF ?= build/signoff/npml
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_ODB ?= $(FINAL_RESULTS)/6_final.odb
POWER_LIMITS ?= signoff/npml.limits.toml
POWER_OUT ?= build/power
POWER_INPUTS = --report $(POWER_SIGNOFF)/report.json --instances $(POWER_SIGNOFF)/power/instances.tsv \
  --activity $(POWER_SIGNOFF)/activity/activity.tcl --limits $(POWER_LIMITS) --config $(POWER_CONFIG) \
  --cells $(POWER_OUT)/cells.txt --clocks $(POWER_OUT)/clocks.txt

power-breakdown:
	@mkdir -p $(POWER_OUT)
	rm -f $(POWER_OUT)/cells.txt $(POWER_OUT)/clocks.txt
	NPML_PICTURE_ODB=$(POWER_ODB) NPML_PICTURE_TABLE=$(POWER_OUT)/cells.txt NPML_POWER_CLOCKS=$(POWER_OUT)/clocks.txt \
	  $(OPENROAD) scripts/power_clocks.tcl > $(POWER_OUT)/table.log 2>&1 \
	  || { tail -3 $(POWER_OUT)/table.log; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_INPUTS) --out $(POWER_OUT)

# The breakdown must refuse a power table without its leakage column, an activity file cut short and a window
# named by a figure that the run does not print.
POWER_TESTS = $(POWER_OUT)/tests

test-power-breakdown:
	rm -rf $(POWER_TESTS)
	mkdir -p $(POWER_TESTS)
	if python3 scripts/power_breakdown.py $(POWER_INPUTS) --instances tests/cases/power_no_leakage.tsv --out $(POWER_TESTS) \
	    > $(POWER_TESTS)/no_leakage.log 2>&1; then echo "power breakdown read a table without leakage"; exit 1; fi
	grep -x 'power breakdown: tests/cases/power_no_leakage.tsv: no column leakage_w' $(POWER_TESTS)/no_leakage.log
	head -n 1000 $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_TESTS)/activity_cut.tcl
	if python3 scripts/power_breakdown.py $(POWER_INPUTS) --activity $(POWER_TESTS)/activity_cut.tcl --out $(POWER_TESTS) \
	    > $(POWER_TESTS)/activity_cut.log 2>&1; then echo "power breakdown read an activity file cut short"; exit 1; fi
	grep 'activity_cut.tcl: no setter block after line 1000, so the file is cut short' $(POWER_TESTS)/activity_cut.log
	if python3 scripts/power_breakdown.py $(POWER_INPUTS) --config tests/cases/power_window_unknown.toml --out $(POWER_TESTS) \
	    > $(POWER_TESTS)/window_unknown.log 2>&1; then echo "power breakdown took a window from a figure the run lacks"; exit 1; fi
	grep 'run.log: no FIGURE sustained_begin_ns, which \[power\] from_ns names' $(POWER_TESTS)/window_unknown.log

.PHONY: power-breakdown test-power-breakdown

# POWER WINDOWS
# Release 1.1.1's power and static drop in the read, idle and whole windows, each by its own configuration into its
# own folder, and the breakdown of each. Release 1.1.1 fails the IR check in the read windows, so a run counts here
# when its power check passed and its IR check gave a figure. Two jobs each, side by side.
POWER_WINDOWS = read read_no_offset idle idle_no_offset whole

power-windows:
	@for window in $(POWER_WINDOWS); do \
	  ( signoff run signoff/npml_1_1_1_$$window.toml --only power,ir -j 2 --out build/signoff/window_$$window \
	      > build/signoff/window_$$window.log 2>&1 ) & \
	done; wait
	$(MAKE) --no-print-directory power-windows-report

power-windows-report:
	@for window in $(POWER_WINDOWS); do \
	  grep -q '^PASS  power' build/signoff/window_$$window.log \
	    && grep -q '^\(PASS\|FAIL\)  ir' build/signoff/window_$$window.log \
	    || { echo "power windows: $$window gave no power or no drop"; tail -5 build/signoff/window_$$window.log; exit 1; }; \
	  grep -h '^\(PASS\|FAIL\)  ir\|drop/\|^figures' build/signoff/window_$$window.log | sed "s/^/$$window: /"; \
	  $(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=build/signoff/window_$$window \
	    POWER_CONFIG=signoff/npml_1_1_1_$$window.toml POWER_OUT=build/power/$$window || exit 1; \
	done

.PHONY: power-windows power-windows-report

# CLOCK GATE ESTIMATE
# Release 1.2's clock gates (flow/clock_gates.tsv) priced on release 1.1.1's routed database in each window of the
# power check: the registers' clocked power, their enables' duty and the saving.
GATING_WINDOWS ?= read=build/signoff/window_read idle=build/signoff/window_idle
GATING_INPUTS = --gates flow/clock_gates.tsv --cells $(POWER_OUT)/cells.txt --clocks $(POWER_OUT)/clocks.txt \
  $(addprefix --window ,$(GATING_WINDOWS))

gating-estimate:
	python3 scripts/gating_estimate.py $(GATING_INPUTS) --out $(POWER_OUT)/gating_estimate.txt

# The estimate must refuse a gate whose stated register count its pattern does not match.
test-gating-estimate:
	mkdir -p $(POWER_TESTS)
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "pair_out" { $$5 = $$5 + 1 } { print }' flow/clock_gates.tsv \
	  > $(POWER_TESTS)/gates_count.tsv
	if python3 scripts/gating_estimate.py $(GATING_INPUTS) --gates $(POWER_TESTS)/gates_count.tsv \
	    --out $(POWER_TESTS)/gates_count.txt > $(POWER_TESTS)/gates_count.log 2>&1; then \
	  echo "gating estimate took a gate with a wrong register count"; exit 1; fi
	grep 'gate pair_out: its pattern matches 383 instances, the table says 384' $(POWER_TESTS)/gates_count.log

.PHONY: gating-estimate test-gating-estimate

# IR DROP MAP
# The worst static drop in each square micron, from the pins' voltages that signoff's ir check leaves, drawn black
# at the limit of 3% of the typical supply. It takes the cell table that power-breakdown writes.
IR_SIGNOFF ?= $(POWER_SIGNOFF)
IR_MAP ?= build/power/ir_map.png
IR_TESTS = $(POWER_OUT)/tests

ir-map:
	python3 scripts/ir_map.py --voltage $(IR_SIGNOFF)/ir/VDD.voltage.csv --voltage $(IR_SIGNOFF)/ir/VSS.voltage.csv \
	  --cells $(POWER_OUT)/cells.txt --volts 0.7 --scale-mv 21 --out $(IR_MAP)

# The map must refuse a voltage file with a line cut short.
test-ir-map:
	mkdir -p $(IR_TESTS)
	cp tests/cases/ir_voltage_short_line.csv $(IR_TESTS)/VDD.voltage.csv
	if python3 scripts/ir_map.py --voltage $(IR_TESTS)/VDD.voltage.csv --cells $(POWER_OUT)/cells.txt --scale-mv 21 \
	    --out $(IR_TESTS)/short_line.png > $(IR_TESTS)/short_line.log 2>&1; then echo "ir map read a line cut short"; exit 1; fi
	grep 'VDD.voltage.csv: line 3 has 5 fields' $(IR_TESTS)/short_line.log

.PHONY: ir-map test-ir-map

# GRID TRIAL
# Static drop of the final routed database in the read window, with the grid over the south SRAMs changed in
# memory: base is the grid as built, A adds M9 straps at half pitch over the SRAMs, B makes every SRAM stack two-cut
# and C also the rail stacks in the south pin channels. A to C feed the new straps as well. C0 is C fed at release
# 1.1.1's straps only, and D adds V8 arrays from each new strap to the M8 straps of its net that it crosses, fed the
# same way. E is D with M8 bridges over the south SRAMs from each new strap to the nearest straps as read of its net.
# The database on disk is never written, and GRID_SAVE=1 keeps each changed one beside its results.
GRID_ODB ?= $(FINAL_RESULTS)/6_final.odb
GRID_POWER ?= build/signoff/window_read/power/instances.tsv
GRID_OUT ?= build/grid_trial
GRID_VARIANTS ?= base A B C C0 D E
GRID_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
GRID_PYTHON = openroad -python -no_splash -threads 1
# New straps as wide as the core straps (0.8 um), or GRID_STRAP_WIDTH database units (760 for release 1.2's straps).
GRID_STRAP_WIDTH ?= 0
GRID_ENV = GRID_ODB=$(GRID_ODB) GRID_POWER=$(GRID_POWER) GRID_STRAP_WIDTH=$(GRID_STRAP_WIDTH)

grid-trial:
	@mkdir -p $(GRID_OUT)
	for variant in $(GRID_VARIANTS); do \
	  $(GRID_ENV) GRID_VARIANT=$$variant GRID_DIR=$(GRID_OUT)/$$variant $(GRID_OPENROAD) scripts/grid_trial.tcl \
	    > $(GRID_OUT)/$$variant.log 2>&1 || { tail -5 $(GRID_OUT)/$$variant.log; exit 1; }; \
	  $(GRID_PYTHON) scripts/grid_trial.py conflicts --odb $(GRID_ODB) --shapes $(GRID_OUT)/$$variant/new_shapes.tsv \
	    --out $(GRID_OUT)/$$variant/conflicts.tsv >> $(GRID_OUT)/$$variant.log 2>&1 \
	    || { tail -5 $(GRID_OUT)/$$variant.log; exit 1; }; \
	done
	python3 scripts/grid_trial.py table $(foreach variant,$(GRID_VARIANTS),$(GRID_OUT)/$(variant)/summary.tsv) \
	  > $(GRID_OUT)/table.md

# The trial must refuse a missing power table, a table without total_w and an instance that the database lacks.
# The table must refuse a summary cut short, and the conflict count a shape list with a line cut short.
# GRID_COLUMN_OFFSET moves the new stack columns off their fitted tracks, onto a reserved M7 track (128), onto the
# old stacks of the same net (1280) and of the other net (2560), out of half of each strap (400) and away from the
# SRAMs (100000). A stack rebuilt without its old shapes removed must be refused as well, which the case file
# makes by turning shape deletion into nothing. D with its M8 arrays left out (GRID_SKIP_ARRAYS=1) must be refused
# for new straps that reach no fed strap, and E with its bridges left out (GRID_SKIP_BRIDGES=1) for new straps that
# no bridge joins to a fed strap, although D's arrays still feed them from the row above.
GRID_TESTS = $(GRID_OUT)/tests
GRID_CASE = $(GRID_OPENROAD) scripts/grid_trial.tcl

test-grid-trial:
	rm -rf $(GRID_TESTS)
	mkdir -p $(GRID_TESTS)
	if $(GRID_ENV) GRID_POWER=$(GRID_TESTS)/none.tsv GRID_VARIANT=base GRID_DIR=$(GRID_TESTS)/missing $(GRID_CASE) \
	    > $(GRID_TESTS)/missing.log 2>&1; then echo "grid trial ran without its power table"; exit 1; fi
	grep 'grid trial: .*/none.tsv not found' $(GRID_TESTS)/missing.log
	sed '1s/total_w/total_mw/' $(GRID_POWER) > $(GRID_TESTS)/no_total.tsv
	if $(GRID_ENV) GRID_POWER=$(GRID_TESTS)/no_total.tsv GRID_VARIANT=base GRID_DIR=$(GRID_TESTS)/no_total $(GRID_CASE) \
	    > $(GRID_TESTS)/no_total.log 2>&1; then echo "grid trial read a power table without total_w"; exit 1; fi
	grep 'no_total.tsv has no total_w column' $(GRID_TESTS)/no_total.log
	{ cat $(GRID_POWER); printf 'u_missing\tBUFx2_ASAP7_75t_R\t0\t0\t0\t1e-06\n'; } > $(GRID_TESTS)/extra.tsv
	if $(GRID_ENV) GRID_POWER=$(GRID_TESTS)/extra.tsv GRID_VARIANT=base GRID_DIR=$(GRID_TESTS)/extra $(GRID_CASE) \
	    > $(GRID_TESTS)/extra.log 2>&1; then echo "grid trial took an instance that the database lacks"; exit 1; fi
	grep 'grid trial: 1 instances of .*extra.tsv are not in .*, the first u_missing' $(GRID_TESTS)/extra.log
	if $(GRID_ENV) GRID_COLUMN_OFFSET=128 GRID_VARIANT=A GRID_DIR=$(GRID_TESTS)/reserved $(GRID_CASE) \
	    > $(GRID_TESTS)/reserved.log 2>&1; then echo "grid trial put stacks on reserved tracks"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* new shapes on reserved tracks' $(GRID_TESTS)/reserved.log
	if $(GRID_ENV) GRID_COLUMN_OFFSET=1280 GRID_VARIANT=A GRID_DIR=$(GRID_TESTS)/same_net $(GRID_CASE) \
	    > $(GRID_TESTS)/same_net.log 2>&1; then echo "grid trial put cuts on cuts"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* new cuts within cut spacing of another cut' $(GRID_TESTS)/same_net.log
	if $(GRID_ENV) GRID_COLUMN_OFFSET=2560 GRID_VARIANT=A GRID_DIR=$(GRID_TESTS)/other_net $(GRID_CASE) \
	    > $(GRID_TESTS)/other_net.log 2>&1; then echo "grid trial shorted the nets"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* new shapes within spacing of the other net' $(GRID_TESTS)/other_net.log
	if $(GRID_ENV) GRID_COLUMN_OFFSET=400 GRID_VARIANT=B GRID_DIR=$(GRID_TESTS)/one_cut $(GRID_CASE) \
	    > $(GRID_TESTS)/one_cut.log 2>&1; then echo "grid trial left stacks with one cut"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* stacks with one cut' $(GRID_TESTS)/one_cut.log
	if $(GRID_ENV) GRID_COLUMN_OFFSET=100000 GRID_VARIANT=A GRID_DIR=$(GRID_TESTS)/one_strap $(GRID_CASE) \
	    > $(GRID_TESTS)/one_strap.log 2>&1; then echo "grid trial left SRAMs on one strap"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* SRAM supplies reached by fewer than two straps' $(GRID_TESTS)/one_strap.log
	if $(GRID_ENV) GRID_VARIANT=B GRID_DIR=$(GRID_TESTS)/keep_old $(GRID_OPENROAD) tests/cases/grid_keep_old_stacks.tcl \
	    > $(GRID_TESTS)/keep_old.log 2>&1; then echo "grid trial kept the old stacks"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* shapes left at the places of rebuilt stacks' $(GRID_TESTS)/keep_old.log
	if $(GRID_ENV) GRID_SKIP_ARRAYS=1 GRID_VARIANT=D GRID_DIR=$(GRID_TESTS)/unfed $(GRID_CASE) \
	    > $(GRID_TESTS)/unfed.log 2>&1; then echo "grid trial left new straps unfed"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* new straps without a path to a fed strap' $(GRID_TESTS)/unfed.log
	if $(GRID_ENV) GRID_SKIP_BRIDGES=1 GRID_VARIANT=E GRID_DIR=$(GRID_TESTS)/unbridged $(GRID_CASE) \
	    > $(GRID_TESTS)/unbridged.log 2>&1; then echo "grid trial left new straps without bridges"; exit 1; fi
	grep -E 'Error: .* [1-9][0-9]* new straps not bridged to a fed strap on both sides over their SRAM' \
	  $(GRID_TESTS)/unbridged.log
	grep 'grid trial: 0 new straps without a path to a fed strap' $(GRID_TESTS)/unbridged.log
	mkdir -p $(GRID_TESTS)/short
	head -n 3 $(GRID_OUT)/base/summary.tsv > $(GRID_TESTS)/short/summary.tsv
	cp $(GRID_OUT)/base/conflicts.tsv $(GRID_TESTS)/short/
	if python3 scripts/grid_trial.py table $(GRID_TESTS)/short/summary.tsv > $(GRID_TESTS)/short.log 2>&1; then \
	  echo "grid trial table read a summary cut short"; exit 1; fi
	grep 'grid trial: .*short/summary.tsv: no line for worst VSS all' $(GRID_TESTS)/short.log
	if $(GRID_PYTHON) scripts/grid_trial.py conflicts --odb $(GRID_ODB) --shapes tests/cases/grid_shape_short_line.tsv \
	    --out $(GRID_TESTS)/short_conflicts.tsv > $(GRID_TESTS)/short_shapes.log 2>&1; then \
	  echo "grid trial conflicts read a shape line cut short"; exit 1; fi
	grep 'grid_shape_short_line.tsv: line 1 is not a net, a layer and a box' $(GRID_TESTS)/short_shapes.log

.PHONY: grid-trial test-grid-trial

# SCAN SHIFT
# Each chain is traced in the database's netlist, then shifted through in a gate-level simulation at 100 MHz.
NPML_SCAN_ODB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_SHIFT_WORK = $(WORK_HOME)/scan_shift
SCAN_CASES = $(SCAN_SHIFT_WORK)/cases

check-scan-shift:
	scripts/scan_shift.sh $(NPML_SCAN_ODB) $(SCAN_SHIFT_WORK)/check

# The check must fail on a chain that skips 199 flops, on a clock gate whose test enable is tied low, which only the
# simulation sees, and on a bypassed lockup latch, which only the run with clk behind ring_clk sees. The three
# cases run side by side. The skipped chain must come out 199 cycles early and the bypassed latch one cycle early,
# against the chain length that the check expects, since an RTL change moves the lengths.
test-check-scan-shift:
	@mkdir -p $(SCAN_CASES)
	for case in scan_chain_broken scan_gate_blocked scan_lockup_bypassed; do \
	  printf 'read_db %s\nsource tests/cases/%s.tcl\nwrite_db %s\n' $(NPML_SCAN_ODB) $$case $(SCAN_CASES)/$$case.odb \
	    > $(SCAN_CASES)/$$case.tcl; \
	  $(OPENROAD) $(SCAN_CASES)/$$case.tcl > $(SCAN_CASES)/$$case.build.log 2>&1 || exit 1; \
	  scripts/scan_shift.sh $(SCAN_CASES)/$$case.odb $(SCAN_CASES)/$$case > $(SCAN_CASES)/$$case.log 2>&1 & \
	done; wait
	grep '^scan shift: FAIL' $(SCAN_CASES)/scan_chain_broken.log
	lengths=$$(sed -n 's/^chain  5: FAIL, expected length \([0-9]*\)\( to \([0-9]*\)\)\{0,1\},.*/\1 \3/p' \
	  $(SCAN_CASES)/scan_chain_broken.log); set -- $$lengths; test -n "$$1" && \
	grep -E "^chain  5: FAIL, .*scan_out\[5\] carries scan_in\[5\] after ($$(($$1 - 199))|$$(($${2:-$$1} - 199))) cycles" \
	  $(SCAN_CASES)/scan_chain_broken.log
	grep '^scan shift: FAIL' $(SCAN_CASES)/scan_gate_blocked.log
	grep -x 'scan trace: passed' $(SCAN_CASES)/scan_gate_blocked.log
	grep -E '^chain +[0-9]+: FAIL, .*scan_out\[[0-9]+\] is X or Z' $(SCAN_CASES)/scan_gate_blocked.log
	grep '^scan shift: FAIL' $(SCAN_CASES)/scan_lockup_bypassed.log
	length=$$(sed -n 's/^clk late: chain  0: FAIL, expected length \([0-9]*\),.*/\1/p' $(SCAN_CASES)/scan_lockup_bypassed.log); \
	test -n "$$length" && \
	grep -E "^clk late: chain  0: FAIL, .*scan_out\[0\] carries scan_in\[0\] after $$(($$length - 1)) cycles" \
	  $(SCAN_CASES)/scan_lockup_bypassed.log

.PHONY: check-scan-shift test-check-scan-shift

# RESET FROM AN UNKNOWN STATE
# Icarus runs the RTL from an all-X start, as it is and with every clock gate shut through the reset.
RESET_X_WORK = build/tb/reset_x

check-reset-x:
	bash scripts/reset_x_sim.sh -o $(RESET_X_WORK)

# The check must fail on a copy of the RTL whose bm_valid register has lost its reset.
test-check-reset-x:
	rm -rf $(RESET_X_WORK)_bad
	mkdir -p $(RESET_X_WORK)_bad
	cp -r rtl $(RESET_X_WORK)_bad/rtl
	sed -i -f tests/cases/bm_valid_no_reset.sed $(RESET_X_WORK)_bad/rtl/npml.sv
	! cmp -s rtl/npml.sv $(RESET_X_WORK)_bad/rtl/npml.sv
	if bash scripts/reset_x_sim.sh -r $(RESET_X_WORK)_bad/rtl -o $(RESET_X_WORK)_bad \
	    > $(RESET_X_WORK)_bad/run.log 2>&1; then \
	  echo "check-reset-x passed a bm_valid register without reset"; exit 1; fi
	grep '^FAIL at .*: bm_valid unknown after reset' $(RESET_X_WORK)_bad/run.log
	test $$(grep -c '^reset-x [a-z_]*: exit code 1 ' $(RESET_X_WORK)_bad/run.log) -eq 2

.PHONY: check-reset-x test-check-reset-x

# RESET PATHS TO SRAM ENABLES
# Yosys flattens the RTL after proc, and a path through logic from an asynchronously asserted reset to an SRAM's
# enable, write enable or write mask fails the check. A clock gate's enable that a reset reaches is only listed.
RESET_ENABLES_WORK = build/reset_enables
RESET_ENABLES_CASE = $(RESET_ENABLES_WORK)_case

check-reset-enables:
	bash scripts/reset_enables.sh -o $(RESET_ENABLES_WORK)

# The check must fail on a copy of the RTL whose zone loader clears the SRAM enables during the reset, and name the
# four ce_in pins. It must also refuse to run without Yosys and on netlists with a kit latch, without a register
# that resets asynchronously and without SRAMs.
test-check-reset-enables:
	rm -rf $(RESET_ENABLES_CASE)
	mkdir -p $(RESET_ENABLES_CASE)
	cp -r rtl $(RESET_ENABLES_CASE)/rtl
	sed -i -f tests/cases/zone_enable_reset.sed $(RESET_ENABLES_CASE)/rtl/npml_zone_loader.sv
	! cmp -s rtl/npml_zone_loader.sv $(RESET_ENABLES_CASE)/rtl/npml_zone_loader.sv
	if bash scripts/reset_enables.sh -r $(RESET_ENABLES_CASE)/rtl -o $(RESET_ENABLES_CASE) \
	    > $(RESET_ENABLES_CASE)/run.log 2>&1; then \
	  echo "check-reset-enables passed zone SRAM enables cleared by the reset"; exit 1; fi
	for zone in 0 1 2 3; do \
	  grep -F ": u_core_reset.release_stable to u_coeff.gen_zone[$$zone].u_sram.u_macro.ce_in" \
	    $(RESET_ENABLES_CASE)/run.log || exit 1; \
	done
	grep '^reset enables: FAIL, [0-9]* paths reach' $(RESET_ENABLES_CASE)/run.log
	! YOSYS=yosys_missing bash scripts/reset_enables.sh -o $(RESET_ENABLES_CASE)/no_yosys \
	  > $(RESET_ENABLES_CASE)/no_yosys.log 2>&1
	grep -x 'reset enables: FAIL, yosys_missing not found' $(RESET_ENABLES_CASE)/no_yosys.log
	python3 tests/cases/reset_enables_netlists.py $(RESET_ENABLES_CASE)/npml.json $(RESET_ENABLES_CASE)/netlists
	for netlist in kit_latch no_async_flops no_srams; do \
	  ! python3 scripts/reset_enables.py $(RESET_ENABLES_CASE)/netlists/$$netlist.json --design design.json \
	    --memories 14 > $(RESET_ENABLES_CASE)/$$netlist.log 2>&1 || exit 1; \
	done
	grep -x 'reset enables: FAIL, cell types .*: DHLx1_ASAP7_75t_R' $(RESET_ENABLES_CASE)/kit_latch.log
	grep -x 'reset enables: FAIL, no flop with an asynchronous reset or set in the netlist' \
	  $(RESET_ENABLES_CASE)/no_async_flops.log
	grep -x 'reset enables: FAIL, 0 SRAM instances found, expected 14' $(RESET_ENABLES_CASE)/no_srams.log

.PHONY: check-reset-enables test-check-reset-enables

# CORE RESET WITH CLK STOPPED
# The bench steps clk_stop_reset and clk_stop_reset_busy must fail on a copy of the RTL whose ring node keeps its
# ready flag through rst_n, as in release 1.1.1. The binary exits 0 after BENCH FAIL, so its log is judged instead.
CLK_STOP_WORK = build/tb/clk_stop_reset

test-clk-stop-reset:
	rm -rf $(CLK_STOP_WORK)
	mkdir -p $(CLK_STOP_WORK)
	cp -r rtl $(CLK_STOP_WORK)/rtl
	sed -i -f tests/cases/ring_ready_no_core_reset.sed $(CLK_STOP_WORK)/rtl/npml_ring_node.sv
	! cmp -s rtl/npml_ring_node.sv $(CLK_STOP_WORK)/rtl/npml_ring_node.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module npml_tb \
	  --Mdir $(CLK_STOP_WORK)/obj -o bench $(CLK_STOP_WORK)/rtl/*.sv tb/models/*.v $(KIT_SEQ_MODEL) \
	  tb/npml_model_pkg.sv tb/npml_tb.sv > $(CLK_STOP_WORK)/build.log 2>&1
	for step in clk_stop_reset clk_stop_reset_busy; do \
	  timeout 120 $(CLK_STOP_WORK)/obj/bench +test=$$step +seed=1 < /dev/null > $(CLK_STOP_WORK)/$$step.log 2>&1; \
	  if grep -q '^BENCH PASS' $(CLK_STOP_WORK)/$$step.log; then echo "$$step passed a ring node blind to rst_n"; exit 1; fi; \
	done
	grep -E '^BENCH FAIL cycle [0-9]+: WRITE with clk stopped, COMMAND byte [0-9]+ ring_clk edges into a core reset, answered ACK 1 BUSY 0$$' \
	  $(CLK_STOP_WORK)/clk_stop_reset.log
	grep -E '^BENCH FAIL cycle [0-9]+: (WRITE|READ) of ZONE with clk stopped, COMMAND byte [0-9]+ ring_clk edges into a core reset of (40|80) ns before the frames, answered ACK 1 BUSY 0$$' \
	  $(CLK_STOP_WORK)/clk_stop_reset_busy.log

.PHONY: test-clk-stop-reset

# WRAPPERS
# The clock gate's kit cell is read from the installed kit, whose own warnings are waived by flow/verilator_kit.vlt.
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WRAPPERS = $(wildcard rtl/npml_sram_*.sv) rtl/npml_clock_gate.sv rtl/npml_reset_sync.sv rtl/npml_sync.sv

lint:
	for wrapper in $(WRAPPERS); do \
	  verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module $$(basename $$wrapper .sv) \
	    flow/verilator_kit.vlt $$wrapper tb/models/*.v $(KIT_SEQ_MODEL) || exit 1; \
	  iverilog -g2012 -o /dev/null -s $$(basename $$wrapper .sv) $$wrapper tb/models/*.v $(KIT_SEQ_MODEL) 2>&1 \
	    | grep -v 'sorry: ifnone'; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# SIGN-OFF
# The whole flow to GDS, the signoff command on the routed database in both modes, and the project's own checks of
# what the command does not measure. Every step runs, and the target fails if any of them failed. The signoff run
# applies the release bars, so an open item fails it, and holds the main figures to runs/signoff.csv. After a change
# that moves them, signoff-record writes the file again in a run of its own, since a release run can't record.
SIGNOFF_STEPS = signoff-run power-breakdown test-power-breakdown check-floorplan check-compliance test-check-compliance \
  test-fill-padding check-targets test-check-targets check-scan-shift test-check-scan-shift test-scan-shift check-reset-x \
  test-check-reset-x check-reset-enables test-check-reset-enables test-eco-cones $(CHANGE_CHECKS) views handoff \
  test-check-handoff

signoff-run: $(FINAL_STAMP)
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/npml

signoff-record: $(FINAL_STAMP)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/record

signoff: $(FINAL_STAMP)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed: $(SIGNOFF_STEPS)"

.PHONY: signoff signoff-run signoff-record

# LOCKSTEP
# The RTL runs beside a copy of itself whose modules carry the prefix ref_, both on one seeded random stimulus
# through the pins, and every output port of the two is compared at every edge of both clocks. A clock gate must
# change no port in any cycle, so gated RTL is checked against this release's by LOCKSTEP_CANDIDATE.
LOCKSTEP_WORK = build/tb/lockstep
LOCKSTEP_CASE = lockstep_gate_metric_valid
LOCKSTEP_ALIGNER_CASE = lockstep_aligner_word_read
LOCKSTEP_SHORT = 500000
LOCKSTEP_CYCLES ?= 4000000
LOCKSTEP_SEED ?= 2
LOCKSTEP_REFERENCE ?= rtl
LOCKSTEP_CANDIDATE ?= rtl

# The short form must also fail on a copy whose metric valid pipe is gated by the valid that loads it, so that the
# pipe holds its ones through a gap. That copy must reach its run and stop at a bm_valid difference. It must fail
# too on a copy whose delay memories are read only when a word's address first appears, which misses the first
# cycle of a skew written in mid-word (design review R62).
test-lockstep:
	bash tests/run_lockstep.sh -n $(LOCKSTEP_SHORT) -s 1 -o $(LOCKSTEP_WORK)
	mkdir -p $(LOCKSTEP_WORK)_case
	if bash tests/run_lockstep.sh -n $(LOCKSTEP_SHORT) -s 1 -p tests/cases/$(LOCKSTEP_CASE).patch \
	    -o $(LOCKSTEP_WORK)_case > $(LOCKSTEP_WORK)_case/lockstep.log 2>&1; then \
	  cat $(LOCKSTEP_WORK)_case/lockstep.log; echo "lockstep passed a gated metric valid pipe"; exit 1; fi
	grep -E '^LOCKSTEP FAIL at clk cycle [0-9]+ .*: bm_valid candidate 0x[01], reference 0x[01]$$' \
	  $(LOCKSTEP_WORK)_case/lockstep.log
	tail -n 1 $(LOCKSTEP_WORK)_case/lockstep.log | grep -E '^lockstep: FAIL, [0-9]+ of $(LOCKSTEP_SHORT) clk cycles'
	mkdir -p $(LOCKSTEP_WORK)_aligner
	if bash tests/run_lockstep.sh -n $(LOCKSTEP_SHORT) -s 1 -p tests/cases/$(LOCKSTEP_ALIGNER_CASE).patch \
	    -o $(LOCKSTEP_WORK)_aligner > $(LOCKSTEP_WORK)_aligner/lockstep.log 2>&1; then \
	  cat $(LOCKSTEP_WORK)_aligner/lockstep.log; echo "lockstep passed delay memories read once a word"; exit 1; fi
	grep -E '^LOCKSTEP FAIL at clk cycle [0-9]+ .*: (bm_valid|bm_metric|tr_[a-z_]+) candidate' \
	  $(LOCKSTEP_WORK)_aligner/lockstep.log

lockstep:
	bash tests/run_lockstep.sh -n $(LOCKSTEP_CYCLES) -s $(LOCKSTEP_SEED) -r $(LOCKSTEP_REFERENCE) \
	  -c $(LOCKSTEP_CANDIDATE) -o $(LOCKSTEP_WORK)_long

.PHONY: test-lockstep lockstep

# CONTINUOUS INTEGRATION
# Two tracks run side by side. The flow track stops at its first failing step, since each step needs the one before.
# The side track shares no input with the flow, and each of its steps runs whatever the one before gave.
PLACED_ODB = $(RESULTS)/3_5_place_dp.odb
GLOBAL_PLACED_ODB = $(RESULTS)/3_3_place_gp.odb
TEST_STEPS = synth floorplan-db test-placed
TEST_SIDE_STEPS = test-release-patch test-function check-reset-x test-check-reset-x check-reset-enables \
  test-check-reset-enables test-clk-stop-reset test-ring-chain test-lockstep
TEST_SIDE_LOG = build/signoff/side.log
# Eight jobs leave synthesis's one ABC thread more of the machine, and the track still ends inside synthesis.
TEST_SIDE_JOBS ?= 8

floorplan-db: $(STAMPS)/floorplan_db.done

test-placed:
	$(MAKE) --no-print-directory -j4 -O place-global check-floorplan test-check-floorplan test-early

test-function:
	signoff lock
	signoff run $(CURRENT_CONFIG) --only lock,design,bench,coverage,mutants -j $(TEST_SIDE_JOBS) --out build/signoff/function

test-early: $(STAMPS)/place_global_db.done
	signoff run signoff/npml.toml --early $(GLOBAL_PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

test-ring-chain:
	sh tests/run_ring_chain.sh

test-scan-shift: $(STAMPS)/place.done
	$(MAKE) --no-print-directory check-scan-shift NPML_SCAN_ODB=$(PLACED_ODB)

test:
	@mkdir -p build/signoff; rm -f $(TEST_SIDE_LOG) $(TEST_SIDE_LOG).verdict; start=$$(date +%s); \
	( for step in $(TEST_SIDE_STEPS); do \
	    begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step >> $(TEST_SIDE_LOG) 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	    echo "step $$step: $$verdict, $$(($$(date +%s) - begin)) s" >> $(TEST_SIDE_LOG).verdict; \
	  done ) & \
	side_job=$$!; passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "step $$step: $$verdict, $$(($$(date +%s) - begin)) s"; \
	  test $$verdict = pass || break; \
	done; \
	wait $$side_job; cat $(TEST_SIDE_LOG); \
	cat $(TEST_SIDE_LOG).verdict 2>/dev/null || echo "side track: no verdict"; \
	side_passed=$$(grep -c '^step [a-z-]*: pass,' $(TEST_SIDE_LOG).verdict 2>/dev/null || true); side_passed=$${side_passed:-0}; \
	passed=$$((passed + side_passed)); failed=$$((failed + $(words $(TEST_SIDE_STEPS)) - side_passed)); \
	echo "$$passed passed, $$failed failed of $(words $(TEST_STEPS) $(TEST_SIDE_STEPS)) steps, $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(TEST_STEPS) $(TEST_SIDE_STEPS))

.PHONY: test test-function test-early test-ring-chain test-scan-shift test-placed floorplan-db
