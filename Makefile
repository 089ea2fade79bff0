DESIGN := ebcot
BUILD := build/$(DESIGN)
THREADS ?= 8
ROUTE_THREADS ?= 12
ROUTE_ITERATIONS ?= 30
EMPTY :=
SPACE := $(EMPTY) $(EMPTY)
NUM_CODERS ?= 4
PLACE_DENSITY ?= 0.60
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff
# flags of every sign-off run of make signoff, such as --record or --release
SIGNOFF_FLAGS ?=

export THREADS ROUTE_THREADS ROUTE_ITERATIONS NUM_CODERS PLACE_DENSITY

# yosys-abc hangs with a long TMPDIR when no terminal type is set
export TMPDIR := /tmp
export TERM ?= xterm

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/ebcot_func.sdc constraints/ebcot_shift.sdc

SYNTH_INPUTS := $(RTL) flow/setup.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl $(SDC)
PLACE_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/spares.tcl flow/clock_gates.tcl flow/scan.tcl $(SDC)
REPORT_INPUTS := $(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/report.tcl $(SDC)

SYNTH_SETTINGS := NUM_CODERS=$(NUM_CODERS) $(shell $(YOSYS) -V)
FLOORPLAN_SETTINGS := $(shell openroad -version 2>/dev/null)
PLACE_SETTINGS := PLACE_DENSITY=$(PLACE_DENSITY) $(shell openroad -version 2>/dev/null)
ROUTE_SETTINGS := $(SPACE)ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

.PHONY: all synth floorplan place cts grt route hold trunk closure recover final gds check-floorplan early ci picture routed-picture signoff own-checks clean FORCE
all: gds

synth: $(BUILD)/synth/done
floorplan: $(BUILD)/floorplan/done
place: $(BUILD)/place/report.done
cts: $(BUILD)/cts/report.done
grt: $(BUILD)/grt/report.done
route: $(BUILD)/route/done
trunk: $(BUILD)/trunk/done
hold: $(BUILD)/hold/done
closure: $(BUILD)/closure/done
recover: $(BUILD)/recover/done
final: $(BUILD)/final/report.done
gds: $(BUILD)/final/$(DESIGN).gds

# A stage reruns when the content of its inputs or its settings change, never on dates alone: each stage
# depends on a hash file that is rewritten only when the hash differs.
define update_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

define run_stage
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1 || { grep -E "^(Error|ERROR|FAIL)|\[ERROR" $(2) | tail -20; echo "failed, see $(2)"; exit 1; }
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call update_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,$(BUILD)/synth/synth.log)
	@touch $@

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/done FORCE
	$(call update_hash,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)
	@touch $@

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/done FORCE
	$(call update_hash,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/place/done: $(BUILD)/place/inputs.sha
	$(call run_stage,$(OPENROAD) flow/place.tcl,$(BUILD)/place/place.log)
	@touch $@

$(BUILD)/place/report.sha: $(BUILD)/place/done FORCE
	$(call update_hash,$(REPORT_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/place/report.done: $(BUILD)/place/report.sha
	$(call run_stage,env REPORT_STAGE=place $(OPENROAD) flow/report.tcl,$(BUILD)/place/report.log)
	@cat $(BUILD)/place/metrics.txt
	@touch $@

# later stages: each reads the database of the one before, and reports on its own
define later_stage
$(BUILD)/$(1)/inputs.sha: $(BUILD)/$(2)/done FORCE
	$$(call update_hash,$(BUILD)/$(2)/$(DESIGN).odb flow/setup.tcl flow/$(1).tcl $(3) $(SDC),$(PLACE_SETTINGS)$(4))

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha
	$$(call run_stage,$(OPENROAD) flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	@touch $$@

$(BUILD)/$(1)/report.sha: $(BUILD)/$(1)/done FORCE
	$$(call update_hash,$(BUILD)/$(1)/$(DESIGN).odb flow/setup.tcl flow/report.tcl flow/wire_rc.tcl flow/extract.tcl flow/clock_gates.tcl $(SDC),$(PLACE_SETTINGS))

$(BUILD)/$(1)/report.done: $(BUILD)/$(1)/report.sha
	$$(call run_stage,env REPORT_STAGE=$(1) $(OPENROAD) flow/report.tcl,$(BUILD)/$(1)/report.log)
	@cat $(BUILD)/$(1)/metrics.txt
	@touch $$@
endef
$(eval $(call later_stage,cts,place,flow/clock_gates.tcl))
$(eval $(call later_stage,grt,cts,flow/wire_rc.tcl flow/extract.tcl flow/incremental.tcl))
$(eval $(call later_stage,route,grt,,$(ROUTE_SETTINGS)))

# repair on the extracted wires of the route: extraction rewrites the routed wires, so it runs in a session
# of its own, the repair session reads its SPEF at every corner, and a third session extracts and times the
# repaired and rerouted database (flow/hold.tcl)
$(BUILD)/hold/inputs.sha: $(BUILD)/route/done FORCE
	$(call update_hash,$(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/incremental.tcl flow/extract.tcl flow/hold.tcl $(SDC),$(PLACE_SETTINGS)$(ROUTE_SETTINGS))

$(BUILD)/hold/done: $(BUILD)/hold/inputs.sha
	$(call run_stage,env HOLD_STEP=extract $(OPENROAD) flow/hold.tcl,$(BUILD)/hold/extract.log)
	$(call run_stage,$(OPENROAD) flow/hold.tcl,$(BUILD)/hold/hold.log)
	$(call run_stage,env HOLD_STEP=check $(OPENROAD) flow/hold.tcl,$(BUILD)/hold/check.log)
	@cat $(BUILD)/hold/check.txt
	@touch $@

# the clock trunk routed again on its own after the repair's routes (flow/trunk.tcl)
$(eval $(call later_stage,trunk,hold,flow/incremental.tcl flow/extract.tcl flow/clock_gates.tcl,$(ROUTE_SETTINGS)))
# the last setup paths mended by ECO on the extracted route, in a session of its own after the extraction's
# (flow/closure.tcl)
$(BUILD)/closure/inputs.sha: $(BUILD)/trunk/done FORCE
	$(call update_hash,$(BUILD)/trunk/$(DESIGN).odb flow/setup.tcl flow/incremental.tcl flow/extract.tcl flow/closure.tcl $(SDC),$(PLACE_SETTINGS)$(ROUTE_SETTINGS))

$(BUILD)/closure/done: $(BUILD)/closure/inputs.sha
	$(call run_stage,env CLOSURE_STEP=extract $(OPENROAD) flow/closure.tcl,$(BUILD)/closure/extract.log)
	$(call run_stage,$(OPENROAD) flow/closure.tcl,$(BUILD)/closure/closure.log)
	@touch $@

# area recovery on the extracted route, in a session of its own after the extraction's (flow/recover.tcl)
$(BUILD)/recover/inputs.sha: $(BUILD)/closure/done FORCE
	$(call update_hash,$(BUILD)/closure/$(DESIGN).odb flow/setup.tcl flow/incremental.tcl flow/extract.tcl flow/recover.tcl $(SDC),$(PLACE_SETTINGS)$(ROUTE_SETTINGS))

$(BUILD)/recover/done: $(BUILD)/recover/inputs.sha
	$(call run_stage,env RECOVER_STEP=extract $(OPENROAD) flow/recover.tcl,$(BUILD)/recover/extract.log)
	$(call run_stage,$(OPENROAD) flow/recover.tcl,$(BUILD)/recover/recover.log)
	@touch $@

$(eval $(call later_stage,final,recover))

# GDS: cell and macro layouts merged under the routed DEF, with a technology file that finds the LEFs by full path
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_INPUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
LEF_INPUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
PYTHON_EXE ?= python3
# the kit's SRAM layouts hold edge, corner and tap cells of the bit array that have no shapes
SRAM_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_.*

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/report.done
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD)/final/klayout.lyt \
	  --lef-files $(LEF_INPUTS) --reference-dir $(abspath $(BUILD)/final) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(BUILD)/final/klayout_tech.log 2>&1
	$(call run_stage,env GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(BUILD)/final/$(DESIGN).def) \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(BUILD)/final/klayout.lyt) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(BUILD)/final/gds.log)
	@grep -i "warn\|error" $(BUILD)/final/gds.log | head -5 || true

# full sign-off on the routed layout, then the project's own checks; each check runs even when an earlier one
# fails, and the target fails if any did. The strict antenna checks start as soon as each level's GDS is there,
# and each level's own checks wait for its verdict. The ECO revision and revision A1 are built one after the other
# meanwhile, since A1 starts from the ECO's database, and the ECO's sign-off follows at once, beside the
# base's; A1's starts once the base's has ended. A sign-off run of this block holds about 21 GB in its DRC
# (7.5 GB of its own, 11 GB in four KLayout runs, 2 GB in Magic), so two of them leave a few GB of the
# machine's 47 GB, and no build runs beside two. The output of the revisions' builds and the ECO's sign-off
# is in build/signoff/ebcot_revisions.log.
signoff: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p build/signoff; rm -f build/signoff/revisions.status; status=0; \
	$(MAKE) --no-print-directory antenna-$(DESIGN) > build/signoff/antenna_$(DESIGN).log 2>&1 & \
	{ $(MAKE) --no-print-directory revisions; echo $$? > build/signoff/revisions.status; \
	  test "$$(cat build/signoff/revisions.status)" = 0 && \
	  { $(MAKE) --no-print-directory -j2 antenna-$(DESIGN)_eco antenna-$(DESIGN)_a1 > build/signoff/antenna_revisions.log 2>&1 & \
	    $(MAKE) --no-print-directory signoff-eco-run; }; } \
	  > build/signoff/$(DESIGN)_revisions.log 2>&1 & revisions=$$!; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	while test ! -s build/signoff/revisions.status; do sleep 20; done; \
	if test "$$(cat build/signoff/revisions.status)" = 0; then \
	  $(MAKE) --no-print-directory signoff-a1-run || status=1; else status=1; fi; \
	wait $$revisions || status=1; \
	cat build/signoff/$(DESIGN)_revisions.log; \
	exit $$status

own-checks:
	@status=0; \
	scripts/scan_shift.sh $(BUILD)/final/$(DESIGN).odb || status=1; \
	scripts/xprop.sh $(BUILD)/synth/$(DESIGN).v || status=1; \
	env CLOCK_TREE_ODB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	env UTILIZATION_ODB=$(BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/utilization.tcl || status=1; \
	env SPARES_ODB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/spares.tcl || status=1; \
	env READBACK_REVISION=$(DESIGN) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) scripts/views_readback.tcl || status=1; \
	$(MAKE) --no-print-directory antenna-$(DESIGN) || status=1; \
	exit $$status

check-floorplan: $(BUILD)/place/done
	env CHECK_ODB=$(BUILD)/place/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/place/done
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff_early

ci: place check-floorplan early

picture: $(BUILD)/place/done
	env PICTURE_ODB=$(BUILD)/place/$(DESIGN).odb PICTURE_BOXES=$(BUILD)/place/picture.txt $(OPENROAD) scripts/picture.tcl
	klayout -zz -rd boxes_file=$(BUILD)/place/picture.txt -rd image_file=runs/placed.png -r scripts/picture.py

routed-picture: $(BUILD)/final/$(DESIGN).gds
	klayout -zz -rd gds_file=$(BUILD)/final/$(DESIGN).gds -rd image_file=runs/routed.png -r scripts/routed_picture.py

# hand-off views
# Each revision's views are written from its final folder into build/REVISION/views, and rewritten when the
# content of their inputs changes. A revision whose database or constraints are missing stops the build.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SETTINGS := $(shell openroad -version 2>/dev/null)
VIEW_SCRIPTS := flow/setup.tcl flow/views.tcl

# targets that write each revision's final folder
FINAL_TARGET_ebcot := $(BUILD)/final/$(DESIGN).gds
FINAL_TARGET_ebcot_eco := build/$(DESIGN)_eco/final/$(DESIGN).gds
FINAL_TARGET_ebcot_a1 := build/$(DESIGN)_a1/final/$(DESIGN).gds

# revision A1 is timed with the integrated A0's constraints
TIMING_REVISION_ebcot_a1 := ebcot_eco

define need_files
	@for file in $(1); do test -f $$file || { echo "$$file is missing, so the $(2) views can't be written"; exit 1; }; done
endef

# revision, view files written by one command, inputs, command
define view_rule
build/$(1)/views/$(firstword $(2)).sha: $(FINAL_TARGET_$(1)) $(filter build/$(1)/views/%,$(3)) FORCE
	$$(call need_files,$(3),$(1))
	$$(call update_hash,$(3),$(VIEW_SETTINGS))

$(addprefix build/$(1)/views/,$(2)) &: build/$(1)/views/$(firstword $(2)).sha
	$$(call run_stage,$(4),build/$(1)/views/$(firstword $(2)).log)
	@for file in $(addprefix build/$(1)/views/,$(2)); do \
	  test -s $$$$file || { echo "$$$$file was not written, see build/$(1)/views/$(firstword $(2)).log"; exit 1; }; done
	@touch $(addprefix build/$(1)/views/,$(2))

views-$(1): $(addprefix build/$(1)/views/,$(2))
endef

# revision, extra files copied from its final folder
define revision_views
$(call view_rule,$(1),$(DESIGN).gds,build/$(1)/final/$(DESIGN).gds,cp build/$(1)/final/$(DESIGN).gds build/$(1)/views/$(DESIGN).gds)
$(call view_rule,$(1),$(DESIGN).lef,build/$(1)/final/$(DESIGN).odb $(VIEW_SCRIPTS),env VIEWS_REVISION=$(1) VIEWS_VIEW=lef $(OPENROAD) flow/views.tcl)
$(call view_rule,$(1),$(DESIGN).v,build/$(1)/final/$(DESIGN).odb $(VIEW_SCRIPTS),env VIEWS_REVISION=$(1) VIEWS_VIEW=verilog $(OPENROAD) flow/views.tcl)
$(call view_rule,$(1),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef),build/$(1)/final/$(DESIGN).odb flow/extract.tcl $(VIEW_SCRIPTS),env VIEWS_REVISION=$(1) VIEWS_VIEW=spef $(OPENROAD) flow/views.tcl)
$(foreach mode,$(VIEW_MODES),
$(call view_rule,$(1),$(DESIGN)_$(mode).sdc,build/$(1)/final/$(DESIGN).odb build/$(1)/views/$(DESIGN)_slow.spef build/$(1)/views/$(DESIGN)_fast.spef $(sort constraints/$(DESIGN)_$(mode).sdc constraints/$(or $(TIMING_REVISION_$(1)),$(1))_$(mode).sdc) $(VIEW_SCRIPTS),env VIEWS_REVISION=$(1) VIEWS_VIEW=sdc VIEWS_MODE=$(mode) $(OPENROAD) flow/views.tcl)
$(foreach corner,$(VIEW_CORNERS),
$(call view_rule,$(1),$(DESIGN)_$(mode)_$(corner).lib,build/$(1)/final/$(DESIGN).odb build/$(1)/views/$(DESIGN)_$(corner).spef $(sort constraints/$(DESIGN)_$(mode).sdc constraints/$(or $(TIMING_REVISION_$(1)),$(1))_$(mode).sdc) $(VIEW_SCRIPTS),env VIEWS_REVISION=$(1) VIEWS_VIEW=liberty VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) $(OPENROAD) flow/views.tcl)))
$(foreach file,$(2),
$(call view_rule,$(1),$(file),build/$(1)/final/$(file),cp build/$(1)/final/$(file) build/$(1)/views/$(file)))
endef

.PHONY: views views-ebcot views-ebcot_eco views-ebcot_a1
$(eval $(call revision_views,ebcot))
$(eval $(call revision_views,ebcot_eco,touched_cells.tsv))
$(eval $(call revision_views,ebcot_a1,patch.txt))
views: views-ebcot views-ebcot_eco views-ebcot_a1

# each revision's views read back alone with the kit, as chip integration reads them
.PHONY: check-views
check-views: views
	@status=0; \
	for revision in $(DESIGN) $(DESIGN)_eco $(DESIGN)_a1; do \
	  env READBACK_REVISION=$$revision PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) scripts/views_readback.tcl || status=1; \
	done; \
	exit $$status
signoff: views-ebcot
signoff-eco: views-ebcot_eco
signoff-a1: views-ebcot_a1
# GDS of a revision built on a routed database, from its final DEF as the base's
define revision_gds
$(1)/final/$(DESIGN).gds: $(1)/final/done
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(1)/final/klayout.lyt \
	  --lef-files $(LEF_INPUTS) --reference-dir $$(abspath $(1)/final) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(1)/final/klayout_tech.log 2>&1
	$$(call run_stage,env GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$$(abspath $(1)/final/$(DESIGN).def) \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd out_file=$$(abspath $$@) -rd tech_file=$$(abspath $(1)/final/klayout.lyt) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(1)/final/gds.log)
	@grep -i "warn\|error" $(1)/final/gds.log | head -5 || true
endef

# top-level ECO: the tier-2 and truncation pins on the north edge and 50% port budgets, as a script on the
# routed base; its own sign-off configuration and checks against the base
ECO_BUILD := build/$(DESIGN)_eco
ECO_ROUTE_ITERATIONS ?= 30
export ECO_ROUTE_ITERATIONS
ECO_SDC := constraints/ebcot_eco_func.sdc constraints/ebcot_eco_shift.sdc
ECO_INPUTS := $(BUILD)/final/$(DESIGN).odb flow/setup.tcl flow/incremental.tcl flow/extract.tcl flow/eco.tcl constraints/ebcot_func.sdc $(ECO_SDC)
ECO_SETTINGS := ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(shell openroad -version 2>/dev/null)

.PHONY: eco signoff-eco signoff-eco-run own-checks-eco
eco: $(ECO_BUILD)/final/$(DESIGN).gds

$(ECO_BUILD)/final/inputs.sha: $(BUILD)/final/done FORCE
	$(call update_hash,$(ECO_INPUTS),$(ECO_SETTINGS))

$(ECO_BUILD)/final/done: $(ECO_BUILD)/final/inputs.sha
	$(call run_stage,$(OPENROAD) flow/eco.tcl,$(ECO_BUILD)/final/eco.log)
	@touch $@

$(eval $(call revision_gds,$(ECO_BUILD)))

signoff-eco: $(ECO_BUILD)/final/$(DESIGN).gds
	@$(MAKE) --no-print-directory signoff-eco-run

signoff-eco-run:
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

own-checks-eco:
	@status=0; \
	env BUILD_DIR=$(ECO_BUILD) scripts/scan_shift.sh $(ECO_BUILD)/final/$(DESIGN).odb || status=1; \
	env BUILD_DIR=$(ECO_BUILD) CLOCK_TREE_ODB=$(ECO_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	env ECO_BASE_ODB=$(BUILD)/final/$(DESIGN).odb ECO_ODB=$(ECO_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/eco_clock_tree.tcl \
	  || status=1; \
	env ECO_BASE_ODB=$(BUILD)/final/$(DESIGN).odb ECO_ODB=$(ECO_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/eco_disturbance.tcl \
	  || status=1; \
	env SPARES_ODB=$(ECO_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/spares.tcl || status=1; \
	env READBACK_REVISION=$(DESIGN)_eco PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) scripts/views_readback.tcl || status=1; \
	$(MAKE) --no-print-directory antenna-$(DESIGN)_eco || status=1; \
	exit $$status

# revision A1: the RTL with its define synthesized alone, and a metal-only fix on the integrated A0's routed
# database, signed off against that database's base layers
A1_BUILD := build/$(DESIGN)_a1
A1_DEFINES := EBCOT_REVISION_A1
A1_INPUTS := $(ECO_BUILD)/final/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).v $(A1_BUILD)/synth/$(DESIGN).v flow/setup.tcl \
  flow/extract.tcl flow/a1.tcl flow/a1_route.tcl flow/a1_patch.tcl $(ECO_SDC)

.PHONY: synth-a1 a1 signoff-a1 signoff-a1-run own-checks-a1 signoff-revisions
synth-a1: $(A1_BUILD)/synth/done
a1: $(A1_BUILD)/final/$(DESIGN).gds

$(A1_BUILD)/synth/inputs.sha: FORCE
	$(call update_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(A1_DEFINES))

$(A1_BUILD)/synth/done: $(A1_BUILD)/synth/inputs.sha
	$(call run_stage,env BUILD_DIR=$(A1_BUILD) SYNTH_DEFINES=$(A1_DEFINES) $(YOSYS) -c flow/synth.tcl,$(A1_BUILD)/synth/synth.log)
	@touch $@

$(A1_BUILD)/final/inputs.sha: $(ECO_BUILD)/final/done $(A1_BUILD)/synth/done FORCE
	$(call update_hash,$(A1_INPUTS),$(ECO_SETTINGS))

$(A1_BUILD)/final/done: $(A1_BUILD)/final/inputs.sha
	$(call run_stage,env A1_BUILD_DIR=$(A1_BUILD) $(OPENROAD) flow/a1.tcl,$(A1_BUILD)/final/a1.log)
	@touch $@

$(eval $(call revision_gds,$(A1_BUILD)))

signoff-a1: $(A1_BUILD)/final/$(DESIGN).gds
	@$(MAKE) --no-print-directory signoff-a1-run

signoff-a1-run:
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_a1.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_a1 || status=1; \
	$(MAKE) --no-print-directory own-checks-a1 || status=1; \
	exit $$status

# A1's changed wires over A0's, in the window of the most changes
.PHONY: a1-picture
a1-picture: $(A1_BUILD)/final/$(DESIGN).gds
	klayout -zz -rd a0_gds=$(ECO_BUILD)/final/$(DESIGN).gds -rd a1_gds=$(A1_BUILD)/final/$(DESIGN).gds \
	  -rd image_file=runs/a1_wires.png -r scripts/a1_picture.py

own-checks-a1:
	@status=0; \
	env BUILD_DIR=$(A1_BUILD) scripts/scan_shift.sh $(A1_BUILD)/final/$(DESIGN).odb || status=1; \
	env BUILD_DIR=$(A1_BUILD) CLOCK_TREE_ODB=$(A1_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	env A1_BASE_ODB=$(ECO_BUILD)/final/$(DESIGN).odb A1_ODB=$(A1_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/a1_clock_tree.tcl \
	  || status=1; \
	env SPARES_ODB=$(A1_BUILD)/final/$(DESIGN).odb SPARES_USED=1 $(OPENROAD) scripts/spares.tcl || status=1; \
	env READBACK_REVISION=$(DESIGN)_a1 PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) scripts/views_readback.tcl || status=1; \
	$(MAKE) --no-print-directory antenna-$(DESIGN)_a1 || status=1; \
	exit $$status

# strict antenna check of each revision's GDS (scripts/antenna_strict.py)
# The verdict is kept with the hash of its inputs and reused while they stay the same, and a lock lets a
# check started early by make signoff finish before the level's own checks read it.
ANTENNA_THREADS ?= 4
.PHONY: antenna-selftest
antenna-selftest:
	tests/antenna/run.sh build/antenna_selftest

define antenna_rule
.PHONY: antenna-$(1)
antenna-$(1):
	@mkdir -p build/$(1)/final/antenna_strict
	@flock build/$(1)/final/antenna_strict/lock python3 scripts/antenna_strict.py build/$(1)/final/$(DESIGN).gds \
	  --out build/$(1)/final/antenna_strict --name $(1) --threads $(ANTENNA_THREADS) --keep
endef
$(foreach revision,$(DESIGN) $(DESIGN)_eco $(DESIGN)_a1,$(eval $(call antenna_rule,$(revision))))

# the two revisions' databases and views, built without sign-off
.PHONY: revisions
revisions: $(ECO_BUILD)/final/$(DESIGN).gds $(A1_BUILD)/final/$(DESIGN).gds views-ebcot_eco views-ebcot_a1

# one after the other
signoff-revisions: $(ECO_BUILD)/final/$(DESIGN).gds $(A1_BUILD)/final/$(DESIGN).gds views-ebcot_eco views-ebcot_a1
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory signoff-a1-run || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
