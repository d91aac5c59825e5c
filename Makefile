SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp
BUILD := build/mme
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL ?= $(sort $(wildcard rtl/*.v))
OPENROAD := openroad -no_init -no_splash -exit

synth_inputs := $(RTL) flow/setup.tcl flow/synth.tcl
floorplan_inputs := $(BUILD)/1_synth.v flow/setup.tcl flow/lib.tcl flow/floorplan.tcl \
	flow/pdn.tcl flow/pin_order.tcl constraints/func.sdc
place_inputs := $(BUILD)/2_floorplan.odb flow/setup.tcl flow/lib.tcl flow/place.tcl \
	flow/check_sdc.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: test picture synth floorplan place check-floorplan check-floorplan-bad clean FORCE

# TESTS
# The model's checks, the generated cases against their generator, and the
# sign-off bench and mutants.
test:
	tests/run_all.sh

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# STAMPS
# Each stamp holds the hashes of its stage's inputs and the tool versions. It
# is rewritten only when that content changes, so a stage reruns on a changed
# input and never on a touched one.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sha256: FORCE
	$(if $(RTL),,$(error no RTL found in rtl/))
	$(call stamp,$(synth_inputs),yosys -V)

$(STAMPS)/floorplan.sha256: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(floorplan_inputs),openroad -version)

$(STAMPS)/place.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(place_inputs),openroad -version)

# STAGES
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# The placed netlist is also held to the shift constraints, which the
# stages themselves never read.
$(BUILD)/3_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	SDC=constraints/shift.sdc $(OPENROAD) flow/check_sdc.tcl 2>&1 | tee $(LOGS)/3_place_shift.log

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must reject a copy with one SRAM turned upright and one egress
# pin moved north, and name both faults.
ALTERED := build/flow/altered
check-floorplan-bad: $(BUILD)/3_place.odb
	@mkdir -p $(ALTERED)
	ALTERED_DB=$(ALTERED)/3_place.odb $(OPENROAD) flow/alter_floorplan.tcl > $(ALTERED)/alter.log 2>&1
	@if CHECK_DB=$(ALTERED)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl > $(ALTERED)/check.log 2>&1; then \
		echo "check-floorplan-bad: the check passed an altered floorplan"; exit 1; fi
	@grep -q "FAIL .*is mirrored (MX)" $(ALTERED)/check.log
	@grep -q "FAIL .*egress pins.*m_axis_tvalid" $(ALTERED)/check.log
	@grep "^FAIL" $(ALTERED)/check.log
	@echo "check-floorplan-bad: the altered floorplan was rejected"

# PICTURE
# The layout picture of the placed block for the README, drawn offscreen.
picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s runs/place.png

clean:
	rm -rf $(BUILD) $(ALTERED)
