# BACK END
# Clock tree, routing and the final views, each stage on the database of the
# one before. Every stage loads SS and FF together. The recipes use the
# Makefile's OPENROAD, stamp and sdc_clean, which are expanded when they run.
BACKEND_LIB := flow/lib/corners.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl flow/lib/repair.tcl \
	scripts/clock_report.tcl
BACKEND_SETTINGS = flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl flow/$*/tree.tcl constraints/$*.func.sdc
# A level with hardened blocks also stamps their final views (flow/top.mk).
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
# database the final stage reads (route where empty), and $(6) and $(7) the
# final folder whose clock is reported and the folder of that report's log
# (build/$(1)/final and build/$(1) where empty).
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
CELL_VTS := R L SL

build/%/final.sha: FORCE
	$(call stamp,$(BACKEND_LIB) flow/lib/final.tcl $(BACKEND_SETTINGS) $(VIEW_INPUTS))

define final_rules
build/$(1)/final/$(1).odb: build/$(1)/$(or $(5),route).odb build/$(1)/final.sha
	DESIGN=$(1) INPUT_DB=build/$(1)/$(or $(5),route).odb $$(OPENROAD) -log build/$(1)/final.log flow/lib/final.tcl > /dev/null
	$$(call sdc_clean,build/$(1)/final.log)
	@grep -E '^final (SS|FF|cells)' build/$(1)/final.log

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

build/$(1)/final/$(1).v: build/$(1)/final/$(1).odb
	@test -s $$@

# CLOCK REPORT
$(or $(6),build/$(1)/final)/core_clk.clock.rpt: $(or $(6),build/$(1)/final)/$(1).odb scripts/clock_report.tcl \
		scripts/clock_report_final.tcl
	@mkdir -p $(or $(7),build/$(1))
	DESIGN=$(1) FINAL_DIR=$$(@D) $$(OPENROAD) -log $(or $(7),build/$(1))/clock_report.log scripts/clock_report_final.tcl > /dev/null
	@cat $$@

# LAYOUT PICTURE
build/$(1)/final/$(1).png: build/$(1)/final/$(1).odb flow/lib/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=$(1) IMAGE=$$@ openroad -no_init -no_splash -threads $$(THREADS) -gui -exit flow/lib/layout_image.tcl \
		< /dev/null > build/$(1)/image.log 2>&1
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

# SIGN-OFF
# Every check in both modes, in the command's default folder, where the top's
# levels check finds the run. A run empties its folder first. RECORD=--record
# writes the figures to runs/signoff.csv.
RECORD ?=
signoff-port: build/opn_port/final/opn_port.gds
	signoff run signoff/opn_port.toml -j 6 $(RECORD) --out $(SIGNOFF_OUT)/opn_port

