DESIGN := ebcot
BUILD := build/$(DESIGN)
THREADS ?= 8
NUM_CODERS ?= 4
UTILISATION ?= 0.52
PLACE_DENSITY ?= 0.60
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff

export THREADS NUM_CODERS UTILISATION PLACE_DENSITY

# yosys-abc hangs with a long TMPDIR when no terminal type is set
export TMPDIR := /tmp
export TERM ?= xterm

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/ebcot_func.sdc constraints/ebcot_shift.sdc

SYNTH_INPUTS := $(RTL) flow/setup.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl $(SDC)
PLACE_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC)
REPORT_INPUTS := $(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/report.tcl $(SDC)

SYNTH_SETTINGS := NUM_CODERS=$(NUM_CODERS) $(shell $(YOSYS) -V)
FLOORPLAN_SETTINGS := UTILISATION=$(UTILISATION) $(shell openroad -version 2>/dev/null)
PLACE_SETTINGS := PLACE_DENSITY=$(PLACE_DENSITY) $(shell openroad -version 2>/dev/null)

.PHONY: all synth floorplan place check-floorplan early ci picture clean FORCE
all: place

synth: $(BUILD)/synth/done
floorplan: $(BUILD)/floorplan/done
place: $(BUILD)/place/report.done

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

check-floorplan: $(BUILD)/place/done
	env CHECK_ODB=$(BUILD)/place/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/place/done
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff_early

ci: place check-floorplan early

picture: $(BUILD)/place/done
	env PICTURE_ODB=$(BUILD)/place/$(DESIGN).odb PICTURE_BOXES=$(BUILD)/place/picture.txt $(OPENROAD) scripts/picture.tcl
	klayout -zz -rd boxes_file=$(BUILD)/place/picture.txt -rd image_file=runs/placed.png -r scripts/picture.py

clean:
	rm -rf $(BUILD)
