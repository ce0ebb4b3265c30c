# ----------------------------------------------------------------------------
# eco.mk : B1 ingest override of the quad
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, whose ORFS, OPENROAD, TIMED and quad settings
# it uses. The ECO starts from the quad's routed A0 database unless
# ECO_B1_BASE names another, with its SPEF beside it.
ECO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_B1       := $(ECO_ROOT)/b1
ECO_B1_BUILD ?= $(PROJECT)/build/eco_b1
ECO_B1_BASE  ?= $(quad_BUILD)/6_final.odb

ECO_B1_PATCHES = $(ECO_B1)/quad_b1.patch $(ECO_B1)/quad_tb_b1.patch
ECO_B1_TREE    = $(ECO_B1_BUILD)/tree
ECO_B1_LOG     = $(ECO_B1_BUILD)/logs
ECO_B1_STAGE   = LEVEL_VARS=$(ECO_B1_BUILD)/vars.tcl FLOW_THREADS=$(quad_THREADS) $(TIMED)

.PHONY: eco-b1 eco-b1-synth eco-b1-trace eco-b1-trace-case eco-b1-equiv eco-b1-equiv-case

# ----------------------------------------------------------------------------
# Source copies
# ----------------------------------------------------------------------------

ECO_B1_SOURCES = $(wildcard $(PROJECT)/rtl/*.v $(PROJECT)/rtl/*.vh $(PROJECT)/rtl/lib/*.v \
                            $(PROJECT)/sim/macros/*.v $(PROJECT)/tb/*.sv $(PROJECT)/model/*.py \
                            $(PROJECT)/tests/trace/*)

# $(call eco_b1_copy,TREE,PATCHES) copies what the benches and synthesis read.
# A patch must apply without fuzz, so that a changed A0 source stops here.
define eco_b1_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r $(PROJECT)/rtl $(PROJECT)/sim $(PROJECT)/tb $(PROJECT)/model $(1)/
	cp -r $(PROJECT)/tests/trace $(1)/tests/
	for patch in $(2); do patch -s -p1 --fuzz=0 -d $(1) < $$patch || exit 1; done
	touch $(1)/.copied
endef

$(ECO_B1_BUILD)/tree.sha: FORCE
	$(call content_hash,$(ECO_B1_PATCHES) $(ECO_B1_SOURCES))

$(ECO_B1_TREE)/.copied: $(ECO_B1_BUILD)/tree.sha
	$(call eco_b1_copy,$(ECO_B1_TREE),$(ECO_B1_PATCHES))

# The A0 copy serves the trace's bad case only
$(ECO_B1_BUILD)/tree_a0/.copied: $(ECO_B1_BUILD)/tree.sha
	$(call eco_b1_copy,$(ECO_B1_BUILD)/tree_a0,)

# ----------------------------------------------------------------------------
# B1 synthesis
# ----------------------------------------------------------------------------

# The quad's own settings with the patched sources. Its netlist is the
# reference of the equivalence check, and its vars.tcl serves the ECO.
ECO_B1_VERILOG = $(patsubst $(PROJECT)/%,$(ECO_B1_TREE)/%,$(sort $(wildcard $(PROJECT)/rtl/quad_*.v)) \
                     $(PROJECT)/rtl/xbar_quad.v $(PROJECT)/rtl/lib/sram_256x64.v)
ECO_B1_ORFS    = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/xbar_quad/config.mk WORK_HOME=$(ECO_B1_BUILD)/orfs \
                     VERILOG_FILES='$(ECO_B1_VERILOG)' VERILOG_INCLUDE_DIRS=$(ECO_B1_TREE)/rtl
ECO_B1_OBJECTS = $(ECO_B1_BUILD)/orfs/objects/asap7/xbar_quad/base
ECO_B1_RESULTS = $(ECO_B1_BUILD)/orfs/results/asap7/xbar_quad/base

$(ECO_B1_BUILD)/1_synth.v: $(ECO_B1_TREE)/.copied $(FLOW_ROOT)/xbar_quad/config.mk
	@mkdir -p $(ECO_B1_LOG)
	$(ECO_B1_ORFS) clean_synth
	$(TIMED) $(ECO_B1_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ECO_B1_RESULTS)/1_2_yosys.v \
	    > $(ECO_B1_LOG)/1_synth.log 2>&1
	rm -f $(ECO_B1_OBJECTS)/vars.*
	$(ECO_B1_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' vars
	cp $(ECO_B1_OBJECTS)/vars.tcl $(ECO_B1_BUILD)/vars.tcl
	cp $(ECO_B1_RESULTS)/1_2_yosys.v $@

eco-b1-synth: $(ECO_B1_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(ECO_B1_BUILD)/eco.sha: FORCE | $(ECO_B1_BUILD)/1_synth.v
	$(call content_hash,$(ECO_B1_BASE) $(basename $(ECO_B1_BASE)).spef $(ECO_B1)/b1_eco.tcl \
	    $(ECO_B1_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl $(PROJECT)/constraints/xbar_quad.sdc)

$(ECO_B1_BUILD)/6_final.odb: $(ECO_B1_BUILD)/eco.sha
	@mkdir -p $(ECO_B1_LOG)
	STAGE_IN=$(ECO_B1_BASE) STAGE_OUT=$@ REPORTS=$(ECO_B1_BUILD)/reports $(ECO_B1_STAGE) \
	    $(OPENROAD) $(ECO_B1)/b1_eco.tcl > $(ECO_B1_LOG)/b1_eco.log 2>&1 \
	    || { tail -5 $(ECO_B1_LOG)/b1_eco.log; exit 1; }
	@cat $(ECO_B1_BUILD)/reports/b1_eco.summary

eco-b1: $(ECO_B1_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Grant traces against the B1 model
# ----------------------------------------------------------------------------

eco-b1-trace: $(ECO_B1_TREE)/.copied
	bash $(ECO_B1)/run_trace_b1.sh $(ECO_B1_TREE) $(ECO_B1_BUILD)/trace

# The unpatched sources pass their own bench, so only the comparison with
# the B1 model can reject them. The quad bench alone is enough here.
eco-b1-trace-case: $(ECO_B1_BUILD)/tree_a0/.copied
	@mkdir -p $(ECO_B1_LOG)
	-@bash $(ECO_B1)/run_trace_b1.sh --quad $(ECO_B1_BUILD)/tree_a0 $(ECO_B1_BUILD)/trace_case \
	    > $(ECO_B1_LOG)/trace_case.log 2>&1
	@grep -E '^run_trace: (pass|FAIL)' $(ECO_B1_LOG)/trace_case.log
	@grep -q 'compare_grants: FAIL' $(ECO_B1_LOG)/trace_case.log || \
	    (echo "eco-b1: the trace comparison did not reject the A0 sources"; exit 1)

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the B1 synthesis
# ----------------------------------------------------------------------------

ECO_B1_EQUIV = LEVEL_VARS=$(ECO_B1_BUILD)/vars.tcl B1_GOLD=$(ECO_B1_BUILD)/1_synth.v $(TIMED) \
                   yosys -q -c $(ECO_B1)/b1_equiv.tcl

eco-b1-equiv: $(ECO_B1_BUILD)/6_final.odb $(ECO_B1_BUILD)/1_synth.v
	PROOF_DIR=$(ECO_B1_BUILD)/proof B1_GATE=$(ECO_B1_BUILD)/6_final.v \
	    $(ECO_B1_EQUIV) > $(ECO_B1_LOG)/b1_equiv.log 2>&1; \
	    status=$$?; grep '^b1_equiv' $(ECO_B1_LOG)/b1_equiv.log; exit $$status

# The bad case drives the override gates with the inverse of the flag, by
# a buffer in place of the flag's inverter.
eco-b1-equiv-case: $(ECO_B1_BUILD)/6_final.odb $(ECO_B1_BUILD)/1_synth.v
	@mkdir -p $(ECO_B1_BUILD)/proof_case
	sed -E 's/^( *)INV(x[0-9]+_ASAP7_75t_[A-Z]+ ingest_first_inverter )/\1BUF\2/' \
	    $(ECO_B1_BUILD)/6_final.v > $(ECO_B1_BUILD)/proof_case/inverted_flag.v
	@[ "$$(diff $(ECO_B1_BUILD)/6_final.v $(ECO_B1_BUILD)/proof_case/inverted_flag.v | grep -c '^>')" -eq 1 ] || \
	    (echo "eco-b1: the bad case did not change the flag's driver"; exit 1)
	-@PROOF_DIR=$(ECO_B1_BUILD)/proof_case B1_GATE=$(ECO_B1_BUILD)/proof_case/inverted_flag.v \
	    $(ECO_B1_EQUIV) > $(ECO_B1_LOG)/b1_equiv_case.log 2>&1
	@grep '^b1_equiv' $(ECO_B1_LOG)/b1_equiv_case.log
	@grep -qE '^b1_equiv: FAIL: [0-9]+ of [0-9]+ points unproven' $(ECO_B1_LOG)/b1_equiv_case.log || \
	    (echo "eco-b1: the equivalence check did not reject the inverted flag"; exit 1)
