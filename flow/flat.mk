# FLAT TIMING
# Sign-off times each level alone, with the partition as its Liberty view.
# These runs link the top with the four copies as the partition's final
# netlist, each copy with its own SPEF, at SS and FF in both modes. They run
# in OpenSTA's sta, because OpenROAD flattens the netlist into its database
# and read_spef -path needs the copies kept as instances.
# The top is the release's (TOP_FINAL, flow/checks.mk). Other inputs, such as
# a sign-off run's layout/final.v and parasitics/SS.spef, are named by
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PORT_NETLIST and FLAT_PORT_SPEF in
# the environment.
FLAT_DIR ?= $(TOP_CHECK_DIR)/flat
FLAT_TOP_DIR ?= $(TOP_FINAL)
FLAT_PORT_DIR ?= build/opn_port/final
FLAT_THREADS := 2
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_STA := sta -no_init -no_splash -exit scripts/flat_timing.tcl
flat_corner = $(firstword $(subst _, ,$(1)))
flat_mode = $(lastword $(subst _, ,$(1)))
flat_suffix = $(if $(filter FF,$(call flat_corner,$(1))),ff,ss)

.PHONY: flat-timing flat-timing-bad
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)

# The final stage writes each corner's SPEF beside its database. The
# netlists have their rules in flow/base.mk.
build/maradi_opn/final/maradi_opn_ss.spef build/maradi_opn/final/maradi_opn_ff.spef: build/maradi_opn/final/maradi_opn.odb
	@test -s $@

build/opn_port/final/opn_port_ss.spef build/opn_port/final/opn_port_ff.spef: build/opn_port/final/opn_port.odb
	@test -s $@

# One run per corner and mode. The log is kept under its own name only when
# the run passes, and a failed run leaves its output in NAME.out.
$(FLAT_DIR)/%.log: scripts/flat_timing.tcl flow/maradi_opn/setup.tcl constraints/maradi_opn.$$(call flat_mode,$$*).sdc \
		$(FLAT_TOP_DIR)/maradi_opn.v $(FLAT_TOP_DIR)/maradi_opn_$$(call flat_suffix,$$*).spef \
		$(FLAT_PORT_DIR)/opn_port.v $(FLAT_PORT_DIR)/opn_port_$$(call flat_suffix,$$*).spef $(ICG_LIBERTY)
	@mkdir -p $(@D)
	CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) THREADS=$(FLAT_THREADS) FLAT_OUT_DIR=$(@D) \
		FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PORT_DIR=$(FLAT_PORT_DIR) $(FLAT_STA) > $(@D)/$*.out 2>&1 \
		|| { grep -E '^(FLAT-FAIL|Error)' $(@D)/$*.out; exit 1; }
	@mv $(@D)/$*.out $@
	@grep -E '^flat [A-Z]+ [a-z]+: (setup wns|[0-9]+ s,)' $@

# BAD CASES
# Each must fail on its own check, after the same inputs passed at SS in
# functional mode. The first leaves out the SPEF of u_port3, the second
# links the top without the partition's netlist.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
define flat_bad_case
	@mkdir -p $(FLAT_BAD_DIR)/$(1)
	if CORNER=SS MODE=func BAD=$(1) THREADS=$(FLAT_THREADS) FLAT_OUT_DIR=$(FLAT_BAD_DIR)/$(1) \
		FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PORT_DIR=$(FLAT_PORT_DIR) $(FLAT_STA) > $(FLAT_BAD_DIR)/$(1).log 2>&1; then \
		echo "FLAT-FAIL flat_timing passed the bad case $(1)"; exit 1; fi
	grep -E '$(2)' $(FLAT_BAD_DIR)/$(1).log
	@echo "flat_timing: bad case $(1) failed as expected"
endef

flat-timing-bad: $(FLAT_DIR)/SS_func.log
	$(call flat_bad_case,spef,^FLAT-FAIL SS func: [0-9]+ unannotated drivers in u_port3)
	$(call flat_bad_case,black_box,^FLAT-FAIL SS func: link: .*module opn_port not found)
