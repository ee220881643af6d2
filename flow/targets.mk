# PROJECT TARGETS
# The requirements' targets that the sign-off does not measure, on both final
# databases, the top's clock reports and each level's full sign-off run. The
# top is the release's (TOP_FINAL and TOP_SIGNOFF, flow/checks.mk), the
# partition the base's. The top's clock reports take each partition as a
# region with the insertion of its final view.
TARGETS_OUT := $(RELEASE_OUT)/targets
TARGETS_CLOCKS := $(TARGETS_OUT)/core_clk.clock.rpt $(TARGETS_OUT)/cfg_clk.clock.rpt
TARGETS_INPUTS := $(TOP_FINAL)/maradi_opn.odb build/opn_port/final/opn_port.odb $(TARGETS_CLOCKS) scripts/targets.tcl
TARGETS_RUN = TOP_DB=$(TOP_FINAL)/maradi_opn.odb TOP_SIGNOFF=$(TOP_SIGNOFF) PORT_SIGNOFF=$(SIGNOFF_OUT)/opn_port \
	CLOCK_DIR=$(TARGETS_OUT) openroad -no_init -no_splash -threads 2 -exit scripts/targets.tcl

.PHONY: targets targets-bad

$(TARGETS_CLOCKS) &: $(TOP_FINAL)/maradi_opn.odb build/opn_port/final/views/opn_port_ss.lib \
	build/opn_port/final/views/opn_port_ff.lib scripts/clock_report.tcl scripts/clock_report_final.tcl
	@mkdir -p $(TARGETS_OUT)
	DESIGN=maradi_opn FINAL_DIR=$(TOP_FINAL) CLOCKS="core_clk cfg_clk" REPORT_DIR=$(TARGETS_OUT) THREADS=2 \
		openroad -no_init -no_splash -threads 2 -exit -log $(TARGETS_OUT)/clock_report.log scripts/clock_report_final.tcl > /dev/null

targets: $(TARGETS_INPUTS)
	$(TARGETS_RUN) > $(TARGETS_OUT)/targets.log 2>&1 || { grep -E '^(TARGET-|targets:)' $(TARGETS_OUT)/targets.log; exit 1; }
	@grep -E '^(TARGET-|targets:)' $(TARGETS_OUT)/targets.log

# The bad case moves partition 1 by 20 um. It must fail on the channels, and
# every other target must keep the verdict and figures of the run without it.
targets-bad: $(TARGETS_INPUTS)
	$(TARGETS_RUN) > $(TARGETS_OUT)/targets_plain.log 2>&1 || true
	grep -q '^TARGET-PASS channels:' $(TARGETS_OUT)/targets_plain.log
	if CASE=tests/cases/targets_channel.tcl $(TARGETS_RUN) > $(TARGETS_OUT)/targets_bad.log 2>&1; then \
		echo "FLOW-FAIL targets passed the bad case tests/cases/targets_channel.tcl"; exit 1; fi
	grep '^TARGET-FAIL channels: [0-9.]* um between 0-1' $(TARGETS_OUT)/targets_bad.log
	diff <(grep '^TARGET-' $(TARGETS_OUT)/targets_plain.log | grep -v ' channels:') \
		<(grep '^TARGET-' $(TARGETS_OUT)/targets_bad.log | grep -v ' channels:')
	@echo "targets: bad case failed as expected"
