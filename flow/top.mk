# TOP CLOCK TREE
# The planned trunk, the leaf trees and the partition's repair. These rules
# take the place of the pattern rules in flow/backend.mk for the top. The
# partition views are stamped too, because the trunk balances against their
# clock insertion.
TOP_CTS_FILES := flow/lib/cts_top.tcl flow/lib/trunk.tcl flow/lib/corners.tcl flow/lib/session.tcl \
	flow/lib/checks.tcl flow/lib/stage_report.tcl flow/lib/repair.tcl scripts/clock_report.tcl \
	scripts/gate_enable_report.tcl flow/maradi_opn/setup.tcl flow/maradi_opn/clock.tcl flow/maradi_opn/eco.tcl \
	flow/maradi_opn/tree.tcl constraints/maradi_opn.func.sdc build/opn_port/views/opn_port_ss.lib \
	build/opn_port/views/opn_port_ff.lib build/opn_port/views/opn_port.lef

# One thread count for every run of the stage, so that runs repeat.
build/maradi_opn/cts.sha build/maradi_opn/cts.odb gate-enables-top: THREADS = 4

.PHONY: cts-top gate-enables-top
cts-top: build/maradi_opn/cts.odb

build/maradi_opn/cts.sha: FORCE
	$(call stamp,$(TOP_CTS_FILES))

build/maradi_opn/cts.odb: build/maradi_opn/scan.odb build/maradi_opn/cts.sha
	DESIGN=maradi_opn INPUT_DB=$< openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log build/maradi_opn/cts.log flow/lib/cts_top.tcl > /dev/null
	$(call sdc_clean,build/maradi_opn/cts.log)
	@grep -E '^cts (SS|FF|cells)|^trunk report|^gate enable report: worst' build/maradi_opn/cts.log

# GATE ENABLES
# The report alone, on the clock stage's database. The bad case reads the
# partition, which has no regional gate, and must fail.
gate-enables-top: build/maradi_opn/cts.odb
	DESIGN=maradi_opn openroad -no_init -no_splash -threads $(THREADS) -exit scripts/gate_enable_report.tcl \
		> build/maradi_opn/gate_enable.log 2>&1 || { tail -5 build/maradi_opn/gate_enable.log; exit 1; }
	@grep '^gate enable report' build/maradi_opn/gate_enable.log
	if DESIGN=opn_port INPUT_DB=build/opn_port/cts.odb openroad -no_init -no_splash -threads $(THREADS) -exit \
		scripts/gate_enable_report.tcl > build/maradi_opn/gate_enable_bad.log 2>&1; then \
		echo "FLOW-FAIL gate_enable_report passed the partition, which has no regional gate"; exit 1; fi
	grep -q "gate enable report: 0 regional gates, not 8" build/maradi_opn/gate_enable_bad.log
	@echo "gate_enable_report: bad case failed as expected"
