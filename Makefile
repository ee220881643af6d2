SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place-top
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
MAKEFLAGS += --no-builtin-rules

ifneq ($(wildcard protocol/model.mk),)
include protocol/model.mk
endif
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
endif
ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
endif
ifneq ($(wildcard flow/targets.mk),)
include flow/targets.mk
endif
ifneq ($(wildcard flow/flat.mk),)
include flow/flat.mk
endif

# Every stage runs on a pinned thread count, here or in its rule, since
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

.PHONY: synth-port place-port views-port synth-top place-top scan early ci-flow check-floorplan FORCE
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

# EARLY SIGN-OFF
# Both levels on their placed and stitched databases. The top reads the
# partition through its views.
early: build/opn_port/scan.odb build/maradi_opn/scan.odb
	signoff run signoff/opn_port.toml --early build/opn_port/scan.odb --out $(SIGNOFF_OUT)/opn_port.early
	signoff run signoff/maradi_opn.toml --early build/maradi_opn/scan.odb -D port_views=build/opn_port/views --out $(SIGNOFF_OUT)/maradi_opn.early

# CI
# Synthesis and global placement of the partition. Each stage stops on an
# unconstrained endpoint, an SDC object that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: build/opn_port/global_place.odb

# FLOORPLAN AND SCAN CHECK
# Each bad case must fail on its own check, so that the check is seen to
# catch the fault.
define bad_case
	if DESIGN=$(1) CASE=tests/cases/$(2).tcl $(OPENROAD) scripts/check_floorplan.tcl > build/$(1)/check_$(2).log 2>&1; then \
		echo "FLOW-FAIL check_floorplan passed the bad case tests/cases/$(2).tcl"; exit 1; fi
	grep -q '$(3)' build/$(1)/check_$(2).log
	@echo "check_floorplan: bad case $(2) failed as expected"
endef

check-floorplan: build/opn_port/scan.odb build/maradi_opn/scan.odb
	DESIGN=opn_port $(OPENROAD) scripts/check_floorplan.tcl
	DESIGN=maradi_opn $(OPENROAD) scripts/check_floorplan.tcl
	$(call bad_case,opn_port,floorplan_pin_side,CHECK-FAIL pin side)
	$(call bad_case,opn_port,scan_chain_open,CHECK-FAIL scan chains)
	$(call bad_case,maradi_opn,scan_chain_partition,CHECK-FAIL scan chains)

# CONTINUOUS INTEGRATION
# Run with make -j 3: the sign-off groups of both levels need only the
# sources and run beside the flow.
.PHONY: ci bench bench-opn_port bench-maradi_opn
ci: bench ci-flow early check-floorplan xcheck scan-shift

bench: bench-opn_port bench-maradi_opn

bench-opn_port bench-maradi_opn: bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$*.ci

# SCAN SHIFT
# Runs on the netlists stitched by flow/lib/scan_chains.tcl, in Verilator.
# Each bad case leaves one SI open in the first chain stitched at its level
# and must fail on that chain alone. The top links the partition library of
# the partition's run. The runs go one at a time, each with SHIFT_JOBS
# compile jobs, because the top waits for the partition's library anyway.
SCAN_ROOT ?= build
SHIFT_JOBS ?= 4
shift_bad_chain_opn_port := 0
shift_bad_chain_maradi_opn := 8
shift_bad_summary_opn_port := 1 passed, 1 failed
shift_bad_summary_maradi_opn := 11 passed, 1 failed
.PHONY: scan-shift scan-shift-opn_port scan-shift-maradi_opn scan-shift-bad-opn_port scan-shift-bad-maradi_opn
.NOTPARALLEL: scan-shift
scan-shift: scan-shift-maradi_opn scan-shift-bad-opn_port scan-shift-bad-maradi_opn

scan-shift-opn_port scan-shift-maradi_opn: scan-shift-%: build/%/scan.v build/%/scan_chains.txt
	BUILD_ROOT=$(SCAN_ROOT) SHIFT_JOBS=$(SHIFT_JOBS) scripts/scan_shift.sh $*

scan-shift-maradi_opn: scan-shift-opn_port

scan-shift-bad-opn_port scan-shift-bad-maradi_opn: scan-shift-bad-%: scan-shift-%
	if BUILD_ROOT=$(SCAN_ROOT) SHIFT_JOBS=$(SHIFT_JOBS) scripts/scan_shift.sh --bad $* > $(SCAN_ROOT)/$*/scan_shift_bad.log 2>&1; then \
		echo "SCAN-FAIL scan_shift passed the bad case of $*"; exit 1; fi
	grep 'SCAN-FAIL chain $(shift_bad_chain_$*):' $(SCAN_ROOT)/$*/scan_shift_bad.log
	grep -qx 'scan shift: $(shift_bad_summary_$*)' $(SCAN_ROOT)/$*/scan_shift_bad.log
	@echo "scan_shift: bad case of $* failed as expected"

# FOUR-STATE RESET CHECK
# On the RTL of the release's design list (TOP_DESIGN, flow/top.mk), which
# for a patched release is made from its rules. The bad case keeps one
# landing-buffer register unknown through the reset, and must fail on the
# register-file write valid that it drives.
XCHECK_OUT ?= $(RELEASE_OUT)/xcheck
XCHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
XCHECK_RUN = XCHECK_OUT=$(XCHECK_OUT) XCHECK_DESIGN=$(TOP_DESIGN) tests/xcheck/run.sh
.PHONY: xcheck
xcheck: $(TOP_DESIGN) $(XCHECK_RTL)
	mkdir -p $(XCHECK_OUT)
	$(XCHECK_RUN)
	if $(XCHECK_RUN) --bad > $(XCHECK_OUT)/bad.log 2>&1; then \
		echo "XCHECK-FAIL xcheck passed the bad case"; exit 1; fi
	grep -m 1 'XCHECK-FAIL cycle [0-9]*: rf_write_c1_valid is unknown' $(XCHECK_OUT)/bad.log
	@echo "xcheck: bad case failed as expected"

# RELEASE 1.1
# Last, since its rules use the design lists and stages above.
include flow/eco.mk
