# HAND-OFF
# Netlists, SPEF and drop maps are taken from sign-off's outputs, so
# sign-off must run on the final databases first. HANDOFF_STAGES= leaves
# out the flow's stages, for databases made elsewhere.
HANDOFF_OUT ?= $(ROOT)/build/handoff
HANDOFF_SIGNOFF ?= $(ROOT)/build/signoff
HANDOFF_TOP_DB ?= $(call results,sge_top)
HANDOFF_SLICE_DB ?= $(call results,sge_slice)
HANDOFF_STAGES ?= sge_slice-abstract sge_top-final
HANDOFF_OWN_IR ?= $(ROOT)/build/own/ir
# The run that the drop results are named after, for example 'run 38'.
HANDOFF_RUN ?= $(error give the run's name, for example HANDOFF_RUN='run 38')
# The GDS check needs the klayout module.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_SLICE_VIEWS := $(BUILD)/sge_slice/views
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift mbist
HANDOFF_SIGNOFF_FILES := layout/final.v layout/final.pg.v parasitics/SS.spef parasitics/FF.spef \
  parasitics/TT.spef ir/VDD.voltage.csv ir/VSS.voltage.csv ir/VDD.log ir/VSS.log

# Every file that a level's folder must hold at the end.
handoff_views = $(addprefix $(HANDOFF_OUT)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(foreach corner,SS FF TT,$(1)_$(corner).spef) \
  $(addprefix sdc/,$(1).sdc func.sdc shift.sdc mbist.sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF TT,sdc/$(mode)_$(corner).sdc)) \
  $(addprefix ir/,VDD.voltage.csv VSS.voltage.csv VDD.log VSS.log) \
  $(if $(filter sge_top,$(1)),$(addprefix ir/report/,ir_results.rst \
    $(foreach source,signoff own,$(foreach rail,VDD VSS,ir_$(source)_$(rail).png)))))

# $(1) level, $(2) folder of its final database, $(3) corner, $(4) SPEF
# corner, $(5) mode for a resolved SDC or nothing for the timing models
handoff_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_OUT)/work NUM_CORES=2 \
  SGE_ROOT=$(ROOT) SGE_BUILD=$(BUILD) SGE_CORNER=$(3) SGE_HANDOFF_VIEWS=$(HANDOFF_OUT)/$(1) \
  SGE_HANDOFF_ODB=$(2)/6_final.odb SGE_HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(4).spef $(if $(5),SGE_HANDOFF_MODE=$(5)) \
  run RUN_SCRIPT=$(ROOT)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$(1)_$(3)$(if $(5),_$(5))

# The resolved SDCs of a level, one for each mode and corner.
define handoff_constraints
for corner in $(HANDOFF_CORNERS); do \
  case $$corner in slow) spef=SS ;; fast) spef=FF ;; typical) spef=TT ;; esac; \
  for mode in $(HANDOFF_MODES); do \
    $(call handoff_session,$(1),$(2),$${corner},$${spef},$${mode}) || exit 1; \
  done; \
done
endef

# The top's GDS must hold the slice as drawn in the slice's own GDS, four
# times, and no empty cell but the SRAM stand-ins, which the kit has only
# as abstracts. Library cells that both GDS files define come out of the
# merge with every shape twice, which DRC and LVS accept, so a cell may
# hold more shapes than in the slice's GDS but never fewer.
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db

def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

top = db.Layout()
top.read(sys.argv[1])
own = db.Layout()
own.read(sys.argv[2])
errors = []
names = [cell.name for cell in top.top_cells()]
if names != ["sge_top"]:
    errors.append(f"top cells {' '.join(names)}, not sge_top alone")
root = top.cell("sge_top")
merged = top.cell("sge_slice")
if root is None or merged is None:
    errors.append("no sge_top or no sge_slice cell")
else:
    copies = sum(1 for inst in root.each_inst() if inst.cell.name == "sge_slice")
    drawn = own.cell("sge_slice")
    print(f"handoff: {copies} copies of sge_slice, {shapes(top, merged)} shapes and "
          f"{merged.child_instances()} instances in it ({shapes(own, drawn)} and "
          f"{drawn.child_instances()} in its own GDS)")
    if copies != 4:
        errors.append(f"{copies} sge_slice instances, not 4")
    if shapes(top, merged) != shapes(own, drawn) or merged.child_instances() != drawn.child_instances():
        errors.append("the merged sge_slice differs from the slice's own GDS")
    doubled = 0
    for cell in own.each_cell():
        found = top.cell(cell.name)
        if found is None or shapes(top, found) < shapes(own, cell):
            errors.append(f"cell {cell.name} is missing or has fewer shapes than in the slice's GDS")
        elif shapes(top, found) > shapes(own, cell):
            doubled += 1
    print(f"handoff: {doubled} library cells hold more shapes than in the slice's GDS")
for cell in top.each_cell():
    if not cell.name.startswith("fake") and cell.bbox().empty():
        errors.append(f"cell {cell.name} is empty")
for error in errors:
    print(f"handoff: {sys.argv[1]}: {error}")
sys.exit(1 if errors else 0)
endef
export HANDOFF_GDS_CHECK

# $(1) level, $(2) folder of its final database
define handoff_level
@echo "handoff: $(1) from $(2)"
@for file in $(HANDOFF_SIGNOFF_FILES); do \
  source=$(HANDOFF_SIGNOFF)/$(1)/$$file; \
  if [[ ! -s $$source || ! $$source -nt $(2)/6_final.odb ]]; then \
    echo "handoff: $$source is missing or older than $(2)/6_final.odb; sign-off of $(1) must run first"; \
    exit 1; \
  fi; \
done
@$(PYTHON) -c 'import json, sys; print("handoff: sign-off of $(1):", json.load(open(sys.argv[1]))["verdict"])' \
  $(HANDOFF_SIGNOFF)/$(1)/report.json
mkdir -p $(HANDOFF_OUT)/$(1)/sdc $(HANDOFF_OUT)/$(1)/ir
cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF_OUT)/$(1)/$(1).v
cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.pg.v $(HANDOFF_OUT)/$(1)/$(1).pg.v
for corner in SS FF TT; do \
  cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$corner.spef $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef; \
done
cp $(addprefix $(HANDOFF_SIGNOFF)/$(1)/ir/,VDD.voltage.csv VSS.voltage.csv VDD.log VSS.log) $(HANDOFF_OUT)/$(1)/ir/
cp $(addprefix constraints/$(1)/,$(1).sdc func.sdc shift.sdc mbist.sdc) $(HANDOFF_OUT)/$(1)/sdc/
endef

.PHONY: handoff
handoff: $(HANDOFF_STAGES)
	rm -rf $(HANDOFF_OUT)/sge_slice $(HANDOFF_OUT)/sge_top $(HANDOFF_OUT)/listing.txt

# SLICE
	$(call handoff_level,sge_slice,$(HANDOFF_SLICE_DB))
	@for view in sge_slice.lef $(foreach corner,$(HANDOFF_CORNERS),sge_slice_$(corner).lib); do \
	  if [[ ! $(HANDOFF_SLICE_VIEWS)/$$view -nt $(HANDOFF_SLICE_DB)/6_final.odb ]]; then \
	    echo "handoff: $(HANDOFF_SLICE_VIEWS)/$$view is missing or older than the slice's database; run make sge_slice-abstract"; \
	    exit 1; \
	  fi; \
	  cp $(HANDOFF_SLICE_VIEWS)/$$view $(HANDOFF_OUT)/sge_slice/; \
	done
	$(call handoff_constraints,sge_slice,$(HANDOFF_SLICE_DB))

# TOP
	$(call handoff_level,sge_top,$(HANDOFF_TOP_DB))
	$(HANDOFF_PYTHON) -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_OUT)/sge_top/sge_top.gds $(HANDOFF_OUT)/sge_slice/sge_slice.gds
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) spef=SS ;; fast) spef=FF ;; typical) spef=TT ;; esac; \
	  $(call handoff_session,sge_top,$(HANDOFF_TOP_DB),$${corner},$${spef}) || exit 1; \
	done
	$(call handoff_constraints,sge_top,$(HANDOFF_TOP_DB))

# DROP RESULTS
# Sign-off's drop and the own check's, per rail, at every slice and SRAM,
# with a map of each. The own check runs in make signoff.
	$(PYTHON) flow/scripts/ir_report.py $(HANDOFF_SIGNOFF)/sge_top/ir $(HANDOFF_OWN_IR) \
	  $(HANDOFF_SIGNOFF)/sge_top/layout/final.def "$(HANDOFF_RUN)" $(HANDOFF_OUT)/sge_top/ir/report \
	  --lef $(HANDOFF_SLICE_VIEWS)/sge_slice.lef $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

# LISTING
	$(MAKE) --no-print-directory handoff-check

# Every view of both levels must be there and not empty, and the listing
# gives each file with its size. On its own, it checks a folder made
# earlier (HANDOFF_OUT).
.PHONY: handoff-check
handoff-check:
	@missing=0; \
	for view in $(call handoff_views,sge_slice) $(call handoff_views,sge_top); do \
	  if [[ ! -s $$view ]]; then echo "handoff: no $$view"; missing=1; fi; \
	done; \
	[[ $$missing == 0 ]]
	@cd $(HANDOFF_OUT) && find sge_slice sge_top -type f | sort | xargs stat -c '%n %s' \
	  | awk '{ printf "%-40s %12d\n", $$1, $$2 }' | tee listing.txt
