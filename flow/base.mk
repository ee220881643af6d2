# THE BASE
# Every stage from synthesis to each level's GDS and sign-off, with the
# thread counts that the stages are pinned to. Release 1.1 and the hand-off
# build on these results and never edit this file or the stage scripts;
# flow/base.sha256 holds their hashes (scripts/base_manifest.py).
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
MAKEFLAGS += --no-builtin-rules

# Every stage runs on a pinned thread count, here or in its rule below, since
# results repeat only at a fixed count; THREADS on the command line is
# ignored. The stamps record the count.
override THREADS := 8
export THREADS
SIGNOFF_OUT ?= build/signoff
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
PORT_RTL := $(call design_files,opn_port)
TOP_RTL := $(call design_files,maradi_opn)
CORNERS := SS TT FF

.PHONY: synth-port place-port views-port synth-top place-top scan FORCE
FORCE: ;

synth-port: build/opn_port/synth/opn_port.v
place-port: build/opn_port/place.odb
views-port: build/opn_port/views/opn_port.lef
synth-top: build/maradi_opn/synth/maradi_opn.v
place-top: build/maradi_opn/place.odb
scan: build/opn_port/scan.odb build/maradi_opn/scan.odb

# CONTENT STAMPS
# A stamp lists the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage reruns on new content, not on a new time.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Fails on any pin over a slew or capacitance limit on the extracted
# parasitics of the final stage.
ELECTRICAL_CLEAN = grep -q '^final electrical: slew 0 capacitance 0$$'
define electrical_clean
	@grep '^final electrical: ' $(1)
	@$(ELECTRICAL_CLEAN) $(1) || { echo "FLOW-FAIL pins over a slew or capacitance limit in $(1)"; exit 1; }
endef

# Fails on SDC objects that match nothing, which OpenSTA only warns about.
define sdc_clean
	@if grep -E 'WARNING STA-[0-9]+.*not found' $(1); then echo "FLOW-FAIL unmatched SDC objects in $(1)"; exit 1; fi
endef

FLOORPLAN_LIB := flow/lib/floorplan.tcl flow/lib/platform.tcl flow/lib/session.tcl flow/lib/checks.tcl \
	flow/lib/scan.tcl flow/lib/pins.tcl flow/cluster_pins.txt
PLACE_LIB := flow/lib/platform.tcl flow/lib/session.tcl flow/lib/checks.tcl

# SYNTHESIS
build/opn_port/synth/inputs.sha: FORCE
	$(call stamp,$(PORT_RTL) flow/lib/synth.tcl flow/opn_port/setup.tcl)

build/maradi_opn/synth/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) flow/lib/synth.tcl flow/maradi_opn/setup.tcl)

build/opn_port/synth/opn_port.v: build/opn_port/synth/inputs.sha
	DESIGN=opn_port OUT_DIR=$(@D) RTL_FILES="$(PORT_RTL)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/lib/synth.tcl
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(@D)/stat.txt

build/maradi_opn/synth/maradi_opn.v: build/maradi_opn/synth/inputs.sha
	DESIGN=maradi_opn OUT_DIR=$(@D) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/lib/synth.tcl
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(@D)/stat.txt

# FLOORPLAN
build/%/floorplan.sha: FORCE
	$(call stamp,$(FLOORPLAN_LIB) flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/clock.tcl constraints/$*.func.sdc)

build/%/floorplan.odb: build/%/synth/$$*.v build/%/floorplan.sha
	DESIGN=$* $(OPENROAD) -log build/$*/floorplan.log flow/lib/floorplan.tcl > /dev/null
	$(call sdc_clean,build/$*/floorplan.log)

build/maradi_opn/floorplan.odb: build/opn_port/views/opn_port.lef

# PLACEMENT
build/%/global_place.sha: FORCE
	$(call stamp,$(PLACE_LIB) flow/lib/global_place.tcl flow/$*/setup.tcl flow/$*/clock.tcl constraints/$*.func.sdc)

build/%/global_place.odb: build/%/floorplan.odb build/%/global_place.sha
	DESIGN=$* $(OPENROAD) -log build/$*/global_place.log flow/lib/global_place.tcl > /dev/null
	$(call sdc_clean,build/$*/global_place.log)

build/%/place.sha: FORCE
	$(call stamp,$(PLACE_LIB) flow/lib/place.tcl flow/lib/report.tcl flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl constraints/$*.func.sdc)

build/%/place.odb: build/%/global_place.odb build/%/place.sha
	DESIGN=$* $(OPENROAD) -log build/$*/place.log flow/lib/place.tcl > /dev/null
	$(call sdc_clean,build/$*/place.log)
	@sed -n '1,12p' build/$*/place.timing.rpt

# SCAN CHAINS
# Stitched by location on the placed database. The top counts the chains
# through its partitions from the partition's chain report.
build/%/scan.sha: FORCE
	$(call stamp,flow/lib/scan_chains.tcl)

build/%/scan.odb: build/%/place.odb build/%/scan.sha
	DESIGN=$* $(OPENROAD) -log build/$*/scan.log flow/lib/scan_chains.tcl > /dev/null
	@grep -E '^scan chains: [0-9]+ chains written' build/$*/scan.log

build/%/scan_chains.txt build/%/scan.v: build/%/scan.odb
	@test -s $@

build/maradi_opn/scan.odb: build/opn_port/scan_chains.txt

# PARTITION VIEWS
# One session a corner, so that no view takes another corner's delays.
build/opn_port/views/inputs.sha: FORCE
	$(call stamp,flow/lib/views.tcl flow/lib/platform.tcl flow/lib/session.tcl flow/opn_port/setup.tcl constraints/opn_port.func.sdc)

$(foreach corner,ss tt ff,build/opn_port/views/opn_port_$(corner).lib): build/opn_port/views/opn_port_%.lib: build/opn_port/scan.odb build/opn_port/views/inputs.sha
	DESIGN=opn_port CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) -log build/opn_port/views/$*.log flow/lib/views.tcl > /dev/null
	$(call sdc_clean,build/opn_port/views/$*.log)

build/opn_port/views/opn_port.lef: build/opn_port/views/opn_port_ss.lib build/opn_port/views/opn_port_tt.lib build/opn_port/views/opn_port_ff.lib
	@test -s $@


# BACK END
# Clock tree, routing and the final views, each stage on the database of the
# one before. Every stage loads SS and FF together. The recipes use the
# Makefile's OPENROAD, stamp and sdc_clean, which are expanded when they run.
BACKEND_LIB := flow/lib/corners.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl flow/lib/repair.tcl \
	scripts/clock_report.tcl
BACKEND_SETTINGS = flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl flow/$*/tree.tcl constraints/$*.func.sdc
# A level with hardened blocks also stamps their final views (below).
VIEW_INPUTS :=

.PHONY: cts-port route-port final-port clock-report-port signoff-port
cts-port: build/opn_port/cts.odb
route-port: build/opn_port/route.odb
final-port: build/opn_port/final/opn_port.gds
clock-report-port: build/opn_port/final/core_clk.clock.rpt

# CLOCK TREE
build/%/cts.sha: FORCE
	$(call stamp,$(BACKEND_LIB) flow/lib/cts.tcl $(BACKEND_SETTINGS))

build/%/cts.odb: build/%/scan.odb build/%/cts.sha
	DESIGN=$* INPUT_DB=$< $(OPENROAD) -log build/$*/cts.log flow/lib/cts.tcl > /dev/null
	$(call sdc_clean,build/$*/cts.log)
	@grep -E '^cts (SS|FF|cells)|^clock report' build/$*/cts.log

# HOLD IN SHIFT MODE
# A session of its own with the shift constraints (flow/lib/hold_shift.tcl
# gives the reason).
build/%/hold.sha: FORCE
	$(call stamp,$(BACKEND_LIB) flow/lib/hold_shift.tcl $(BACKEND_SETTINGS) constraints/$*.shift.sdc $(VIEW_INPUTS))

build/%/hold.odb: build/%/cts.odb build/%/hold.sha
	DESIGN=$* INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -log build/$*/hold.log flow/lib/hold_shift.tcl > /dev/null
	@grep -E '^hold shift|^cts-shift (SS|FF|cells)' build/$*/hold.log

# ROUTING
build/%/route.sha: FORCE
	$(call stamp,$(BACKEND_LIB) flow/lib/route.tcl $(BACKEND_SETTINGS) $(VIEW_INPUTS))

build/%/route.odb: build/%/hold.odb build/%/route.sha
	DESIGN=$* INPUT_DB=$< $(OPENROAD) -log build/$*/route.log flow/lib/route.tcl > /dev/null
	$(call sdc_clean,build/$*/route.log)
	@grep -E '^route (SS|FF|cells|violations|antenna)' build/$*/route.log

# FILL, VIEWS AND GDS
# The final files carry the design's name twice, which a pattern rule can't
# express, so the rules are made for each design: $(1) is the design, $(2)
# the GDS of its hardened blocks, $(3) a pattern of cells that have no GDS
# (the kit's register-file model), which stay empty in the stream, and $(4)
# the LEF files of the macros, which the DEF names, $(5) the stage whose
# database the final stage reads (route where empty).
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
CELL_VTS := R L SL

build/%/final.sha: FORCE
	$(call stamp,$(BACKEND_LIB) flow/lib/final.tcl $(BACKEND_SETTINGS) $(VIEW_INPUTS))

define final_rules
build/$(1)/final/$(1).odb: build/$(1)/$(or $(5),route).odb build/$(1)/final.sha
	DESIGN=$(1) INPUT_DB=build/$(1)/$(or $(5),route).odb $$(OPENROAD) -log build/$(1)/final.log flow/lib/final.tcl > /dev/null
	$$(call sdc_clean,build/$(1)/final.log)
	@grep -E '^final (SS|FF|cells)' build/$(1)/final.log
	$$(call electrical_clean,build/$(1)/final.log)

# KLayout reads the LEF files by paths relative to the DEF, so the platform's
# layer setup is rewritten next to the DEF. A LEF that is not found costs
# the vias with only a warning, so any warning fails the stream, except the
# DEF's 1 nm unit against the 0.25 nm of the GDS.
build/$(1)/final/klayout.lyt: build/$(1)/final/$(1).odb $(filter build/%,$(4))
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7_DIR)/KLayout/asap7.lyt --output $$@ \
		--lef-files $$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $$(foreach vt,$$(CELL_VTS),$$(ASAP7_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
		$(4) --reference-dir $$(@D)

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).odb build/$(1)/final/klayout.lyt $(2)
	GDS_ALLOW_EMPTY='$(3)' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(1).def -rd tech_file=$$(@D)/klayout.lyt -rd layer_map= -rd seal_file= \
		-rd in_files="$$(foreach vt,$$(CELL_VTS),$$(ASAP7_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $(2)" -rd out_file=$$@ \
		-r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/stream.log 2>&1 || { tail -20 build/$(1)/stream.log; rm -f $$@; exit 1; }
	@if grep -i -E 'error|warning' build/$(1)/stream.log | grep -v 'DEF UNITS does not match reader DBU' \
		| grep -v -E "LEF Cell '$(3)' ignored. Matches GDS_ALLOW_EMPTY"; then \
		echo "FLOW-FAIL stream of $$@ has errors or warnings"; rm -f $$@; exit 1; fi

build/$(1)/final/$(1).v build/$(1)/final/$(1).def: build/$(1)/final/$(1).odb
	@test -s $$@
endef

$(eval $(call final_rules,opn_port,,))

# FINAL PARTITION VIEWS
# Written from the routed database and its extracted parasitics, one corner
# a session, without port drivers. The kit has one set of extraction rules,
# so the typical view reads the slow corner's SPEF, which is the same.
.PHONY: final-views-port
final-views-port: build/opn_port/final/views/opn_port.lef
PORT_FINAL_VIEWS := build/opn_port/final/views/opn_port_ss.lib build/opn_port/final/views/opn_port_tt.lib \
	build/opn_port/final/views/opn_port_ff.lib build/opn_port/final/views/opn_port.lef

build/opn_port/final/views/inputs.sha: FORCE
	$(call stamp,flow/lib/views.tcl flow/lib/platform.tcl flow/lib/session.tcl flow/opn_port/setup.tcl constraints/opn_port.func.sdc)

# A static pattern rule: reached through an implicit one, the routed database
# was rebuilt although both its prerequisites were older (GNU make 4.4.1).
$(filter %.lib,$(PORT_FINAL_VIEWS)): build/opn_port/final/views/opn_port_%.lib: build/opn_port/final/opn_port.odb build/opn_port/final/views/inputs.sha
	DESIGN=opn_port CORNER=$(shell echo $* | tr a-z A-Z) INPUT_DB=$< OUT_DIR=$(@D) \
		SPEF=build/opn_port/final/opn_port_$(if $(filter ff,$*),ff,ss).spef \
		$(OPENROAD) -log $(@D)/$*.log flow/lib/views.tcl > /dev/null
	$(call sdc_clean,$(@D)/$*.log)

build/opn_port/final/views/opn_port.lef: build/opn_port/final/views/opn_port_ss.lib build/opn_port/final/views/opn_port_tt.lib build/opn_port/final/views/opn_port_ff.lib
	@test -s $@

# TOP CLOCK TREE
# The planned trunk, the leaf trees and the partition's repair. These rules
# take the place of the pattern rules above for the top. The
# partition views are stamped too, because the trunk balances against their
# clock insertion.
TOP_CTS_FILES := flow/lib/cts_top.tcl flow/lib/trunk.tcl flow/lib/icg_liberty.sh flow/lib/corners.tcl flow/lib/session.tcl \
	flow/lib/checks.tcl flow/lib/stage_report.tcl flow/lib/repair.tcl scripts/clock_report.tcl \
	scripts/gate_enable_report.tcl flow/maradi_opn/setup.tcl flow/maradi_opn/clock.tcl flow/maradi_opn/eco.tcl \
	flow/maradi_opn/tree.tcl constraints/maradi_opn.func.sdc $(PORT_FINAL_VIEWS)

# SEQUENTIAL LIBERTY WITHOUT THE ICG CONDITION
# Read by every back-end session of the top (flow/maradi_opn/tree.tcl) and
# by flat timing; flow/lib/icg_liberty.sh gives the reason. The copies
# follow a stamp of the script and the kit's file, not their dates.
ICG_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,build/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(ICG_LIBERTY:.lib=.sha): build/liberty/%.sha: FORCE
	$(call stamp,flow/lib/icg_liberty.sh $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib)

$(ICG_LIBERTY): build/liberty/%.lib: build/liberty/%.sha
	flow/lib/icg_liberty.sh $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

build/maradi_opn/cts.odb build/maradi_opn/hold.odb build/maradi_opn/route.odb build/maradi_opn/eco_shift.odb \
	build/maradi_opn/eco.odb build/maradi_opn/final/maradi_opn.odb: $(ICG_LIBERTY)

# One thread count for every run of a stage, so that runs repeat. The
# setting is private, so that a stage built on the way keeps its own count.
build/maradi_opn/cts.sha build/maradi_opn/cts.odb build/maradi_opn/hold.sha build/maradi_opn/hold.odb: private override THREADS = 4

.PHONY: cts-top
cts-top: build/maradi_opn/cts.odb

build/maradi_opn/cts.sha: FORCE $(PORT_FINAL_VIEWS)
	$(call stamp,$(TOP_CTS_FILES))

build/maradi_opn/cts.odb: build/maradi_opn/scan.odb build/maradi_opn/cts.sha
	DESIGN=maradi_opn INPUT_DB=$< openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log build/maradi_opn/cts.log flow/lib/cts_top.tcl > /dev/null
	$(call sdc_clean,build/maradi_opn/cts.log)
	@grep -E '^cts (SS|FF|cells)|^trunk report|^gate enable report: worst' build/maradi_opn/cts.log

# TOP ROUTING, FILL, VIEWS AND GDS
# The pattern rules above, with the partition's final views
# stamped too. The stream merges the partition's GDS; the register file is a
# model without layout and stays an empty cell.
build/maradi_opn/hold.sha build/maradi_opn/route.sha build/maradi_opn/final.sha: private VIEW_INPUTS = $(PORT_FINAL_VIEWS)
build/maradi_opn/hold.sha build/maradi_opn/route.sha build/maradi_opn/final.sha: $(PORT_FINAL_VIEWS)
build/maradi_opn/route.sha build/maradi_opn/route.odb: private override THREADS = 12
build/maradi_opn/final.sha build/maradi_opn/final/maradi_opn.odb: private override THREADS = 8

# The M5 strap ends in line with partition pins are shortened on the clock
# stage's database before routing (flow/lib/strap_trim.tcl gives the reason).
build/maradi_opn/grid.sha: FORCE
	$(call stamp,flow/lib/strap_trim.tcl)

build/maradi_opn/grid.odb: build/maradi_opn/hold.odb build/maradi_opn/grid.sha
	DESIGN=maradi_opn INPUT_DB=$< OUTPUT_DB=$@ openroad -no_init -no_splash -threads 1 -exit \
		-log build/maradi_opn/grid.log flow/lib/strap_trim.tcl > /dev/null
	@grep '^strap trim' build/maradi_opn/grid.log

build/maradi_opn/route.odb: build/maradi_opn/grid.odb build/maradi_opn/route.sha
	DESIGN=maradi_opn INPUT_DB=$< openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log build/maradi_opn/route.log flow/lib/route.tcl > /dev/null
	$(call sdc_clean,build/maradi_opn/route.log)
	@grep -E '^route (SS|FF|cells|violations|antenna)' build/maradi_opn/route.log

# ECO ON THE ROUTED DATABASE
# One session a mode, shift first, then the functional mode, which also
# reads setup again (flow/lib/route_eco.tcl). Each passes the database
# through unchanged where nothing misses.
build/maradi_opn/eco.sha build/maradi_opn/eco_shift.odb build/maradi_opn/eco.odb: private override THREADS = 12
build/maradi_opn/eco.sha: FORCE $(PORT_FINAL_VIEWS)
	$(call stamp,$(BACKEND_LIB) flow/lib/route_eco.tcl flow/lib/route_eco_rounds.sh flow/maradi_opn/setup.tcl flow/maradi_opn/eco.tcl \
		flow/maradi_opn/tree.tcl constraints/maradi_opn.func.sdc constraints/maradi_opn.shift.sdc $(PORT_FINAL_VIEWS))

build/maradi_opn/eco_shift.odb: build/maradi_opn/route.odb build/maradi_opn/eco.sha
	rm -f build/maradi_opn/eco_shift_again.log
	DESIGN=maradi_opn MODE=shift INPUT_DB=$< EXTRACT=1 openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log build/maradi_opn/eco_shift_extract.log flow/lib/route_eco.tcl > /dev/null
	DESIGN=maradi_opn MODE=shift INPUT_DB=$< OUTPUT_DB=$@ openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log build/maradi_opn/eco_shift.log flow/lib/route_eco.tcl > /dev/null \
	|| { test -s build/maradi_opn/eco_shift_avoid.txt && DESIGN=maradi_opn MODE=shift INPUT_DB=$< OUTPUT_DB=$@ openroad -no_init \
		-no_splash -threads $(THREADS) -exit -log build/maradi_opn/eco_shift_again.log flow/lib/route_eco.tcl > /dev/null; }
	@grep -hE '^eco shift' build/maradi_opn/eco_shift.log
	@if [ -f build/maradi_opn/eco_shift_again.log ]; then grep -hE '^eco shift' build/maradi_opn/eco_shift_again.log; fi

# The functional mode runs in rounds until a round finds nothing to mend
# on the parasitics extracted from the rounds before, and fails where the
# last round still finds a miss (flow/lib/route_eco_rounds.sh).
ECO_ROUNDS := 4
build/maradi_opn/eco.odb: build/maradi_opn/eco_shift.odb build/maradi_opn/eco.sha
	DESIGN=maradi_opn THREADS=$(THREADS) flow/lib/route_eco_rounds.sh $< $@ $(ECO_ROUNDS)

.PHONY: eco-top
eco-top: build/maradi_opn/eco.odb

$(eval $(call final_rules,maradi_opn,build/opn_port/final/opn_port.gds,fakeregfile_64x64,$$(ASAP7_DIR)/lef/fakeregfile_64x64.lef build/opn_port/final/views/opn_port.lef,eco))

.PHONY: route-top final-top
route-top: build/maradi_opn/route.odb
final-top: build/maradi_opn/final/maradi_opn.gds

# SIGN-OFF
# Every check in both modes, in the command's default folder, where the top's
# levels check finds the run. A run empties its folder first. RECORD=--record
# writes the figures to runs/signoff.csv, and --release applies the release
# bars. Each run deletes its level's pass marker first and writes it only
# when the verdict is SIGNOFF PASS; the marker holds the hashes of the
# final DEF and GDS that passed. The pin closest to each electrical limit
# is listed beside the run (scripts/closest_pins.py).
RECORD ?=
PASS_DIR := build/pass
define signoff_run
	@mkdir -p $(PASS_DIR) $(SIGNOFF_OUT)
	rm -f $(PASS_DIR)/$(1)
	signoff run signoff/$(1).toml -j 6 $(RECORD) --out $(SIGNOFF_OUT)/$(1) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log
	python3 scripts/closest_pins.py $(SIGNOFF_OUT)/$(1)/report.json | tee $(SIGNOFF_OUT)/$(1).closest.txt
	@if tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -q '^SIGNOFF PASS '; then \
		{ tail -n 1 $(SIGNOFF_OUT)/$(1).log; echo "record $(or $(RECORD),none)"; sha256sum $(2)/$(3).def $(2)/$(3).gds; } > $(PASS_DIR)/$(1); \
	else echo "FLOW-FAIL $(1) is not signed off, so it has no pass marker"; exit 1; fi
endef

.PHONY: signoff-port signoff-top
signoff-port: build/opn_port/final/opn_port.gds
	$(call signoff_run,opn_port,build/opn_port/final,opn_port)

signoff-top: build/maradi_opn/final/maradi_opn.gds | signoff-port
	$(call signoff_run,maradi_opn,build/maradi_opn/final,maradi_opn)

# THE BASE'S PROOF
# Before anything is built on the base: its make rules and stage scripts
# must equal flow/base.sha256, both levels must hold a pass marker for the
# final DEF and GDS that are there now, and the final DEFs and every stage's
# figures are compared with the committed record of the release.
# BASE_RECORD is release 1.0.1's record. A run with --release in RECORD
# stops where the base differs from it; a run without is a rehearsal, which
# writes the difference into build/base and goes on. Where no record is
# committed, the run records its own base, which is the release's when the
# run has --release.
BASE_RELEASE := 1.0.1
BASE_RECORD := flow/release-$(BASE_RELEASE).figures
BASE_MODE = $(if $(findstring --release,$(RECORD)),release,rehearsal)
.PHONY: base-inputs base-pass base-ready base-inputs-bad
base-inputs:
	python3 scripts/base_manifest.py check flow/base.sha256

base-pass: base-inputs
	@for level in opn_port maradi_opn; do \
		test -s $(PASS_DIR)/$$level || { echo "FLOW-FAIL $$level has no pass marker, so nothing is built on the base"; exit 1; }; \
		tail -n 2 $(PASS_DIR)/$$level | sha256sum --check --quiet || { echo "FLOW-FAIL $$level's final files changed since its pass marker"; exit 1; }; \
	done
	@echo "base: both levels hold a pass marker for their final files"

# The proof's result, build/base/base.txt, names the base for the records
# and the hand-off of every release built on it.
base-ready: base-pass
	python3 scripts/release_proof.py proof $(BASE_RECORD) build build/base $(BASE_MODE) $(BASE_RELEASE)

# Bad case of the final stages' electrical check: the top's log with one
# pin over a slew limit must fail it.
.PHONY: electrical-clean-bad
electrical-clean-bad: build/maradi_opn/final/maradi_opn.odb
	@mkdir -p build/base
	sed -E 's/^final electrical: slew [0-9]+/final electrical: slew 1/' build/maradi_opn/final.log > build/base/final_bad.log
	if $(ELECTRICAL_CLEAN) build/base/final_bad.log; then echo "FLOW-FAIL the electrical check passed a pin over its limit"; exit 1; fi
	@echo "electrical check: bad case failed as expected"

# Bad cases of the manifest: a copy of the project with one stage script
# changed must fail and name it; one with an ECO script changed must pass.
BASE_BAD := build/base/manifest-bad
base-inputs-bad:
	rm -rf $(BASE_BAD)
	mkdir -p $(BASE_BAD)
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(BASE_BAD)
	echo "# changed" >> $(BASE_BAD)/flow/maradi_opn/gating_enable_eco.tcl
	python3 scripts/base_manifest.py check flow/base.sha256 $(BASE_BAD)
	echo "# changed" >> $(BASE_BAD)/flow/lib/route.tcl
	if python3 scripts/base_manifest.py check flow/base.sha256 $(BASE_BAD) > $(BASE_BAD).log 2>&1; then \
		echo "FLOW-FAIL base_manifest.py passed a changed stage script"; exit 1; fi
	grep '^BASE-FAIL flow/lib/route.tcl differs from flow/base.sha256' $(BASE_BAD).log
	rm -rf $(BASE_BAD)
	@echo "base_manifest: bad case failed as expected"
