# RELEASE 1.1
# The gating_enable change as an ECO on the release-1.0 database. rtl/ and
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
