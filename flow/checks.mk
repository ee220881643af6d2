# RELEASES
# The project's checks and the hand-off read one release of the top: its
# final folder, design list and sign-off run, the base's (release 1.0.1)
# unless set. The partition is the base's in every release. The base's
# outputs keep their paths under build; those of another release take the
# same paths under the folder that holds its final folder, so that no
# release overwrites another's.
TOP_FINAL ?= build/maradi_opn/final
TOP_DESIGN ?= designs/maradi_opn.json
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/maradi_opn
ifeq ($(TOP_FINAL),build/maradi_opn/final)
RELEASE_OUT ?= build
else
RELEASE_OUT ?= $(patsubst %/,%,$(dir $(TOP_FINAL)))
endif

# Logs and work folders of the top's checks
TOP_CHECK_DIR := $(RELEASE_OUT)/maradi_opn

# Each release's settings, for make handoff and for a caller of the checks:
#   $(MAKE) release-checks $(release_1.1)
release_1.0.1 = TOP_FINAL=build/maradi_opn/final TOP_DESIGN=designs/maradi_opn.json TOP_SIGNOFF=$(SIGNOFF_OUT)/maradi_opn
release_1.1 = TOP_FINAL=build/maradi_opn_eco/final TOP_DESIGN=designs/maradi_opn_eco.json TOP_SIGNOFF=$(SIGNOFF_OUT)/maradi_opn_eco

# GATE ENABLES
# The report alone, on the clock stage's database. The bad case reads the
# partition, which has no regional gate, and must fail.
.PHONY: gate-enables-top
gate-enables-top: private override THREADS = 4
gate-enables-top: build/maradi_opn/cts.odb
	DESIGN=maradi_opn openroad -no_init -no_splash -threads $(THREADS) -exit scripts/gate_enable_report.tcl \
		> build/maradi_opn/gate_enable.log 2>&1 || { tail -5 build/maradi_opn/gate_enable.log; exit 1; }
	@grep '^gate enable report' build/maradi_opn/gate_enable.log
	if DESIGN=opn_port INPUT_DB=build/opn_port/cts.odb openroad -no_init -no_splash -threads $(THREADS) -exit \
		scripts/gate_enable_report.tcl > build/maradi_opn/gate_enable_bad.log 2>&1; then \
		echo "FLOW-FAIL gate_enable_report passed the partition, which has no regional gate"; exit 1; fi
	grep -q "gate enable report: 0 regional gates, not 8" build/maradi_opn/gate_enable_bad.log
	@echo "gate_enable_report: bad case failed as expected"

# FINAL CLOCK REPORTS AND PICTURES
# $(1) is the design, $(2) the final folder and $(3) the folder of the
# clock report's log.
define final_check_rules
$(2)/core_clk.clock.rpt: $(2)/$(1).odb scripts/clock_report.tcl scripts/clock_report_final.tcl
	@mkdir -p $(3)
	DESIGN=$(1) FINAL_DIR=$$(@D) $$(OPENROAD) -log $(3)/clock_report.log scripts/clock_report_final.tcl > /dev/null
	@cat $$@

$(2)/$(1).png: $(2)/$(1).odb flow/lib/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=$(1) IMAGE=$$@ openroad -no_init -no_splash -threads $$(THREADS) -gui -exit flow/lib/layout_image.tcl \
		< /dev/null > $(3)/image.log 2>&1
	@test -s $$@
endef

$(eval $(call final_check_rules,opn_port,build/opn_port/final,build/opn_port))
$(eval $(call final_check_rules,maradi_opn,$(TOP_FINAL),$(TOP_CHECK_DIR)))

.PHONY: clock-report-port
clock-report-port: build/opn_port/final/core_clk.clock.rpt

# Every release's final stage writes these beside its database. The rules
# of the stage give the recipes.
$(addprefix $(TOP_FINAL)/maradi_opn,.v .def _ss.spef _ff.spef): $(TOP_FINAL)/maradi_opn.odb

.PHONY: clock-report-top
clock-report-top: $(TOP_FINAL)/core_clk.clock.rpt

# SIGN-OFF OF EVERY LEVEL
# The partition's run comes first, since the top's levels check reads it.
# The project's own scripts follow: clock and gate-enable reports, scan shift
# and the four-state reset check on the final netlists, flat timing and the
# targets that the command does not measure.
.PHONY: signoff scan-shift-final release-checks

# The release's top netlist with the partition's, through the chains that
# the stitching reported, which no release changes.
.NOTPARALLEL: scan-shift-final
scan-shift-final: build/opn_port/final/opn_port.v $(TOP_FINAL)/maradi_opn.v build/opn_port/scan_chains.txt \
		build/maradi_opn/scan_chains.txt
	BUILD_ROOT=$(SCAN_ROOT) SHIFT_OUT=$(RELEASE_OUT) SHIFT_JOBS=$(SHIFT_JOBS) scripts/scan_shift.sh --final opn_port
	@mkdir -p $(TOP_CHECK_DIR)
	BUILD_ROOT=$(SCAN_ROOT) SHIFT_OUT=$(RELEASE_OUT) TOP_NETLIST=$(TOP_FINAL)/maradi_opn.v SHIFT_JOBS=$(SHIFT_JOBS) \
		scripts/scan_shift.sh --final maradi_opn | tee $(TOP_CHECK_DIR)/scan_shift_final.log
	$(if $(filter %_eco.json,$(TOP_DESIGN)),grep '^SCAN-PASS gating_enable: ' $(TOP_CHECK_DIR)/scan_shift_final.log)

# A copy of the release's top netlist with the ENA and SE of u_gate_port2's
# ICG tied low must fail on that gate alone.
.PHONY: scan-shift-final-bad-gate
scan-shift-final-bad-gate: scan-shift-final
	if BUILD_ROOT=$(SCAN_ROOT) SHIFT_OUT=$(RELEASE_OUT) TOP_NETLIST=$(TOP_FINAL)/maradi_opn.v SHIFT_JOBS=$(SHIFT_JOBS) \
		scripts/scan_shift.sh --final --bad-gate maradi_opn > $(TOP_CHECK_DIR)/scan_shift_bad_gate.log 2>&1; then \
		echo "SCAN-FAIL scan_shift passed a closed regional gate"; exit 1; fi
	grep '^SCAN-FAIL gate u_gate_port2: closed in ' $(TOP_CHECK_DIR)/scan_shift_bad_gate.log
	grep -qx 'scan shift gates: 7 passed, 1 failed' $(TOP_CHECK_DIR)/scan_shift_bad_gate.log
	@echo "scan_shift: closed gate case of maradi_opn failed as expected"

# The parts run one after the other, in this order, and make -k signoff runs
# every part even after one has failed.
.NOTPARALLEL: signoff
signoff: signoff-port signoff-top eco-func-bad electrical-clean-bad base-inputs-bad views-top clock-report-port clock-report-top \
	gate-enables-top gate-enables-final pin-order-top scan-shift-final scan-shift-final-bad-gate xcheck flat-timing flat-timing-bad targets targets-bad

# BAD CASE OF THE ROUTED ECO'S ELECTRICAL CHECK
# The functional ECO's check-only round (flow/lib/route_eco.tcl) on the
# top's final database and its own SPEF must pass, and on a copy with one
# driver weakened until its pin is over the slew limit
# (tests/cases/eco_slew_fault.tcl) it must fail and name that pin. The
# fault is planted, so that the case does not depend on the base having a
# pin over a limit of its own. Round 2 keeps no hold margin, so only a miss
# fails the clean case.
.PHONY: eco-func-bad
ECO_FUNC_BAD := build/maradi_opn/eco_func_bad
eco-func-bad: build/maradi_opn/final/maradi_opn.odb tests/cases/eco_slew_fault.tcl flow/lib/route_eco.tcl
	rm -rf $(ECO_FUNC_BAD)
	mkdir -p $(ECO_FUNC_BAD)
	for corner in ss ff; do cp build/maradi_opn/final/maradi_opn_$$corner.spef $(ECO_FUNC_BAD)/eco_func_round2_$$corner.spef; done
	DESIGN=maradi_opn MODE=func ROUND=2 CHECK_ONLY=1 OUT_DIR=$(ECO_FUNC_BAD) INPUT_DB=build/maradi_opn/final/maradi_opn.odb \
		OUTPUT_DB=$(ECO_FUNC_BAD)/clean.odb $(OPENROAD) -log $(ECO_FUNC_BAD)/clean.log flow/lib/route_eco.tcl > /dev/null \
		|| { grep -h '^FLOW-FAIL' $(ECO_FUNC_BAD)/clean.log; echo "FLOW-FAIL the functional ECO's check failed the final database"; exit 1; }
	DESIGN=maradi_opn INPUT_DB=build/maradi_opn/final/maradi_opn.odb SPEF_DIR=$(ECO_FUNC_BAD) OUTPUT_DB=$(ECO_FUNC_BAD)/fault.odb \
		$(OPENROAD) -log $(ECO_FUNC_BAD)/fault.log tests/cases/eco_slew_fault.tcl > /dev/null \
		|| { grep -h '^FAULT-FAIL' $(ECO_FUNC_BAD)/fault.log; exit 1; }
	@grep '^eco slew fault: ' $(ECO_FUNC_BAD)/fault.log
	pin=$$(sed -n 's|^eco slew fault: .*, \([^ ]*\) [0-9.]* ps (was .*|\1|p' $(ECO_FUNC_BAD)/fault.log); \
	test -n "$$pin" || { echo "FLOW-FAIL no planted pin in $(ECO_FUNC_BAD)/fault.log"; exit 1; }; \
	if DESIGN=maradi_opn MODE=func ROUND=2 CHECK_ONLY=1 OUT_DIR=$(ECO_FUNC_BAD) INPUT_DB=$(ECO_FUNC_BAD)/fault.odb \
		OUTPUT_DB=$(ECO_FUNC_BAD)/bad.odb $(OPENROAD) -log $(ECO_FUNC_BAD)/bad.log flow/lib/route_eco.tcl > /dev/null; then \
		echo "FLOW-FAIL the functional ECO's check passed a pin over its slew limit"; exit 1; fi; \
	grep '^FLOW-FAIL eco func round 2: misses left, .* pins over a slew or capacitance limit (' $(ECO_FUNC_BAD)/bad.log | grep -F "$$pin"
	@echo "route_eco: bad case failed as expected"

# CHECKS OF A RELEASE
# The project's scripts on the release that TOP_FINAL, TOP_DESIGN and
# TOP_SIGNOFF name, in this order, with their bad cases. The targets read
# the release's sign-off run, which is not made here.
.NOTPARALLEL: release-checks
release-checks: clock-report-top gate-enables-final pin-order-top scan-shift-final scan-shift-final-bad-gate xcheck flat-timing flat-timing-bad \
	targets targets-bad

# HAND-OFF VIEWS OF THE TOP
# LEF and Liberty by corner for the chip, beside the GDS, netlist and SPEF of
# the final stage. The constraints are those in constraints/.
.PHONY: views-top
TOP_VIEWS := $(foreach corner,ss tt ff,$(TOP_FINAL)/views/maradi_opn_$(corner).lib)
views-top: $(TOP_FINAL)/views/maradi_opn.lef

$(TOP_VIEWS): $(TOP_FINAL)/views/maradi_opn_%.lib: $(TOP_FINAL)/maradi_opn.odb flow/lib/handoff_views.tcl $(PORT_FINAL_VIEWS)
	@mkdir -p $(@D)
	DESIGN=maradi_opn CORNER=$(shell echo $* | tr a-z A-Z) FINAL_DIR=$(TOP_FINAL) $(OPENROAD) -log $(@D)/$*.log \
		flow/lib/handoff_views.tcl > /dev/null
	$(call sdc_clean,$(@D)/$*.log)

$(TOP_FINAL)/views/maradi_opn.lef: $(TOP_VIEWS)
	@test -s $@

# CLUSTER PIN ORDERS
# Each cluster edge's pins in the cluster's pin order, with layer and
# coordinates, from the final DEF, checked against the order that the
# floorplan used. The bad case swaps two pins and must fail.
.PHONY: pin-order-top
pin-order-top: $(TOP_FINAL)/maradi_opn.odb scripts/pin_order.py flow/cluster_pins.txt
	python3 scripts/pin_order.py $(TOP_FINAL)/maradi_opn.def flow/cluster_pins.txt $(TOP_FINAL)/pin_order
	@mkdir -p $(TOP_CHECK_DIR)
	if python3 scripts/pin_order.py $(TOP_FINAL)/maradi_opn.def flow/cluster_pins.txt $(TOP_CHECK_DIR)/pin_order_bad \
		--swap 'copy_c0_tag[3]' 'copy_c0_tag[4]' > $(TOP_CHECK_DIR)/pin_order_bad.log; then \
		echo "FLOW-FAIL pin_order.py passed two swapped pins"; exit 1; fi
	grep -q '^PIN-ORDER-FAIL cluster 0: copy_c0_tag' $(TOP_CHECK_DIR)/pin_order_bad.log
	@echo "pin_order: bad case failed as expected"

# GATE ENABLES ON THE FINAL DATABASE
# Each regional gate's enable register, clock arrivals and ENA slack at SS
# and FF with the extracted parasitics. The bad case reads a folder without
# SPEF and must fail.
.PHONY: gate-enables-final
gate-enables-final: $(TOP_FINAL)/gate_enable.rpt
$(TOP_FINAL)/gate_enable.rpt: $(TOP_FINAL)/maradi_opn.odb scripts/gate_enable_final.tcl $(ICG_LIBERTY)
	@mkdir -p $(TOP_CHECK_DIR)
	DESIGN=maradi_opn FINAL_DIR=$(TOP_FINAL) $(OPENROAD) scripts/gate_enable_final.tcl > $(TOP_CHECK_DIR)/gate_enable_final.log 2>&1 \
		|| { grep -E 'GATE-ENABLE-FAIL|Error' $(TOP_CHECK_DIR)/gate_enable_final.log; rm -f $@; exit 1; }
	@grep -E '^gate enable final: 8 gates' $(TOP_CHECK_DIR)/gate_enable_final.log
	if DESIGN=maradi_opn FINAL_DIR=$(TOP_FINAL) GATE_ENABLE_SPEF_DIR=$(TOP_CHECK_DIR) $(OPENROAD) scripts/gate_enable_final.tcl \
		> $(TOP_CHECK_DIR)/gate_enable_final_bad.log 2>&1; then \
		echo "FLOW-FAIL gate_enable_final.tcl passed without SPEF"; exit 1; fi
	grep -q '^GATE-ENABLE-FAIL .*spef is missing' $(TOP_CHECK_DIR)/gate_enable_final_bad.log
	@echo "gate_enable_final: bad case failed as expected"

# HAND-OFF
# make handoff collects, from the final databases of one release (RELEASE,
# 1.1 unless set), the views that the chip needs into the release's folder
# (build/handoff for release 1.0.1, build/maradi_opn_eco/handoff for 1.1),
# with a manifest of every file, the release, the base that built it, the
# run (HANDOFF_RUN) and the commit. It runs make again with the release's
# settings, so that the views of the release's database are built. The
# constraints are written plain for each level, mode and corner by
# flow/lib/handoff_sdc.tcl. Both releases need the base's proof and pass
# markers, and release 1.1 the ECO's marker as well. Release 1.0 was built
# by the flow of its own commit (d4de331) and is made only there.
RELEASE ?= 1.1
HANDOFF_DIR := $(RELEASE_OUT)/handoff
HANDOFF_RUN ?= make-handoff
handoff_sdc_field = $(word $(2),$(subst ., ,$(notdir $(1))))
PORT_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,ss tt ff,build/opn_port/final/handoff/opn_port.$(mode).$(corner).sdc))
TOP_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP_FINAL)/handoff/maradi_opn.$(mode).$(corner).sdc))

$(PORT_HANDOFF_SDC): build/opn_port/final/opn_port.odb flow/lib/handoff_sdc.tcl $(PORT_FINAL_VIEWS)
$(TOP_HANDOFF_SDC): $(TOP_FINAL)/maradi_opn.odb flow/lib/handoff_sdc.tcl $(PORT_FINAL_VIEWS) $(ICG_LIBERTY)
$(PORT_HANDOFF_SDC) $(TOP_HANDOFF_SDC):
	@mkdir -p $(@D)
	DESIGN=$(call handoff_sdc_field,$@,1) MODE=$(call handoff_sdc_field,$@,2) \
		CORNER=$(shell echo $(call handoff_sdc_field,$@,3) | tr a-z A-Z) FINAL_DIR=$(patsubst %/,%,$(dir $(@D))) OUT_FILE=$@ \
		$(OPENROAD) -log $(@:.sdc=.log) flow/lib/handoff_sdc.tcl > /dev/null || { grep -E 'HANDOFF-FAIL|Error' $(@:.sdc=.log); exit 1; }
	@grep '^handoff sdc' $(@:.sdc=.log)

.PHONY: handoff handoff-release
handoff:
	$(if $(filter 1.0,$(RELEASE)),$(error release 1.0 is built only at its own commit, d4de331))
	$(MAKE) --no-print-directory handoff-release RELEASE=$(RELEASE) \
		$(or $(release_$(RELEASE)),$(error RELEASE is 1.0.1 or 1.1, not '$(RELEASE)'))

# The file list names the release's files through TOP_FINAL and TARGETS_OUT.
HANDOFF_ENV = RUN=$(HANDOFF_RUN) RELEASE=$(RELEASE) BASE="$$(head -n 1 build/base/base.txt)" TOP_FINAL=$(TOP_FINAL) \
	TARGETS_OUT=$(TARGETS_OUT)
handoff-release: | base-pass $(if $(filter 1.1,$(RELEASE)),eco-pass)
handoff-release: views-top pin-order-top clock-report-top clock-report-port gate-enables-final $(PORT_HANDOFF_SDC) \
		$(TOP_HANDOFF_SDC) $(TOP_FINAL)/maradi_opn.gds build/opn_port/final/opn_port.gds $$(TARGETS_OUT)/cfg_clk.clock.rpt \
		flow/handoff.tsv scripts/manifest.py
	@# The base named by the run's proof must be the one in build now.
	python3 scripts/release_proof.py check build/base/base.figures build
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR)_bad
	$(HANDOFF_ENV) python3 scripts/manifest.py $(HANDOFF_DIR) flow/handoff.tsv
	@# Bad case: a list that names a file the build does not have must fail.
	{ cat flow/handoff.tsv; printf 'missing.lef\t$$TOP_FINAL/views/missing.lef\t-\n'; } > $(HANDOFF_DIR)_bad.tsv
	if $(HANDOFF_ENV) python3 scripts/manifest.py $(HANDOFF_DIR)_bad $(HANDOFF_DIR)_bad.tsv > $(HANDOFF_DIR)_bad.log 2>&1; then \
		echo "FLOW-FAIL manifest.py passed a list with a missing file"; exit 1; fi
	grep -q '^MANIFEST-FAIL .*missing.lef is missing or empty' $(HANDOFF_DIR)_bad.log
	rm -rf $(HANDOFF_DIR)_bad
	@echo "manifest: bad case failed as expected"
