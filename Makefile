.DEFAULT_GOAL := place-top

# The base's rules and settings come first (flow/base.mk).
include flow/base.mk
ifneq ($(wildcard protocol/model.mk),)
include protocol/model.mk
endif
include flow/checks.mk
ifneq ($(wildcard flow/targets.mk),)
include flow/targets.mk
endif
ifneq ($(wildcard flow/flat.mk),)
include flow/flat.mk
endif

.PHONY: early ci-flow check-floorplan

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
# On the RTL of the release's design list (TOP_DESIGN, flow/checks.mk), which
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
