# RELEASE 1.1
# The gating_enable change as an ECO on the base's routed database. rtl/ and
# tb/ stay as released; eco/rtl.patch and eco/tb.patch are applied to a copy
# in build/maradi_opn_eco/src, which designs/maradi_opn_eco.json lists.
ECO_DIR := build/maradi_opn_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(call design_files,maradi_opn_eco)

.PHONY: eco-src synth-eco
eco-src: $(ECO_SRC)/patched.sha
synth-eco: $(ECO_DIR)/synth/maradi_opn.v

# PATCHED COPY
# Made again from rtl/ and tb/ whenever either or a patch changes.
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/patched.sha: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sha

$(ECO_RTL): $(ECO_SRC)/patched.sha
	@test -s $@

# SYNTHESIS FOR EQUIVALENCE
# The layout is not rebuilt from this netlist. Sign-off compares the ECO's
# final netlist with it.
$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/patched.sha FORCE
	$(call stamp,$(ECO_RTL) flow/lib/synth.tcl flow/maradi_opn/setup.tcl)

$(ECO_DIR)/synth/maradi_opn.v: $(ECO_DIR)/synth/inputs.sha
	DESIGN=maradi_opn OUT_DIR=$(@D) RTL_FILES="$(ECO_RTL)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/lib/synth.tcl
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(@D)/stat.txt

# THE BASE'S PROOF, BAD CASE
# The ECO starts only after base-ready (flow/base.mk). Its bad case reads a
# copy of the top's build in which one cell of the final DEF has moved by
# one site (the DEF's lines are indented, and the moved cell is the first
# placed one) and the routing stage's setup figure differs, against this
# run's own record of its base. With --release it must stop and name the
# routing stage; as a rehearsal it must go on and say so.
RELEASE_BAD := $(ECO_DIR)/release-proof-bad
.PHONY: release-proof-bad
release-proof-bad: | base-ready
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)/maradi_opn/final
	ln -s $(abspath build/opn_port) $(RELEASE_BAD)/opn_port
	for log in build/maradi_opn/*.log; do ln -s $(abspath $$log) $(RELEASE_BAD)/maradi_opn/; done
	rm $(RELEASE_BAD)/maradi_opn/route.log
	sed -E '0,/^route (SS|FF): setup wns/s/(^route (SS|FF): setup wns )([0-9.-]+)/\1999.9/' build/maradi_opn/route.log \
		> $(RELEASE_BAD)/maradi_opn/route.log
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) += 54; done = 1 } { print }' build/maradi_opn/final/maradi_opn.def \
		> $(RELEASE_BAD)/maradi_opn/final/maradi_opn.def
	if python3 scripts/release_proof.py proof build/base/base.figures $(RELEASE_BAD) $(RELEASE_BAD)/release release $(BASE_RELEASE) \
		> $(RELEASE_BAD).log 2>&1; then echo "RELEASE-FAIL release_proof.py let a changed base through with --release"; exit 1; fi
	grep '^RELEASE-FAIL maradi_opn: final DEF ' $(RELEASE_BAD).log
	grep '^RELEASE-FAIL maradi_opn: first differing stage route$$' $(RELEASE_BAD).log
	python3 scripts/release_proof.py proof build/base/base.figures $(RELEASE_BAD) $(RELEASE_BAD)/rehearsal rehearsal $(BASE_RELEASE) \
		> $(RELEASE_BAD)-rehearsal.log 2>&1
	grep -q '^base: rehearsal, not a release: the base differs' $(RELEASE_BAD)/rehearsal/base.txt
	grep -q '^maradi_opn: first differing stage route$$' $(RELEASE_BAD)/rehearsal/base.txt
	@echo "release_proof: bad case stopped with --release and went on as a rehearsal, as expected"

# GATING ENABLE ECO
# flow/maradi_opn/gating_enable_eco.tcl edits the base's final database,
# and the final stage of flow/lib/final.tcl refills, extracts and writes the
# views of the result into $(ECO_DIR)/final.
.PHONY: eco-release
eco-release: $(ECO_DIR)/final/maradi_opn.gds

$(ECO_DIR)/eco.sha $(ECO_DIR)/eco.odb: private override THREADS = 12
$(ECO_DIR)/final.sha $(ECO_DIR)/final/maradi_opn.odb: private override THREADS = 8

$(ECO_DIR)/eco.sha: FORCE
	$(call stamp,flow/maradi_opn/gating_enable_eco.tcl flow/maradi_opn/gating_enable_route.tcl \
		flow/maradi_opn/gating_enable_splice.tcl flow/maradi_opn/gating_enable_drc.tcl flow/maradi_opn/gating_enable_ndr.tcl \
		flow/maradi_opn/gating_enable_lib.tcl flow/maradi_opn/setup.tcl flow/maradi_opn/tree.tcl \
		flow/lib/corners.tcl flow/lib/session.tcl flow/lib/checks.tcl constraints/maradi_opn.func.sdc $(PORT_FINAL_VIEWS))

# The edit on the released database; then, in up to ECO_ROUTE_TRIES tries,
# the touched nets' routing in a scratch session from DEF with every other
# wire held, the splice of that wiring into the edited database, and the
# router's rules on the spliced database around the new wires, whose markers
# on a touched net become keep-outs of the next try
# (flow/maradi_opn/gating_enable_drc.tcl); then the clock nets' non-default
# spacing beside the new wires. The stage fails where the last try still
# has a marker on a touched net.
ECO_ROUTE_TRIES := 3
$(ECO_DIR)/eco.odb: build/maradi_opn/final/maradi_opn.odb $(ECO_DIR)/eco.sha $(ICG_LIBERTY) | base-ready
	DESIGN=maradi_opn INPUT_DB=$< OUTPUT_DB=$(ECO_DIR)/eco_edit.odb OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash \
		-threads $(THREADS) -exit -log $(ECO_DIR)/eco.log flow/maradi_opn/gating_enable_eco.tcl > /dev/null
	$(call sdc_clean,$(ECO_DIR)/eco.log)
	rm -f $(ECO_DIR)/gating_enable_keepout.txt $(ECO_DIR)/eco_route_*.log $(ECO_DIR)/eco_splice_*.log $(ECO_DIR)/eco_drc_*.log
	for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
		OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_DIR)/eco_route_$$try.log \
			flow/maradi_opn/gating_enable_route.tcl > /dev/null || { rm -f $@; exit 1; }; \
		INPUT_DB=$(ECO_DIR)/eco_edit.odb OUTPUT_DB=$@ OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads $(THREADS) \
			-exit -log $(ECO_DIR)/eco_splice_$$try.log flow/maradi_opn/gating_enable_splice.tcl > /dev/null || { rm -f $@; exit 1; }; \
		if TRY=$$try THREADS=$(THREADS) INPUT_DB=$@ OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit \
			-log $(ECO_DIR)/eco_drc_$$try.log flow/maradi_opn/gating_enable_drc.tcl > /dev/null; then break; fi; \
		grep -h '^FLOW-FAIL' $(ECO_DIR)/eco_drc_$$try.log || true; \
		grep -q '^FLOW-FAIL gating eco: [0-9]* markers of the router' $(ECO_DIR)/eco_drc_$$try.log || { rm -f $@; exit 1; }; \
		if [ $$try -eq $(ECO_ROUTE_TRIES) ]; then rm -f $@; exit 1; fi; \
	done
	INPUT_DB=$@ OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads 1 -exit -log $(ECO_DIR)/eco_ndr.log \
		flow/maradi_opn/gating_enable_ndr.tcl > /dev/null || { rm -f $@; exit 1; }
	@cat $(ECO_DIR)/gating_enable_eco.txt

# Bad case of the non-default spacing check: at twenty times each rule's
# spacing the new wires cannot pass.
.PHONY: gating-ndr-bad
gating-ndr-bad: $(ECO_DIR)/eco.odb
	if SCALE=20 INPUT_DB=$< OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads 1 -exit \
		-log $(ECO_DIR)/eco_ndr_bad.log flow/maradi_opn/gating_enable_ndr.tcl > /dev/null; then \
		echo "FLOW-FAIL the non-default spacing check passed at twenty times the rule"; exit 1; fi
	grep '^FLOW-FAIL gating eco: [0-9]* pairs of shapes closer than the non-default spacing' $(ECO_DIR)/eco_ndr_bad.log
	@echo "gating_enable_ndr: bad case failed as expected"

# Bad case of the routing check: a copy of the spliced database with one
# shape of the inverter's output net laid over a neighbour's wire must fail
# it (tests/cases/gating_drc_short.tcl).
DRC_BAD := $(ECO_DIR)/drc-bad
.PHONY: gating-drc-bad
gating-drc-bad: $(ECO_DIR)/eco.odb
	rm -rf $(DRC_BAD)
	mkdir -p $(DRC_BAD)
	cp $(ECO_DIR)/gating_enable_nets.txt $(DRC_BAD)/
	INPUT_DB=$< OUTPUT_DB=$(DRC_BAD)/eco_bad.odb OUT_DIR=$(DRC_BAD) openroad -no_init -no_splash -threads 1 -exit \
		-log $(DRC_BAD)/fault.log tests/cases/gating_drc_short.tcl > /dev/null
	grep '^gating drc fault: ' $(DRC_BAD)/fault.log
	if THREADS=$(THREADS) INPUT_DB=$(DRC_BAD)/eco_bad.odb OUT_DIR=$(DRC_BAD) openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log $(DRC_BAD)/drc.log flow/maradi_opn/gating_enable_drc.tcl > /dev/null; then \
		echo "FLOW-FAIL the gating ECO's routing check passed a short"; exit 1; fi
	grep '^FLOW-FAIL gating eco: [0-9]* markers of the router' $(DRC_BAD)/drc.log
	@echo "gating_enable_drc: bad case failed as expected"

$(ECO_DIR)/final.sha: FORCE
	$(call stamp,$(BACKEND_LIB) flow/lib/final.tcl flow/maradi_opn/setup.tcl flow/maradi_opn/tree.tcl \
		constraints/maradi_opn.func.sdc $(PORT_FINAL_VIEWS))

# The ECO's final stage fails where its SS setup slack is more than
# ECO_SLACK_LOSS below the base's final stage: 21.4 ps, 2% of the 1,071.4 ps
# period, the tolerance of sign-off's record for a slack. One inverter on
# the gate-enable logic must not move the block's worst slack by more.
ECO_SLACK_LOSS := 21.4
define eco_slack_kept
	@awk -v loss=$(ECO_SLACK_LOSS) '/^final SS: setup wns / { if (FILENAME == ARGV[1]) base = $$5; else eco = $$5 } \
		END { if (base == "" || eco == "") { print "FLOW-FAIL no final SS setup line in " ARGV[1] " or " ARGV[2]; exit 1 } \
		printf "eco slack: SS setup %.1f ps on the base, %.1f ps after the ECO\n", base, eco; \
		if (base - eco > loss) { printf "FLOW-FAIL the ECO lost %.1f ps of SS setup, more than %.1f ps\n", base - eco, loss; exit 1 } }' \
		$(1) $(2)
endef

$(ECO_DIR)/final/maradi_opn.odb: $(ECO_DIR)/eco.odb $(ECO_DIR)/final.sha
	DESIGN=maradi_opn INPUT_DB=$< OUT_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log $(ECO_DIR)/final.log flow/lib/final.tcl > /dev/null
	$(call sdc_clean,$(ECO_DIR)/final.log)
	@grep -E '^final (SS|FF|cells)' $(ECO_DIR)/final.log
	$(call electrical_clean,$(ECO_DIR)/final.log)
	$(call eco_slack_kept,build/maradi_opn/final.log,$(ECO_DIR)/final.log) || { rm -f $@; exit 1; }

# Bad case of the slack check: the ECO's final log with its SS setup 30 ps
# below the base's must fail it.
.PHONY: eco-slack-bad
eco-slack-bad: $(ECO_DIR)/final/maradi_opn.odb
	awk '/^final SS: setup wns / { $$5 = sprintf("%.1f", $$5 - 30) } { print }' build/maradi_opn/final.log > $(ECO_DIR)/final_bad.log
	if $(MAKE) --no-print-directory -s eco-slack-check ECO_SLACK_LOG=$(ECO_DIR)/final_bad.log; then \
		echo "FLOW-FAIL the ECO's slack check passed a loss of 30 ps"; exit 1; fi
	@echo "eco slack check: bad case failed as expected"

.PHONY: eco-slack-check
eco-slack-check:
	$(call eco_slack_kept,build/maradi_opn/final.log,$(ECO_SLACK_LOG))

$(ECO_DIR)/final/maradi_opn.def $(ECO_DIR)/final/maradi_opn.v $(ECO_DIR)/final/maradi_opn_ss.spef \
		$(ECO_DIR)/final/maradi_opn_ff.spef: $(ECO_DIR)/final/maradi_opn.odb
	@test -s $@

# STREAM
# As for the base (flow/base.mk): the partition's GDS is merged, the
# register file stays an empty cell, and any warning fails the stream.
ECO_MACRO_LEFS := $(ASAP7_DIR)/lef/fakeregfile_64x64.lef build/opn_port/final/views/opn_port.lef

$(ECO_DIR)/final/klayout.lyt: $(ECO_DIR)/final/maradi_opn.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $@ \
		--lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(CELL_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(ECO_MACRO_LEFS) --reference-dir $(@D)

$(ECO_DIR)/final/maradi_opn.gds: $(ECO_DIR)/final/maradi_opn.odb $(ECO_DIR)/final/klayout.lyt build/opn_port/final/opn_port.gds
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=maradi_opn -rd in_def=$(@D)/maradi_opn.def \
		-rd tech_file=$(@D)/klayout.lyt -rd layer_map= -rd seal_file= \
		-rd in_files="$(foreach vt,$(CELL_VTS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/opn_port/final/opn_port.gds" \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/stream.log 2>&1 || { tail -20 $(ECO_DIR)/stream.log; rm -f $@; exit 1; }
	@if grep -i -E 'error|warning' $(ECO_DIR)/stream.log | grep -v 'DEF UNITS does not match reader DBU' \
		| grep -v -E "LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY"; then \
		echo "FLOW-FAIL stream of $@ has errors or warnings"; rm -f $@; exit 1; fi

# SIGN-OFF OF RELEASE 1.1
# After both levels of the base, whose databases the ECO starts from and
# whose partition it keeps. make -k signoff RECORD=--release gives every
# configuration the release bars (signoff takes --record only in a run
# without --release). The run writes the ECO's pass
# marker as the base's runs do (flow/base.mk), and the hand-off of release
# 1.1 needs it.
.PHONY: signoff-eco eco-pass
signoff-eco: $(ECO_DIR)/final/maradi_opn.gds $(ECO_DIR)/synth/maradi_opn.v | base-ready
	$(call signoff_run,maradi_opn_eco,$(ECO_DIR)/final,maradi_opn)

eco-pass:
	@test -s $(PASS_DIR)/maradi_opn_eco || { echo "FLOW-FAIL release 1.1 has no pass marker"; exit 1; }
	@tail -n 2 $(PASS_DIR)/maradi_opn_eco | sha256sum --check --quiet \
		|| { echo "FLOW-FAIL release 1.1's final files changed since its pass marker"; exit 1; }

signoff: base-ready release-proof-bad signoff-eco gating-ndr-bad gating-drc-bad eco-slack-bad

# THE CHANGED PATHS
# CTRL bit 0's register to the eight enable registers, and each mode's worst
# slack, on both releases' final databases.
GATING_REPORTS := $(foreach dir,build/maradi_opn/final $(ECO_DIR)/final,$(foreach mode,func shift,$(dir)/gating_paths.$(mode).rpt))
.PHONY: gating-paths
gating-paths: $(GATING_REPORTS)

$(GATING_REPORTS): %.rpt: $$(dir $$*)maradi_opn.odb flow/maradi_opn/gating_enable_report.tcl $(ICG_LIBERTY) | base-ready
	FINAL_DIR=$(patsubst %/,%,$(dir $*)) MODE=$(subst .,,$(suffix $*)) REPORT=$@ THREADS=2 \
		openroad -no_init -no_splash -threads 2 -exit -log $*.log flow/maradi_opn/gating_enable_report.tcl > /dev/null
	@cat $@

# CI
# The ECO configuration's lock, design and bench checks on the patched copy.
.PHONY: bench-maradi_opn_eco
bench-maradi_opn_eco: $(ECO_SRC)/patched.sha
	signoff run signoff/maradi_opn_eco.toml -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/maradi_opn_eco.ci

ci: bench-maradi_opn_eco

# POWER WITH THE GATES HELD OPEN
# The sign-off power check on the ECO's database, with the workload left
# at gating_enable 0. The gated figure is the ECO's own sign-off run's.
.PHONY: power-gates-open
power-gates-open: $(ECO_DIR)/final/maradi_opn.gds $(ECO_DIR)/synth/maradi_opn.v
	signoff run signoff/maradi_opn_eco_open.toml -j 6 --only power --out $(SIGNOFF_OUT)/maradi_opn_eco_open

# CHECKS OF RELEASE 1.1
# The project's scripts on the ECO's database, design list and sign-off run,
# after that run, then the changed paths and the power with the gates open.
.PHONY: release-checks-eco
release-checks-eco: signoff-eco
	$(MAKE) --no-print-directory -k release-checks $(release_1.1)

signoff: release-checks-eco gating-paths power-gates-open
