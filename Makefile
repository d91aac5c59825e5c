SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp

# The layout repeats exactly at one thread count. Another count is another
# layout: it is part of every stage's stamp, and a build at it cannot be
# recorded or released.
PINNED_THREADS := 8
THREADS ?= $(PINNED_THREADS)
export THREADS

BUILD := build/mme
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL ?= $(sort $(wildcard rtl/*.v))
OPENROAD := openroad -no_init -no_splash -exit

synth_inputs := $(RTL) flow/setup.tcl flow/synth.tcl
floorplan_inputs := $(BUILD)/1_synth.v flow/setup.tcl flow/lib.tcl flow/floorplan.tcl \
	flow/pdn.tcl flow/pin_order.tcl constraints/func.sdc
place_inputs := $(BUILD)/2_floorplan.odb flow/setup.tcl flow/lib.tcl flow/place.tcl flow/mirror.tcl \
	flow/check_sdc.tcl constraints/func.sdc constraints/shift.sdc
scan_inputs := $(BUILD)/3_place.odb flow/setup.tcl flow/lib.tcl flow/scan.tcl constraints/func.sdc
cts_inputs := $(BUILD)/4_scan.odb flow/setup.tcl flow/lib.tcl flow/cts.tcl flow/mirror.tcl constraints/func.sdc
route_inputs := $(BUILD)/5_cts.odb flow/setup.tcl flow/lib.tcl flow/route.tcl constraints/func.sdc
eco_inputs := $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef flow/setup.tcl flow/lib.tcl flow/eco.tcl \
	flow/clock_trim.tcl flow/wires.tcl flow/probe_antenna.sh constraints/func.sdc
eco_load_inputs := $(BUILD)/6_eco.odb $(BUILD)/6_eco_slow.spef $(BUILD)/6_eco_fast.spef flow/setup.tcl flow/lib.tcl \
	flow/eco_load.tcl flow/wires.tcl constraints/func.sdc
finish_inputs := $(BUILD)/6_eco_load.odb flow/setup.tcl flow/lib.tcl flow/finish.tcl
views_inputs := $(BUILD)/6_final.odb flow/setup.tcl flow/lib.tcl flow/views.tcl flow/handoff_sdc.tcl \
	constraints/func.sdc constraints/shift.sdc
final_inputs := $(BUILD)/6_final.odb flow/setup.tcl flow/lib.tcl \
	flow/slacks.tcl flow/report_final.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: test picture synth floorplan place scan cts route eco eco-load finish check-floorplan check-floorplan-bad \
	check-floorplan-final check-floorplan-final-bad \
	check-scan check-scan-bad check-scan-enable-bad check-scan-toggle-bad check-clock check-clock-bad check-gds check-gds-bad check-reset-x check-reset-x-bad \
	check-reset check-reset-bad check-mutants probe-antenna report-lanes report-lanes-bad report-spares report-spares-bad report-srams report-clock-cells report-power picture-final signoff views report-final \
	check-views check-views-bad check-view-pins check-view-pins-bad compare-builds compare-builds-bad clean FORCE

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
eco-load: $(BUILD)/6_eco_load.odb
finish: $(BUILD)/6_final.gds

# STAMPS
# Each stamp holds the hashes of its stage's inputs and the tool versions. It
# is rewritten only when that content changes, so a stage reruns on a changed
# input and never on a touched one.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); echo "threads $(THREADS)"; } > $@.new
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

$(STAMPS)/eco_load.sha256: $(BUILD)/6_eco.odb FORCE
	$(call stamp,$(eco_load_inputs),openroad -version; klayout -v)

$(STAMPS)/finish.sha256: $(BUILD)/6_eco_load.odb FORCE
	$(call stamp,$(finish_inputs),openroad -version; klayout -v)

# FINGERPRINTS
# Each stage's database is written out as DEF and reduced to sorted
# statements and one hash a section (flow/fingerprint.py), so that two
# builds can be compared stage by stage regardless of dates and paths.
FINGERPRINTS := $(BUILD)/fingerprints
define fingerprint
@mkdir -p $(FINGERPRINTS)
FINGERPRINT_DB=$(2) FINGERPRINT_DEF=$(FINGERPRINTS)/$(1).def $(OPENROAD) flow/fingerprint.tcl > $(LOGS)/fingerprint_$(1).log 2>&1
python3 flow/fingerprint.py def $(1) $(FINGERPRINTS)/$(1).def $(FINGERPRINTS)/$(1).fingerprint > /dev/null
@rm -f $(FINGERPRINTS)/$(1).def
endef

define fingerprint_text
@mkdir -p $(FINGERPRINTS)
python3 flow/fingerprint.py text $(1) $(2) $(FINGERPRINTS)/$(1).fingerprint > /dev/null
endef

# STAGES
# Every stage reads and writes $(BUILD) through BUILD_DIR, so that a
# scratch build (make BUILD=build/NAME) keeps to its own folder.
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) RTL_FILES="$(RTL)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD)/reports/synth_cells.txt
	$(call fingerprint_text,1_synth,$@)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(call fingerprint,2_floorplan,$@)

# The placed netlist is also held to the shift constraints, which the
# stages themselves never read.
$(BUILD)/3_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	$(call fingerprint,3_place_legal,$(BUILD)/3_place_legal.odb)
	BUILD_DIR=$(BUILD) MIRROR_IN=3_place_legal MIRROR_OUT=3_place $(OPENROAD) flow/mirror.tcl 2>&1 | tee $(LOGS)/3_place_mirror.log
	BUILD_DIR=$(BUILD) SDC=constraints/shift.sdc $(OPENROAD) flow/check_sdc.tcl 2>&1 | tee $(LOGS)/3_place_shift.log
	$(call fingerprint,3_place,$@)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log
	$(call fingerprint,4_scan,$@)

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log
	$(call fingerprint,5_cts_legal,$(BUILD)/5_cts_legal.odb)
	BUILD_DIR=$(BUILD) MIRROR_IN=5_cts_legal MIRROR_OUT=5_cts $(OPENROAD) flow/mirror.tcl 2>&1 | tee $(LOGS)/5_cts_mirror.log
	$(call fingerprint,5_cts,$@)

$(BUILD)/6_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log
	$(call fingerprint,6_1_global_route,$(BUILD)/6_global_route.odb)
	$(call fingerprint,6_2_route,$@)
	$(call fingerprint_text,6_2_route_slow_spef,$(BUILD)/6_route_slow.spef)

$(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef: $(BUILD)/6_route.odb

# Four rounds of timing repair, each on the parasitics of the one before's
# routing, then a round of diodes at the gates that the antenna probe lists
# on round 4's layout. A round that finds nothing to repair keeps the
# routing. Rounds 1 and 2 start from a clock trim of their input, in a
# session of its own at the slow corner.
PROBE_THREADS ?= 8
$(BUILD)/6_eco.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) ECO_ROUND=1 $(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(LOGS)/6_eco1_trim.log
	BUILD_DIR=$(BUILD) ECO_ROUND=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco1.log
	$(call fingerprint,6_3_eco1,$(BUILD)/6_eco1.odb)
	BUILD_DIR=$(BUILD) ECO_ROUND=2 $(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(LOGS)/6_eco2_trim.log
	BUILD_DIR=$(BUILD) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco2.log
	$(call fingerprint,6_4_eco2,$(BUILD)/6_eco2.odb)
	BUILD_DIR=$(BUILD) ECO_ROUND=3 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco3.log
	$(call fingerprint,6_5_eco3,$(BUILD)/6_eco3.odb)
	BUILD_DIR=$(BUILD) ECO_ROUND=4 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco4.log
	$(call fingerprint,6_6_eco4,$(BUILD)/6_eco4.odb)
	flow/probe_antenna.sh $(BUILD)/6_eco4.gds mme $(BUILD)/probe_eco4 $(PROBE_THREADS) 2>&1 | tee $(LOGS)/6_eco_probe.log
	$(call fingerprint_text,6_6_eco4_probe,$(BUILD)/probe_eco4/summary.txt)
	BUILD_DIR=$(BUILD) ECO_ROUND=5 ANTENNA_SUMMARY=$(BUILD)/probe_eco4/summary.txt $(OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(LOGS)/6_eco.log
	$(call fingerprint,6_7_eco,$@)

# Drivers that the diode round put over a load or slew limit are sized up,
# and their nets routed again.
$(BUILD)/6_eco_load.odb: $(STAMPS)/eco_load.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco_load.tcl 2>&1 | tee $(LOGS)/6_eco_load.log
	$(call fingerprint,6_7_eco_load,$@)

$(BUILD)/6_final.gds: $(STAMPS)/finish.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	klayout -b -rd gds=$@ -r flow/check_topmetal2.py
	$(call fingerprint,6_8_final,$(BUILD)/6_final.odb)

$(BUILD)/6_eco_slow.spef $(BUILD)/6_eco_fast.spef: $(BUILD)/6_eco.odb

$(BUILD)/6_final.odb: $(BUILD)/6_final.gds

# FINAL TIMING
# Each mode and corner of the final layout from a session of its own, each
# extracted in its session, then one table.
REPORTS := $(BUILD)/reports
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
FINAL_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

report-final: $(REPORTS)/final_timing.txt

$(STAMPS)/final.sha256: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(final_inputs),openroad -version)

$(REPORTS)/final_timing_%.txt: $(STAMPS)/final.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) FINAL_MODE=$(word 1,$(subst _, ,$*)) FINAL_CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) flow/report_final.tcl 2>&1 | tee $(LOGS)/final_timing_$*.log

$(REPORTS)/final_timing.txt: $(foreach run,$(FINAL_RUNS),$(REPORTS)/final_timing_$(run).txt) flow/timing_table.py
	python3 flow/timing_table.py table $@ $(filter-out %.py,$^)

# VIEWS
# The abstract, the netlists and the pin order come from one session, and
# each corner's SPEF, hand-off SDC of each mode and timing models from
# sessions of their own, because a session with several corners gives the
# fast model the slow delays. The hand-off SDC holds the port budgets as
# numbers, so the chip team needs no sign-off procedures to read it. Each
# corner has a late model (mme_CORNER_max.lib, latest clock-to-output
# paths) and an early one (mme_CORNER_min.lib, earliest), with the same
# derated setup and hold arcs, every arc over the slew on clk and the
# inputs up to the kit's max_transition.
VIEWS := $(BUILD)/views
MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mme_$(corner)_max.lib $(VIEWS)/mme_$(corner)_min.lib)

views: $(REPORTS)/final_timing.txt $(VIEWS)/mme.gds $(VIEWS)/mme.lef $(VIEWS)/mme.v $(VIEWS)/mme.pg.v $(VIEWS)/mme_pins.txt $(MODELS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mme_$(corner).spef $(foreach mode,$(VIEW_MODES),$(VIEWS)/mme_$(mode)_$(corner).sdc))
	@rm -f $(VIEWS)/mme_func.sdc $(VIEWS)/mme_shift.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mme_$(corner).lib)

$(STAMPS)/views.sha256: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(views_inputs),openroad -version)

$(VIEWS)/mme.lef $(VIEWS)/mme.v $(VIEWS)/mme.pg.v $(VIEWS)/mme_pins.txt &: $(STAMPS)/views.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_common.log

$(VIEWS)/mme_%.spef: $(STAMPS)/views.sha256
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) VIEW_CORNER=$* VIEW_PART=parasitics $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/mme_func_%.sdc: $(VIEWS)/mme_%.spef
	BUILD_DIR=$(BUILD) VIEW_MODE=func VIEW_CORNER=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/views_func_$*.log

$(VIEWS)/mme_shift_%.sdc: $(VIEWS)/mme_%.spef
	BUILD_DIR=$(BUILD) VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/views_shift_$*.log

$(VIEWS)/mme_%_max.lib $(VIEWS)/mme_%_min.lib $(BUILD)/views_model_%.written.lib: $(VIEWS)/mme_%.spef $(VIEWS)/mme_func_%.sdc
	BUILD_DIR=$(BUILD) VIEW_CORNER=$* VIEW_PART=model $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*_model.log

$(VIEWS)/mme.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK
# In plain OpenSTA, one session a mode and corner: the netlist with the
# corner's SPEF and hand-off SDC must give the final report's slacks within
# 1 ps (TNS within 5 ps, from budgets rounded to 0.1 ps). The models are
# read as a min and max pair with the same SDC, derates included, and held
# to the netlist within 50 ps at the ports (worst input and output setup
# and hold, and the reset release): once through the SDC's driving cells,
# then with every input, clk included, at each of VIEW_SLEWS instead,
# 2.5074 ns being the kit's max_transition. The reset release of each run
# goes into a report of its own.
STA := sta -no_init -no_splash -exit
VIEW_CHECK := $(BUILD)/views_check
VIEW_TOLERANCE := 0.001
MODEL_TOLERANCE := 0.050
VIEW_SLEWS := 0.3 2.5074
MODEL_GROUPS := input output reset
check-views: views
	@mkdir -p $(VIEW_CHECK)
	@status=0; for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			echo "== netlist $$mode $$corner"; \
			BUILD_DIR=$(BUILD) READ_VIEW=netlist READ_MODE=$$mode READ_CORNER=$$corner $(STA) flow/read_back.tcl \
				> $(VIEW_CHECK)/netlist_$${mode}_$$corner.log 2>&1 || { tail -3 $(VIEW_CHECK)/netlist_$${mode}_$$corner.log; status=1; continue; }; \
			python3 flow/timing_table.py compare $(REPORTS)/final_timing_$${mode}_$$corner.txt \
				$(VIEW_CHECK)/netlist_$${mode}_$$corner.txt --tolerance $(VIEW_TOLERANCE) || status=1; \
		done; \
		for slew in "" $(VIEW_SLEWS); do \
			run=func_$$corner$${slew:+_slew_$$slew}; \
			if [ -n "$$slew" ]; then \
				echo "== netlist func $$corner, inputs at $$slew ns"; \
				BUILD_DIR=$(BUILD) READ_VIEW=netlist READ_MODE=func READ_CORNER=$$corner READ_SLEW=$$slew \
					READ_RESULT=$(VIEW_CHECK)/netlist_$$run.txt $(STA) flow/read_back.tcl \
					> $(VIEW_CHECK)/netlist_$$run.log 2>&1 || { tail -3 $(VIEW_CHECK)/netlist_$$run.log; status=1; continue; }; \
			fi; \
			echo "== models func $$corner$${slew:+, inputs at $$slew ns}"; \
			BUILD_DIR=$(BUILD) READ_VIEW=model READ_MODE=func READ_CORNER=$$corner READ_SLEW=$$slew \
				READ_RESULT=$(VIEW_CHECK)/model_$$run.txt $(STA) flow/read_back.tcl \
				> $(VIEW_CHECK)/model_$$run.log 2>&1 || { tail -3 $(VIEW_CHECK)/model_$$run.log; status=1; continue; }; \
			python3 flow/timing_table.py compare $(VIEW_CHECK)/netlist_$$run.txt $(VIEW_CHECK)/model_$$run.txt \
				--tolerance $(MODEL_TOLERANCE) --groups $(MODEL_GROUPS) || status=1; \
		done; \
	done; \
	python3 flow/timing_table.py reset $(REPORTS)/reset_release.txt \
		$(foreach corner,$(VIEW_CORNERS),$(foreach run,func_$(corner) $(foreach slew,$(VIEW_SLEWS),func_$(corner)_slew_$(slew)), \
			$(VIEW_CHECK)/netlist_$(run).txt $(VIEW_CHECK)/model_$(run).txt)) || status=1; \
	exit $$status

# The read-back must reject a copy of the slow SPEF in which the net of the
# worst output path carries ten times its capacitance, and name that path.
# It must also reject, each at the path named: the slow model as
# write_timing_model gives it, with nominal arcs, read as both libraries
# (worst input setup), the late model read in place of the early one
# (worst output hold), and both models made flat at their zero-slew values
# and read with every input at the kit's max_transition (worst output
# setup).
VIEW_BAD := $(VIEW_CHECK)/bad
BAD_SLEW := $(lastword $(VIEW_SLEWS))
check-views-bad: views $(BUILD)/views_model_slow.written.lib
	@mkdir -p $(VIEW_BAD)
	python3 tests/views_bad/scale_net.py $(VIEWS)/mme_slow.spef $(VIEW_BAD)/mme_slow.spef \
		$$(awk '$$1 == "setup" && $$2 == "output" {print $$NF}' $(REPORTS)/final_timing_func_slow.txt) 10
	BUILD_DIR=$(BUILD) READ_VIEW=netlist READ_MODE=func READ_CORNER=slow READ_SPEF=$(VIEW_BAD)/mme_slow.spef \
		READ_RESULT=$(VIEW_BAD)/netlist_func_slow.txt $(STA) flow/read_back.tcl > $(VIEW_BAD)/read_back.log 2>&1
	@if python3 flow/timing_table.py compare $(REPORTS)/final_timing_func_slow.txt $(VIEW_BAD)/netlist_func_slow.txt \
		--tolerance $(VIEW_TOLERANCE) > $(VIEW_BAD)/compare.log; then \
		cat $(VIEW_BAD)/compare.log; echo "check-views-bad: the scaled net passed"; exit 1; fi
	@grep "^FAIL setup output" $(VIEW_BAD)/compare.log
	@echo "check-views-bad: the scaled net was rejected"
	BUILD_DIR=$(BUILD) READ_VIEW=model READ_MODE=func READ_CORNER=slow READ_LIB_MAX=$(BUILD)/views_model_slow.written.lib \
		READ_LIB_MIN=$(BUILD)/views_model_slow.written.lib READ_RESULT=$(VIEW_BAD)/nominal_model_func_slow.txt \
		$(STA) flow/read_back.tcl > $(VIEW_BAD)/read_back_nominal.log 2>&1
	@if python3 flow/timing_table.py compare $(REPORTS)/final_timing_func_slow.txt $(VIEW_BAD)/nominal_model_func_slow.txt \
		--tolerance $(MODEL_TOLERANCE) --groups input output > $(VIEW_BAD)/compare_nominal.log; then \
		cat $(VIEW_BAD)/compare_nominal.log; echo "check-views-bad: the nominal model passed"; exit 1; fi
	@grep "^FAIL setup input" $(VIEW_BAD)/compare_nominal.log
	@echo "check-views-bad: the nominal model was rejected"
	BUILD_DIR=$(BUILD) READ_VIEW=model READ_MODE=func READ_CORNER=slow READ_LIB_MIN=$(VIEWS)/mme_slow_max.lib \
		READ_RESULT=$(VIEW_BAD)/late_model_func_slow.txt $(STA) flow/read_back.tcl > $(VIEW_BAD)/read_back_late.log 2>&1
	@if python3 flow/timing_table.py compare $(REPORTS)/final_timing_func_slow.txt $(VIEW_BAD)/late_model_func_slow.txt \
		--tolerance $(MODEL_TOLERANCE) --groups $(MODEL_GROUPS) > $(VIEW_BAD)/compare_late.log; then \
		cat $(VIEW_BAD)/compare_late.log; echo "check-views-bad: the late model as the early one passed"; exit 1; fi
	@grep "^FAIL hold  output" $(VIEW_BAD)/compare_late.log
	@echo "check-views-bad: the late model as the early one was rejected"
	python3 tests/views_bad/zero_slew.py $(VIEWS)/mme_slow_max.lib $(VIEW_BAD)/mme_slow_max.lib > $(VIEW_BAD)/zero_slew.log
	python3 tests/views_bad/zero_slew.py $(VIEWS)/mme_slow_min.lib $(VIEW_BAD)/mme_slow_min.lib >> $(VIEW_BAD)/zero_slew.log
	BUILD_DIR=$(BUILD) READ_VIEW=netlist READ_MODE=func READ_CORNER=slow READ_SLEW=$(BAD_SLEW) \
		READ_RESULT=$(VIEW_BAD)/netlist_func_slow_slew.txt $(STA) flow/read_back.tcl > $(VIEW_BAD)/read_back_slew.log 2>&1
	BUILD_DIR=$(BUILD) READ_VIEW=model READ_MODE=func READ_CORNER=slow READ_SLEW=$(BAD_SLEW) \
		READ_LIB_MAX=$(VIEW_BAD)/mme_slow_max.lib READ_LIB_MIN=$(VIEW_BAD)/mme_slow_min.lib \
		READ_RESULT=$(VIEW_BAD)/zero_slew_model_func_slow.txt $(STA) flow/read_back.tcl > $(VIEW_BAD)/read_back_zero_slew.log 2>&1
	@if python3 flow/timing_table.py compare $(VIEW_BAD)/netlist_func_slow_slew.txt \
		$(VIEW_BAD)/zero_slew_model_func_slow.txt --tolerance $(MODEL_TOLERANCE) --groups $(MODEL_GROUPS) \
		> $(VIEW_BAD)/compare_zero_slew.log; then \
		cat $(VIEW_BAD)/compare_zero_slew.log; echo "check-views-bad: the zero-slew model passed"; exit 1; fi
	@grep "^FAIL setup output" $(VIEW_BAD)/compare_zero_slew.log
	@echo "check-views-bad: the zero-slew model was rejected"

# PINS
# Every port of the netlist must be a pin of the abstract on its edge and
# layer, with the antenna figures of its direction, and a line of the pin
# order. Each timing model, early and late, must have the same signal pins
# and directions and the supplies as pg_pins, and the abstract must keep to
# its layers.
check-view-pins: views
	python3 flow/check_view_pins.py $(VIEWS) $(MODELS)

# The check must reject, and name the pin in each case, a copy of the
# abstract with the first pin of the west edge moved to the north edge, a
# copy of the abstract without the antenna figures of one input, and a copy
# of the slow early model with VDD as an input pin.
PINS_BAD := $(VIEW_CHECK)/pins_bad
check-view-pins-bad: views
	@mkdir -p $(PINS_BAD)
	python3 tests/views_bad/move_pin.py $(VIEWS)/mme.lef $(VIEWS)/mme_pins.txt $(PINS_BAD)/mme.lef > $(PINS_BAD)/move.log
	@if python3 flow/check_view_pins.py --lef $(PINS_BAD)/mme.lef $(VIEWS) $(MODELS) > $(PINS_BAD)/check.log 2>&1; then \
		cat $(PINS_BAD)/check.log; echo "check-view-pins-bad: the moved pin passed"; exit 1; fi
	@grep "^FAIL " $(PINS_BAD)/check.log | grep -F "$$(cat $(PINS_BAD)/move.log) is on the north edge"
	@echo "check-view-pins-bad: the moved pin was rejected"
	python3 tests/views_bad/drop_antenna.py $(VIEWS)/mme.lef $(PINS_BAD)/antenna.lef > $(PINS_BAD)/antenna.log
	@if python3 flow/check_view_pins.py --lef $(PINS_BAD)/antenna.lef $(VIEWS) $(MODELS) > $(PINS_BAD)/check_antenna.log 2>&1; then \
		cat $(PINS_BAD)/check_antenna.log; echo "check-view-pins-bad: the pin without antenna figures passed"; exit 1; fi
	@grep -Fx "FAIL $$(cat $(PINS_BAD)/antenna.log) has no ANTENNAGATEAREA in the LEF" $(PINS_BAD)/check_antenna.log
	@echo "check-view-pins-bad: the pin without antenna figures was rejected"
	python3 tests/views_bad/supply_pin.py $(VIEWS)/mme_slow_min.lib $(PINS_BAD)/mme_slow_min.lib VDD > $(PINS_BAD)/supply.log
	@if python3 flow/check_view_pins.py $(VIEWS) $(PINS_BAD)/mme_slow_min.lib $(filter-out %_slow_min.lib,$(MODELS)) \
		> $(PINS_BAD)/check_supply.log 2>&1; then \
		cat $(PINS_BAD)/check_supply.log; echo "check-view-pins-bad: the supply as an input pin passed"; exit 1; fi
	@grep -F "FAIL $(PINS_BAD)/mme_slow_min.lib: $$(cat $(PINS_BAD)/supply.log) is a signal pin (input), not a pg_pin" \
		$(PINS_BAD)/check_supply.log
	@echo "check-view-pins-bad: the supply as an input pin was rejected"

# CHECKS
# The placed database holds the utilization band, the floorplan and the
# flow settings; the final one the same floorplan with every cell, the
# stitched chains and the wires.
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-final: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	FLOORPLAN_STAGE=final BUILD_DIR=$(BUILD) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log

# The check must reject a copy with one SRAM turned upright and one egress
# pin moved north, read with flow settings of seven scan chains, and name
# all three faults.
ALTERED := build/flow/altered
check-floorplan-bad: $(BUILD)/3_place.odb
	@mkdir -p $(ALTERED)
	ALTERED_DB=$(ALTERED)/3_place.odb $(OPENROAD) flow/alter_floorplan.tcl > $(ALTERED)/alter.log 2>&1
	@rm -rf $(ALTERED)/settings && mkdir -p $(ALTERED)/settings && cp -r flow $(ALTERED)/settings/
	sed -i 's/^set scan_chain_count 8$$/set scan_chain_count 7/' $(ALTERED)/settings/flow/setup.tcl
	@grep -q '^set scan_chain_count 7$$' $(ALTERED)/settings/flow/setup.tcl
	@if (cd $(ALTERED)/settings && CHECK_DB=$(CURDIR)/$(ALTERED)/3_place.odb BUILD_DIR=$(CURDIR)/$(BUILD) \
		$(OPENROAD) flow/check_floorplan.tcl) > $(ALTERED)/check.log 2>&1; then \
		echo "check-floorplan-bad: the check passed an altered floorplan"; exit 1; fi
	@grep -q "FAIL .*is mirrored (MX)" $(ALTERED)/check.log
	@grep -q "FAIL .*egress pins.*m_axis_tvalid" $(ALTERED)/check.log
	@grep -q "FAIL  eight scan chains in the flow settings: set to 7" $(ALTERED)/check.log
	@grep "^FAIL" $(ALTERED)/check.log
	@echo "check-floorplan-bad: the altered floorplan was rejected"

# The final check must reject a copy with chain 3 cut at its port, a wire
# on TopMetal1 and a cell in the lowest SRAM's keep-out, and name all three.
FINAL_ALTERED := $(BUILD)/check_floorplan_final_bad
check-floorplan-final-bad: $(BUILD)/6_final.odb
	@mkdir -p $(FINAL_ALTERED)
	SOURCE_DB=$(BUILD)/6_final.odb ALTERED_DB=$(FINAL_ALTERED)/6_final.odb $(OPENROAD) tests/floorplan_bad/alter_final.tcl \
		> $(FINAL_ALTERED)/alter.log 2>&1
	@grep "^altered" $(FINAL_ALTERED)/alter.log
	@if FLOORPLAN_STAGE=final BUILD_DIR=$(FINAL_ALTERED) CHECK_DB=$(FINAL_ALTERED)/6_final.odb $(OPENROAD) flow/check_floorplan.tcl \
		> $(FINAL_ALTERED)/check.log 2>&1; then \
		echo "check-floorplan-final-bad: the check passed an altered final layout"; exit 1; fi
	@grep -q "FAIL  eight scan chains stitched from scan_in to scan_out: 7 stitched, chain 3 not" $(FINAL_ALTERED)/check.log
	@grep -q "FAIL  no signal pin or wire above Metal5 .*first altered_topmetal1" $(FINAL_ALTERED)/check.log
	@moved=$$(sed -n 's/^altered: \(.*\) moved into the keep-out of .*/\1/p' $(FINAL_ALTERED)/alter.log); \
		test -n "$$moved" && grep -qF "intruders, first $$moved" $(FINAL_ALTERED)/check.log
	@grep "^FAIL" $(FINAL_ALTERED)/check.log
	@echo "check-floorplan-final-bad: the altered final layout was rejected"

# Four-state reset run in Icarus with the kit's cell and SRAM models.
check-reset-x:
	tests/reset_x/run.sh build/reset_x

# The same run must reject a copy without the reset of the ingress ready
# register and name s_axis_tready.
check-reset-x-bad:
	tests/reset_x/bad.sh build/reset_x/bad

# Two-cycle resets on the RTL in Verilator from random start states, with
# expectations from the reference model.
check-reset:
	tests/reset/run.sh build/reset

# The reset bench must reject RTL copies with a reset removed or the
# release one edge late, and cases that break its own rules, each with
# its reason.
check-reset-bad:
	tests/reset/bad.sh build/reset/bad

# Equivalence proofs of the three surviving mutants at the ports, and a
# negative run that must fail, in about 30 minutes. Not part of make test.
check-mutants:
	tests/mutants/run.sh build/mutants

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

# The flush must also reject a copy in which the input register of
# s_axis_tlast has its scan enable tied low, and place the fault at that
# register's chain position.
check-scan-enable-bad: $(BUILD)/4_scan.odb
	@mkdir -p $(SCAN_FLUSH)/enable_bad
	SCAN_DB=$(BUILD)/4_scan.odb SCAN_CHAINS=$(BUILD)/4_scan_chains.txt BROKEN_DB=$(SCAN_FLUSH)/enable_bad/4_scan_tied.odb \
		$(OPENROAD) tests/scan_flush/tie_scan_enable.tcl > $(SCAN_FLUSH)/enable_bad/tie.log 2>&1
	@grep "^Tied low" $(SCAN_FLUSH)/enable_bad/tie.log
	@if tests/scan_flush/run.sh $(SCAN_FLUSH)/enable_bad/4_scan_tied.odb $(BUILD)/4_scan_chains.txt $(SCAN_FLUSH)/enable_bad; then \
		echo "check-scan-enable-bad: the flush passed a tied scan enable"; exit 1; fi
	@read chain position < <(sed -n 's/^Tied low: chain \([0-9]*\) position \([0-9]*\) .*/\1 \2/p' $(SCAN_FLUSH)/enable_bad/tie.log); \
		test -n "$$position" && grep -q "^FAIL chain $$chain: first wrong flop at position $$position," $(SCAN_FLUSH)/enable_bad/simulation.log
	@test "$$(grep -c '^PASS chain' $(SCAN_FLUSH)/enable_bad/simulation.log)" = 7
	@grep -q "^PASS inputs" $(SCAN_FLUSH)/enable_bad/simulation.log
	@echo "check-scan-enable-bad: the tied scan enable was rejected at its register"

# The flush must also reject a copy whose scan enable at that register
# follows the inverse of s_axis_tvalid, which a flush with the functional
# inputs held at 0 passes.
check-scan-toggle-bad: $(BUILD)/4_scan.odb
	@mkdir -p $(SCAN_FLUSH)/toggle_bad
	SCAN_DB=$(BUILD)/4_scan.odb SCAN_CHAINS=$(BUILD)/4_scan_chains.txt BROKEN_DB=$(SCAN_FLUSH)/toggle_bad/4_scan_gated.odb \
		SCAN_ENABLE_FROM=s_axis_tvalid $(OPENROAD) tests/scan_flush/tie_scan_enable.tcl > $(SCAN_FLUSH)/toggle_bad/gate.log 2>&1
	@grep "^Gated by" $(SCAN_FLUSH)/toggle_bad/gate.log
	@if tests/scan_flush/run.sh $(SCAN_FLUSH)/toggle_bad/4_scan_gated.odb $(BUILD)/4_scan_chains.txt $(SCAN_FLUSH)/toggle_bad; then \
		echo "check-scan-toggle-bad: the flush passed a scan enable gated by an input"; exit 1; fi
	@read chain position < <(sed -n 's/^Gated by [^:]*: chain \([0-9]*\) position \([0-9]*\) .*/\1 \2/p' $(SCAN_FLUSH)/toggle_bad/gate.log); \
		test -n "$$position" && grep -q "^FAIL chain $$chain: first wrong flop at position $$position," $(SCAN_FLUSH)/toggle_bad/simulation.log
	@echo "check-scan-toggle-bad: the gated scan enable was rejected at its register"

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

# SPARE CELLS
# The spare groups by kind and place, and for each kind the largest
# distance from a register to its nearest unused spare, which must stay
# within SPARES_LIMIT. SPARES_DB may name an earlier database.
SPARES_DB ?= $(BUILD)/6_final.odb
SPARES_LIMIT ?= 250
report-spares: $(SPARES_DB)
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) SPARES_DB=$(SPARES_DB) SPARES_LIMIT=$(SPARES_LIMIT) $(OPENROAD) flow/report_spares.tcl 2>&1 \
		| tee $(LOGS)/report_spares.log

# The report must fail on the placed database, which has no spares yet.
report-spares-bad: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@if BUILD_DIR=$(BUILD) SPARES_DB=$(BUILD)/3_place.odb SPARES_REPORT=$(REPORTS)/spares_bad.txt \
		$(OPENROAD) flow/report_spares.tcl > $(LOGS)/report_spares_bad.log 2>&1; then \
		cat $(LOGS)/report_spares_bad.log; echo "report-spares-bad: the placed database passed"; exit 1; fi
	@grep "has no spare cells" $(LOGS)/report_spares_bad.log
	@echo "report-spares-bad: the database without spares was rejected"

# LANE WIRES
# Wire length of the broadcast, hold and lane result nets and the box of
# every lane on LANES_DB, from the pins and, once routed globally, from the
# guides.
LANES_DB ?= $(BUILD)/3_place.odb
report-lanes: $(LANES_DB)
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) LANES_DB=$(LANES_DB) LANES_REPORT=$(BUILD)/reports/lanes_$(basename $(notdir $(LANES_DB))).txt \
		$(OPENROAD) flow/report_lanes.tcl 2>&1 | tee $(LOGS)/report_lanes.log

# The report must refuse the unplaced floorplan database.
report-lanes-bad: $(BUILD)/2_floorplan.odb
	@mkdir -p $(LOGS)
	@if BUILD_DIR=$(BUILD) LANES_DB=$(BUILD)/2_floorplan.odb LANES_REPORT=$(BUILD)/reports/lanes_bad.txt \
		$(OPENROAD) flow/report_lanes.tcl > $(LOGS)/report_lanes_bad.log 2>&1; then \
		echo "report-lanes-bad: the report measured an unplaced database"; exit 1; fi
	@grep "cells of .* are not placed" $(LOGS)/report_lanes_bad.log
	@echo "report-lanes-bad: the unplaced database was refused"

# The worst SRAM read path and the worst setup and hold at the SRAM inputs,
# at each repair corner of the final layout.
report-srams: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/report_srams.tcl 2>&1 | tee $(LOGS)/report_srams.log

# The cells that drive clock nets in the final layout, by cell.
report-clock-cells: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/report_clock_cells.tcl 2>&1 | tee $(LOGS)/report_clock_cells.log

# Power of the final layout by kind, unit and clock gate, on the activity
# and typical parasitics of the last sign-off run (build/signoff/mme).
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
POWER_RUN ?= final layout at commit $(shell git rev-parse --short HEAD 2>/dev/null)
report-power: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) \
		$(OPENROAD) flow/report_power.tcl > $(LOGS)/report_power.log 2>&1 || { tail -5 $(LOGS)/report_power.log; exit 1; }
	python3 flow/power_table.py $(REPORTS)/power "$(POWER_RUN)"

# PICTURE
# The layout picture of the placed block for the README, drawn offscreen.
picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s runs/place.png

picture-final: $(BUILD)/6_final.odb
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE=runs/final.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	@test -s runs/final.png

# BUILD COMPARISON
# Two builds of one commit must give equal fingerprints at every stage and
# equal sign-off figures. OTHER names the other build's folder (for example
# /tmp/clone/build/mme), whose sign-off output lies beside it.
OTHER ?=
compare-builds:
	$(if $(OTHER),,$(error OTHER must name the other build folder))
	@status=0; \
	python3 flow/fingerprint.py compare $(FINGERPRINTS) $(OTHER)/fingerprints || status=1; \
	python3 flow/fingerprint.py figures $(SIGNOFF_OUT)/report.json $(OTHER)/../signoff/mme/report.json || status=1; \
	exit $$status

# The comparison must reject the tree stage with one cell moved by a site,
# and name that cell.
COMPARE_BAD := $(BUILD)/compare_bad
compare-builds-bad: $(BUILD)/5_cts.odb
	@mkdir -p $(COMPARE_BAD)/moved $(COMPARE_BAD)/same
	SOURCE_DB=$(BUILD)/5_cts.odb MOVED_DB=$(COMPARE_BAD)/moved.odb $(OPENROAD) tests/fingerprint/move_cell.tcl \
		> $(COMPARE_BAD)/move.log 2>&1
	@grep "^Moved " $(COMPARE_BAD)/move.log
	FINGERPRINT_DB=$(COMPARE_BAD)/moved.odb FINGERPRINT_DEF=$(COMPARE_BAD)/moved.def $(OPENROAD) flow/fingerprint.tcl \
		> $(COMPARE_BAD)/fingerprint.log 2>&1
	python3 flow/fingerprint.py def 5_cts $(COMPARE_BAD)/moved.def $(COMPARE_BAD)/moved/5_cts.fingerprint > /dev/null
	@rm -f $(COMPARE_BAD)/moved.def
	cp $(FINGERPRINTS)/5_cts.* $(COMPARE_BAD)/same/
	@if python3 flow/fingerprint.py compare $(COMPARE_BAD)/same $(COMPARE_BAD)/moved > $(COMPARE_BAD)/compare.log; then \
		cat $(COMPARE_BAD)/compare.log; echo "compare-builds-bad: the moved cell passed"; exit 1; fi
	@grep "^DIFFER 5_cts COMPONENTS .*- $$(sed -n 's/^Moved \([^ ]*\) .*/\1/p' $(COMPARE_BAD)/move.log | sed 's/[][\\]/\\&/g') " \
		$(COMPARE_BAD)/compare.log
	@echo "compare-builds-bad: the moved cell was rejected"

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks.
# Every step runs, and the target fails if any of them failed. SIGNOFF OPEN
# (all misses listed in signoff/pending) counts as passed here. A build at
# another thread count than the pinned one is never recorded or released.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/mme
signoff: $(BUILD)/6_final.gds
	$(if $(and $(filter-out $(PINNED_THREADS),$(THREADS)),$(filter --record --release,$(SIGNOFF_ARGS))),\
		$(error THREADS=$(THREADS) is not the pinned $(PINNED_THREADS): such a build is not recorded or released))
	@echo "Run: layout at threads $(THREADS), sign-off at -j $(SIGNOFF_CORES)" | tee $(LOGS)/signoff_run.txt
	@status=0; \
	signoff run signoff/mme.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	for check in check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad check-scan check-scan-bad check-scan-enable-bad check-scan-toggle-bad check-clock check-clock-bad check-gds check-gds-bad \
		check-reset-x check-reset-x-bad check-reset check-reset-bad check-views check-views-bad check-view-pins check-view-pins-bad \
		compare-builds-bad report-spares report-spares-bad probe-antenna; do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check SCAN_DB=$(BUILD)/6_final.odb > $(LOGS)/$$check.log 2>&1 \
			&& echo "PASS $$check" || { echo "FAIL $$check (log: $(LOGS)/$$check.log)"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD) $(ALTERED)
