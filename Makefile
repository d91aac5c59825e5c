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
scan_inputs := $(BUILD)/3_place.odb flow/setup.tcl flow/lib.tcl flow/scan.tcl constraints/func.sdc
cts_inputs := $(BUILD)/4_scan.odb flow/setup.tcl flow/lib.tcl flow/cts.tcl constraints/func.sdc
route_inputs := $(BUILD)/5_cts.odb flow/setup.tcl flow/lib.tcl flow/route.tcl constraints/func.sdc
eco_inputs := $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef flow/setup.tcl flow/lib.tcl flow/eco.tcl constraints/func.sdc
finish_inputs := $(BUILD)/6_eco.odb flow/setup.tcl flow/lib.tcl flow/finish.tcl
views_inputs := $(BUILD)/6_final.odb flow/setup.tcl flow/lib.tcl flow/views.tcl constraints/func.sdc

.PHONY: test picture synth floorplan place scan cts route eco finish check-floorplan check-floorplan-bad \
	check-scan check-scan-bad check-clock check-clock-bad check-gds check-gds-bad check-reset-x check-reset-x-bad probe-antenna picture-final signoff views clean FORCE

# TESTS
# The model's checks, the generated cases against their generator, and the
# sign-off bench and mutants.
test:
	tests/run_all.sh

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
scan: $(BUILD)/4_scan.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/6_final.gds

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

$(STAMPS)/scan.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(scan_inputs),openroad -version)

$(STAMPS)/cts.sha256: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(cts_inputs),openroad -version)

$(STAMPS)/route.sha256: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(route_inputs),openroad -version)

$(STAMPS)/eco.sha256: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(eco_inputs),openroad -version)

$(STAMPS)/finish.sha256: $(BUILD)/6_eco.odb FORCE
	$(call stamp,$(finish_inputs),openroad -version; klayout -v)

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

# The back-end stages read and write $(BUILD) through BUILD_DIR, so that
# a scratch build (make BUILD=build/NAME) keeps to its own folder.
$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(BUILD)/6_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef: $(BUILD)/6_route.odb

# Two rounds: the second reads the parasitics of the first one's routing.
$(BUILD)/6_eco.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) ECO_ROUND=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco1.log
	BUILD_DIR=$(BUILD) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log

$(BUILD)/6_final.gds: $(STAMPS)/finish.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	klayout -b -rd gds=$@ -r flow/check_topmetal2.py

$(BUILD)/6_final.odb: $(BUILD)/6_final.gds

# VIEWS
# The abstract, the netlists and the pin order come from one session, and
# each corner's SPEF and timing model from a session of its own, because a
# session with several corners gives the fast model the slow delays.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast

views: $(VIEWS)/mme.gds $(VIEWS)/mme.lef $(VIEWS)/mme.v $(VIEWS)/mme.pg.v $(VIEWS)/mme_pins.txt \
	$(VIEWS)/mme_func.sdc $(VIEWS)/mme_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mme_$(corner).lib $(VIEWS)/mme_$(corner).spef)

$(STAMPS)/views.sha256: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(views_inputs),openroad -version)

$(VIEWS)/mme.lef $(VIEWS)/mme.v $(VIEWS)/mme.pg.v $(VIEWS)/mme_pins.txt &: $(STAMPS)/views.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_common.log

$(VIEWS)/mme_%.lib $(VIEWS)/mme_%.spef: $(STAMPS)/views.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/mme.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/mme_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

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

# Four-state reset run in Icarus with the kit's cell and SRAM models.
check-reset-x:
	tests/reset_x/run.sh build/reset_x

# The same run must reject a copy without the reset of the ingress ready
# register and name s_axis_tready.
check-reset-x-bad:
	tests/reset_x/bad.sh build/reset_x/bad

# Every chain of the scan netlist is shifted in Icarus with the kit's cell
# models. SCAN_DB may name a later database with the same chains.
SCAN_DB ?= $(BUILD)/4_scan.odb
SCAN_FLUSH := $(BUILD)/scan_flush
check-scan: $(BUILD)/4_scan.odb
	tests/scan_flush/run.sh $(SCAN_DB) $(BUILD)/4_scan_chains.txt $(SCAN_FLUSH)/good

# The flush must reject a copy in which one flop of chain 3 is skipped,
# and place the break at that flop.
check-scan-bad: $(BUILD)/4_scan.odb
	@mkdir -p $(SCAN_FLUSH)/bad
	SCAN_DB=$(BUILD)/4_scan.odb SCAN_CHAINS=$(BUILD)/4_scan_chains.txt BROKEN_DB=$(SCAN_FLUSH)/bad/4_scan_broken.odb \
		$(OPENROAD) tests/scan_flush/break_chain.tcl > $(SCAN_FLUSH)/bad/break.log 2>&1
	@if tests/scan_flush/run.sh $(SCAN_FLUSH)/bad/4_scan_broken.odb $(BUILD)/4_scan_chains.txt $(SCAN_FLUSH)/bad; then \
		echo "check-scan-bad: the flush passed a broken chain"; exit 1; fi
	@grep -q "^FAIL chain 3: first wrong flop at position 300," $(SCAN_FLUSH)/bad/simulation.log
	@test "$$(grep -c '^PASS chain' $(SCAN_FLUSH)/bad/simulation.log)" = 7
	@echo "check-scan-bad: the broken chain was rejected at its break"

# Insertion delay and skew at every register and SRAM clock pin, one
# corner a session. CLOCK_DB may name the clock-tree database.
CLOCK_DB ?= $(BUILD)/6_final.odb
check-clock: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	@status=0; for corner in slow typical fast; do \
		BUILD_DIR=$(BUILD) CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(OPENROAD) flow/check_clock.tcl \
			> $(LOGS)/check_clock_$$corner.log 2>&1 || status=1; \
		grep "^PASS\|^FAIL\|Error" $(LOGS)/check_clock_$$corner.log || status=1; \
	done; exit $$status

# The check must reject a copy in which SRAM 0's clock comes through eight
# more buffers.
CLOCK_BAD := $(BUILD)/check_clock_bad
check-clock-bad: $(CLOCK_DB)
	@mkdir -p $(CLOCK_BAD)
	CLOCK_SOURCE_DB=$(CLOCK_DB) CLOCK_BAD_DB=$(CLOCK_BAD)/delayed.odb $(OPENROAD) tests/clock_bad/delay_clock.tcl \
		> $(CLOCK_BAD)/delay.log 2>&1
	@if BUILD_DIR=$(CLOCK_BAD) CLOCK_DB=$(CLOCK_BAD)/delayed.odb CLOCK_CORNER=slow $(OPENROAD) flow/check_clock.tcl \
		> $(CLOCK_BAD)/check.log 2>&1; then \
		grep "^PASS\|^FAIL" $(CLOCK_BAD)/check.log; echo "check-clock-bad: the delayed SRAM clock passed"; exit 1; fi
	@grep "^FAIL slow: .*gen_memory\[0\].sram.memory/A_CLK" $(CLOCK_BAD)/check.log
	@echo "check-clock-bad: the delayed SRAM clock was rejected"

check-gds: $(BUILD)/6_final.gds
	klayout -b -rd gds=$(BUILD)/6_final.gds -r flow/check_topmetal2.py

# The check must reject a copy with one rectangle on TopMetal2.
GDS_BAD := $(BUILD)/check_gds_bad
check-gds-bad: $(BUILD)/6_final.gds
	@mkdir -p $(GDS_BAD)
	klayout -b -rd source=$(BUILD)/6_final.gds -rd target=$(GDS_BAD)/topmetal2.gds -r tests/topmetal2/add_shape.py
	@if klayout -b -rd gds=$(GDS_BAD)/topmetal2.gds -r flow/check_topmetal2.py > $(GDS_BAD)/check.log 2>&1; then \
		cat $(GDS_BAD)/check.log; echo "check-gds-bad: the check passed a shape on TopMetal2"; exit 1; fi
	@grep "^FAIL: 1 shapes on layers" $(GDS_BAD)/check.log
	@echo "check-gds-bad: the shape on TopMetal2 was rejected"

# A probe, not a check: the kit's antenna deck without the diode credit
# (flow/probe_antenna.sh) lists the gates over a ratio of 200 in
# $(BUILD)/probe_antenna/summary.txt. It fails only when it cannot run.
probe-antenna: $(BUILD)/6_final.gds
	flow/probe_antenna.sh $(BUILD)/6_final.gds mme $(BUILD)/probe_antenna 4

# PICTURE
# The layout picture of the placed block for the README, drawn offscreen.
picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s runs/place.png

picture-final: $(BUILD)/6_final.odb
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE=runs/final.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	@test -s runs/final.png

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks.
# Every step runs, and the target fails if any of them failed. SIGNOFF OPEN
# (all misses listed in signoff/pending) counts as passed here.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/mme
signoff: $(BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/mme.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	for check in check-floorplan check-floorplan-bad check-scan check-scan-bad check-clock check-clock-bad check-gds check-gds-bad \
		check-reset-x check-reset-x-bad probe-antenna; do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check SCAN_DB=$(BUILD)/6_final.odb > $(LOGS)/$$check.log 2>&1 \
			&& echo "PASS $$check" || { echo "FAIL $$check (log: $(LOGS)/$$check.log)"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD) $(ALTERED)
