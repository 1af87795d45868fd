SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
export TMPDIR := /tmp

# Six cores for the slice, so two runs can share the machine with other
# work. The top takes eight, since its detailed routing is most of a full
# build.
NUM_CORES_sge_slice := 6
NUM_CORES_sge_top := 8

# A level with an ECO script repairs its routed database before its final
# stage when its ECO_ setting is 1 (the default), and ECO sets both. The
# top's ECO only swaps thresholds and leaves the wires as they are.
ECO ?=
ECO_sge_slice ?= $(if $(ECO),$(ECO),1)
ECO_sge_top ?= $(if $(ECO),$(ECO),1)

# The platform's own list is replaced, so it is repeated here. DFFHQx4 has
# no scan twin, and the scan script swaps only DFFHQN flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

STAGE := $(PYTHON) $(ROOT)/flow/scripts/stage.py

# RTL
RTL_sge_slice := $(addprefix rtl/,sge_pkg.sv sge_cg.sv sge_rf_128x64.sv sge_mbist.sv \
  sge_slice_wr.sv sge_slice_rd.sv sge_pt_stage.sv sge_slice.sv)
RTL_sge_top := rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# MACRO VIEWS
# Sign-off adds the specification's power for each macro, so the kit's
# internal power is removed from the views that the flow reads.
MACROS := fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(BUILD)/lib/$(macro).lib)

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/scripts/strip_internal_power.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/strip_internal_power.py $< $@

.PHONY: macro-views
macro-views: $(MACRO_LIBS)

# ORFS
# $(1) level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES_$(1)) DONT_USE_CELLS="$(DONT_USE)" \
  SGE_ROOT=$(ROOT) SGE_BUILD=$(BUILD)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2)

# A script of our own, in an OpenROAD session set up by ORFS for the level.
orfs_script = $(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# STAGES
# $(1) level, $(2) stage, $(3) stage before, $(4) inputs, $(5) ORFS targets,
# $(6) output, $(7) commands after ORFS
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3)) $(MACRO_LIBS) $(BUILD)/$(1)/flow.sdc $(PREREQ_$(1))
	@mkdir -p $(BUILD)/$(1)/stamps
	$(STAGE) $(call stamp,$(1),$(2)) \
	  --inputs $(if $(3),$(call stamp,$(1),$(3))) $(4) \
	  --settings "$(DONT_USE) $(NUM_CORES_$(1))" \
	  --outputs $(6) -- \
	  bash -c '$(call orfs,$(1)) $(5) $(if $(7),&& $(7))'
endef

COMMON_INPUTS := flow/common/common.mk flow/scripts/strip_internal_power.py

define level_rules
# The flow reads one SDC with scan and BIST left free, so that shift and
# BIST paths are timed and repaired together with the functional ones.
$(BUILD)/$(1)/flow.sdc: constraints/$(1)/$(1).sdc
	@mkdir -p $$(dir $$@)
	printf 'set sdc_mode flow\nsource %s\n' $(ROOT)/$$< > $$@

$(eval $(call stage_rule,$(1),synth,,$(RTL_$(1)) $(COMMON_INPUTS) flow/$(1)/config.mk \
  constraints/$(1)/$(1).sdc flow/common/units.tcl $(MACRO_LIBS) $(LAYOUT_VIEWS_$(1)),\
  do-yosys-canonicalize do-yosys do-1_synth,$(call results,$(1))/1_synth.odb,\
  $(call orfs_script,$(1),flow/common/units.tcl)))
$(eval $(call stage_rule,$(1),floorplan,synth,flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
  flow/common/pins.tcl flow/scan/insert.tcl $(if $(filter sge_top,$(1)),flow/common/supply_pins.tcl flow/sge_top/pdn_post.tcl),\
  do-floorplan,$(call results,$(1))/2_floorplan.odb))
$(eval $(call stage_rule,$(1),place,floorplan,$(TIMING_VIEWS_$(1)) $(wildcard flow/$(1)/place.tcl flow/$(1)/fences.tcl) flow/scan/stitch.tcl \
  flow/common/report.tcl flow/common/supplies.tcl flow/common/place_repair.tcl,\
  do-place,$(call results,$(1))/3_place.odb,\
  $(call orfs_script,$(1),flow/common/report.tcl)))
$(eval $(call stage_rule,$(1),cts,place,flow/$(1)/cts.tcl $(wildcard flow/$(1)/cts_pre.tcl flow/$(1)/cells.tcl flow/$(1)/clock_offsets.tcl) flow/common/cts.mk \
  flow/common/gates.tcl,\
  do-cts,$(call results,$(1))/4_cts.odb))
$(eval $(call stage_rule,$(1),route,cts,$(ROUTE_INPUTS_$(1)),\
  do-route $(ROUTE_ARGS_$(1)),$(call results,$(1))/5_route.odb))
# The ECO's extraction runs in a session of its own, since it drops the
# router's patches.
$(if $(and $(filter 1,$(ECO_$(1))),$(wildcard flow/$(1)/eco.tcl)),$(eval $(call stage_rule,$(1),eco,route,flow/$(1)/eco.tcl flow/$(1)/eco_extract.tcl $(ECO_INPUTS_$(1)),\
  run RUN_SCRIPT=$(ROOT)/flow/$(1)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract,$(call results,$(1))/5_route.odb,\
  $(call orfs_script,$(1),flow/$(1)/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco)))
$(eval $(call stage_rule,$(1),final,$(if $(and $(filter 1,$(ECO_$(1))),$(wildcard flow/$(1)/eco.tcl)),eco,route),$(GDS_VIEWS_$(1)) $(FINAL_INPUTS_$(1)),\
  do-finish do-gds $(FINAL_ARGS_$(1)),$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds))
endef

# ABSTRACT
# The slice's LEF and Liberty views for the top, from its final database
# with extracted parasitics and the built tree. SLICE_ABSTRACT_SOURCE=3_place
# gives early views with ideal clocks.
SLICE_ABSTRACT_SOURCE ?= 6_final
# The stage that writes the source, from the number in its name.
SLICE_ABSTRACT_STAGE = $(word $(firstword $(subst _, ,$(SLICE_ABSTRACT_SOURCE))),synth floorplan place cts route final)
SLICE_VIEWS := $(addprefix $(BUILD)/sge_slice/views/,sge_slice.lef sge_slice_slow.lib sge_slice_fast.lib)

.PHONY: sge_slice-abstract
sge_slice-abstract: sge_slice-$(SLICE_ABSTRACT_STAGE)
	@mkdir -p $(BUILD)/sge_slice/stamps
	$(STAGE) $(call stamp,sge_slice,abstract) \
	  --inputs $(call stamp,sge_slice,$(SLICE_ABSTRACT_STAGE)) flow/common/abstract.tcl flow/scripts/lef_pin_windows.py flow/scripts/lib_max_transition.py \
	  --settings "$(SLICE_ABSTRACT_SOURCE)" --outputs $(SLICE_VIEWS) $(BUILD)/sge_slice/views/sge_slice_typical.lib -- \
	  bash -c 'for corner in slow fast typical; do \
	    SGE_CORNER=$$corner SGE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) \
	    $(call orfs_script,sge_slice,flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; done'

# The top reads the slice as a macro. Synthesis and the floorplan need only
# its outline and pins, so new timing views rerun the top from placement,
# and a new slice GDS only its final merge.
PREREQ_sge_top := sge_slice-abstract
LAYOUT_VIEWS_sge_top := $(filter %.lef,$(SLICE_VIEWS))
TIMING_VIEWS_sge_top := $(filter %.lib,$(SLICE_VIEWS))
GDS_VIEWS_sge_top := $(call results,sge_slice)/6_final.gds

# Each level's global routing has settings of its own, given to its route
# stage alone.
$(foreach level,sge_slice sge_top,$(eval ROUTE_INPUTS_$(level) := flow/$(level)/global_route.tcl)\
  $(eval ROUTE_ARGS_$(level) := PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/$(level)/global_route.tcl))
ROUTE_INPUTS_sge_top += flow/sge_top/route_hold.tcl flow/sge_top/route_post.tcl
ROUTE_ARGS_sge_top += PRE_DETAIL_ROUTE_TCL=$(ROOT)/flow/sge_top/route_hold.tcl \
  POST_DETAIL_ROUTE_TCL=$(ROOT)/flow/sge_top/route_post.tcl
ECO_INPUTS_sge_top := flow/sge_top/clock_trim.tcl
FINAL_INPUTS_sge_top := flow/sge_top/final_pre.tcl
FINAL_ARGS_sge_top := PRE_FINAL_REPORT_TCL=$(ROOT)/flow/sge_top/final_pre.tcl

$(eval $(call level_rules,sge_slice))
$(eval $(call level_rules,sge_top))

# CLOCK OFFSETS
# The tree stage aligns its regions on estimated wires, and offsets each by
# what a finished top's extraction added (flow/sge_top/clock_offsets.tcl,
# committed). This measures both on the present build: the tree stage's
# database on its own estimate, and the final one on CLOCK_SPEF, sign-off's
# SS extraction by default. CLOCK_RUN names the run for the file's header.
CLOCK_SPEF ?= $(ROOT)/build/signoff/sge_top/parasitics/SS.spef
.PHONY: sge_top-clock-offsets
sge_top-clock-offsets:
	@test -n "$(CLOCK_RUN)" || { echo "give CLOCK_RUN='run N'"; exit 1; }
	@test -f "$(CLOCK_SPEF)" || { echo "no $(CLOCK_SPEF)"; exit 1; }
	SGE_ARRIVAL_DB=4_cts.odb SGE_ARRIVAL_SDC=4_cts.sdc SGE_ARRIVAL_SPEF=none \
	  SGE_ARRIVAL_OUT=$(BUILD)/sge_top/arrivals_estimate.txt \
	  $(call orfs_script,sge_top,flow/sge_top/clock_arrivals.tcl) RUN_LOG_NAME_STEM=arrivals_estimate
	SGE_ARRIVAL_DB=6_final.odb SGE_ARRIVAL_SDC=6_final.sdc SGE_ARRIVAL_SPEF=$(CLOCK_SPEF) \
	  SGE_ARRIVAL_OUT=$(BUILD)/sge_top/arrivals_extracted.txt \
	  $(call orfs_script,sge_top,flow/sge_top/clock_arrivals.tcl) RUN_LOG_NAME_STEM=arrivals_extracted
	$(PYTHON) flow/scripts/clock_offsets.py $(BUILD)/sge_top/arrivals_estimate.txt \
	  $(BUILD)/sge_top/arrivals_extracted.txt "$(CLOCK_RUN)" flow/sge_top/clock_offsets.tcl

# HAND-OFF
include flow/handoff.mk

# CI
# The slice through global placement, then the checks that stop a landing.
.PHONY: ci-flow
ci-flow: sge_slice-place
	cp $(call results,sge_slice)/3_place.odb $(BUILD)/sge_slice/placed.odb
	for mode in flow func shift mbist; do \
	  SGE_MODE=$$mode $(call orfs_script,sge_slice,flow/common/checks.tcl) RUN_LOG_NAME_STEM=checks_$$mode; \
	done
	$(call orfs_script,sge_slice,tests/check_floorplan.tcl)

# A picture of the placed level, under build/flow/LEVEL/, or of another
# stage with IMAGE_SOURCE=6_final.
.PHONY: image-%
image-%:
	QT_QPA_PLATFORM=offscreen SGE_IMAGE_SOURCE=$(IMAGE_SOURCE) $(call orfs_script,$*,flow/common/image.tcl)

.PHONY: check-floorplan-%
check-floorplan-%:
	$(call orfs_script,$*,tests/check_floorplan.tcl)

.PHONY: help
help:
	@echo "make LEVEL-STAGE    LEVEL: sge_slice sge_top; STAGE: synth floorplan place cts route final"
	@echo "make ci-flow        sge_slice through placement, with the setup and floorplan checks"
	@echo "make sge_slice-abstract, image-LEVEL, check-floorplan-LEVEL"
	@echo "make handoff        the integrator's views of both levels, after sign-off, under build/handoff"

# SIGNOFF: EARLY
# The placed slice and the synthesized top, with each level's committed
# configuration.
.PHONY: early-slice early-top
early-slice: ci-flow
	signoff run signoff/sge_slice.toml --early $(BUILD)/sge_slice/placed.odb -j 4 --out build/signoff/early_slice

early-top: sge_top-synth
	signoff run signoff/sge_top.toml --early $(call results,sge_top)/1_2_yosys.v -j 4 --out build/signoff/early_top

# TEST COMMAND
.PHONY: ci model
ci:
	bash tests/ci.sh

model:
	$(MAKE) -C model/murphi

# SIGNOFF: FULL
# The slice to GDS and its views, then the top's build with the slice's
# sign-off beside it (eight and six cores), then sign-off of the top, each
# sign-off recording its figures in runs/signoff.csv, then the checks that
# sign-off does not make. Once the slice is built, every step runs to its
# end, and the target fails if any failed.
.PHONY: signoff own-checks
signoff:
	$(MAKE) sge_slice-final
	$(MAKE) sge_slice-abstract
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/sge_slice.toml -j 6 --record > build/signoff/sge_slice.log 2>&1 & slice=$$!; \
	$(MAKE) sge_top-final || status=1; \
	wait $$slice || status=1; \
	tail -n 40 build/signoff/sge_slice.log; \
	[ $$status -eq 0 ] || exit 1; \
	signoff run signoff/sge_top.toml -j 6 --record || status=1; \
	bash tests/run_own_signoff.sh || status=1; \
	exit $$status

own-checks:
	bash tests/run_own_signoff.sh
