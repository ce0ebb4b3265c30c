# ----------------------------------------------------------------------------
# eco.mk : B1 ingest override of the quad
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, whose ORFS, OPENROAD, TIMED and quad settings
# it uses. The ECO starts from the quad's routed A0 database unless
# ECO_B1_BASE names another, with its SPEF and vars.tcl beside it.
ECO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_B1       := $(ECO_ROOT)/b1
ECO_B1_BUILD ?= $(PROJECT)/build/eco_b1
ECO_B1_BASE  ?= $(quad_BUILD)/6_final.odb
ECO_B1_VARS  ?= $(dir $(abspath $(ECO_B1_BASE)))vars.tcl

ECO_B1_PATCHES = $(ECO_B1)/quad_b1.patch $(ECO_B1)/quad_tb_b1.patch $(ECO_B1)/xbar_tb_b1.patch
ECO_B1_TREE    = $(ECO_B1_BUILD)/tree
ECO_B1_LOG     = $(ECO_B1_BUILD)/logs
ECO_B1_STAGE   = LEVEL_VARS=$(ECO_B1_VARS) FLOW_THREADS=$(quad_THREADS) $(TIMED)

.PHONY: eco-b1 eco-b1-synth eco-b1-trace eco-b1-trace-case eco-b1-equiv eco-b1-equiv-case
.PHONY: eco-b1-count eco-b1-count-case eco-b1-scan-shift eco-b1-gds eco-b1-chip eco-b1-signoff eco-b1-chip-signoff
.PHONY: eco-b1-chip-checks eco-b1-chip-timing eco-b1-chip-scan-shift eco-b1-chip-four-state eco-b1-chip-ir eco-b1-chip-idle-power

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
# synthesis that sign-off compares the ECO netlist with.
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
	cp $(ECO_B1_RESULTS)/1_2_yosys.v $@

eco-b1-synth: $(ECO_B1_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(ECO_B1_BUILD)/eco.sha: FORCE
	$(call content_hash,$(ECO_B1_BASE) $(basename $(ECO_B1_BASE)).spef $(ECO_B1)/b1_eco.tcl \
	    $(ECO_B1_VARS) $(FLOW_ROOT)/setup.tcl $(PROJECT)/constraints/xbar_quad.sdc)

# The script stops on a loop slack below zero after writing the database,
# which is then removed. The base's settings go with the result, for the
# views and the scan shift harness.
$(ECO_B1_BUILD)/6_final.odb: $(ECO_B1_BUILD)/eco.sha
	@mkdir -p $(ECO_B1_LOG)
	STAGE_IN=$(abspath $(ECO_B1_BASE)) STAGE_OUT=$@ REPORTS=$(ECO_B1_BUILD)/reports $(ECO_B1_STAGE) \
	    $(OPENROAD) $(ECO_B1)/b1_eco.tcl > $(ECO_B1_LOG)/b1_eco.log 2>&1 \
	    || { tail -5 $(ECO_B1_LOG)/b1_eco.log; rm -f $@; exit 1; }
	cp $(ECO_B1_VARS) $(ECO_B1_BUILD)/vars.tcl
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
# Equivalence of the ECO netlist with the B1 RTL
# ----------------------------------------------------------------------------

ECO_B1_EQUIV = LEVEL_VARS=$(ECO_B1_VARS) B1_RTL=$(ECO_B1_TREE)/rtl $(TIMED) yosys -q -c $(ECO_B1)/b1_equiv.tcl

eco-b1-equiv: $(ECO_B1_BUILD)/6_final.odb $(ECO_B1_TREE)/.copied
	@mkdir -p $(ECO_B1_LOG)
	PROOF_DIR=$(ECO_B1_BUILD)/proof B1_GATE=$(ECO_B1_BUILD)/6_final.v \
	    $(ECO_B1_EQUIV) > $(ECO_B1_LOG)/b1_equiv.log 2>&1; \
	    status=$$?; grep '^b1_equiv' $(ECO_B1_LOG)/b1_equiv.log; exit $$status

# The A0 netlist has the same registers but the flag, and its grants ignore
# the flag, so the proof must fail on the grant terms.
eco-b1-equiv-case: $(ECO_B1_TREE)/.copied
	@mkdir -p $(ECO_B1_LOG)
	-@PROOF_DIR=$(ECO_B1_BUILD)/proof_case B1_GATE=$(dir $(abspath $(ECO_B1_BASE)))6_final.v \
	    $(ECO_B1_EQUIV) > $(ECO_B1_LOG)/b1_equiv_case.log 2>&1
	@grep '^b1_equiv' $(ECO_B1_LOG)/b1_equiv_case.log
	@grep -qE '^b1_equiv: FAIL: [1-9][0-9]* of [0-9]+ points unproven' $(ECO_B1_LOG)/b1_equiv_case.log || \
	    (echo "eco-b1: the equivalence check did not reject the A0 netlist"; exit 1)

# ----------------------------------------------------------------------------
# Cells added or moved against A0
# ----------------------------------------------------------------------------

ECO_B1_COUNT = $(TIMED) openroad -no_init -no_splash -exit -threads 1 $(ECO_B1)/count_changes.tcl

eco-b1-count: $(ECO_B1_BUILD)/6_final.odb
	@mkdir -p $(ECO_B1_LOG)
	ECO_START=$(abspath $(ECO_B1_BASE)) ECO_FINAL=$(ECO_B1_BUILD)/6_final.odb \
	    $(ECO_B1_COUNT) > $(ECO_B1_LOG)/count.log 2>&1; \
	    status=$$?; grep '^count_changes' $(ECO_B1_LOG)/count.log; exit $$status

# The case shifts 301 cells of the B1 database by one site
eco-b1-count-case: $(ECO_B1_BUILD)/6_final.odb
	@mkdir -p $(ECO_B1_BUILD)/count_case $(ECO_B1_LOG)
	STAGE_IN=$(ECO_B1_BUILD)/6_final.odb STAGE_OUT=$(ECO_B1_BUILD)/count_case/6_final.odb \
	    openroad -no_init -no_splash -exit -threads 1 $(PROJECT)/tests/cases/b1_count_moved.tcl \
	    > $(ECO_B1_LOG)/count_case_build.log 2>&1
	-@ECO_START=$(abspath $(ECO_B1_BASE)) ECO_FINAL=$(ECO_B1_BUILD)/count_case/6_final.odb \
	    $(ECO_B1_COUNT) > $(ECO_B1_LOG)/count_case.log 2>&1
	@grep '^count_changes' $(ECO_B1_LOG)/count_case.log
	@grep -qE '^count_changes: FAIL: [0-9]+ cells added or moved, more than 300' $(ECO_B1_LOG)/count_case.log || \
	    (echo "eco-b1: the count did not reject 301 moved cells"; exit 1)

# ----------------------------------------------------------------------------
# Scan shift on the B1 netlist
# ----------------------------------------------------------------------------

# The harness reads build/xbar_quad of its own checkout, so it runs from a
# folder that holds the B1 netlist, chains and settings in that place.
ECO_B1_SCAN_ROOT = $(ECO_B1_BUILD)/scan_root

eco-b1-scan-shift: $(ECO_B1_BUILD)/6_final.odb
	rm -rf $(ECO_B1_SCAN_ROOT)
	mkdir -p $(ECO_B1_SCAN_ROOT)/build/xbar_quad $(ECO_B1_SCAN_ROOT)/tests
	cp -r $(PROJECT)/tests/scan $(ECO_B1_SCAN_ROOT)/tests/
	cp -r $(PROJECT)/sim $(ECO_B1_SCAN_ROOT)/
	cp $(addprefix $(ECO_B1_BUILD)/,6_final.v scan_chains.txt vars.tcl) $(ECO_B1_SCAN_ROOT)/build/xbar_quad/
	bash $(ECO_B1_SCAN_ROOT)/tests/scan/run_scan_shift.sh xbar_quad $(ECO_B1_BUILD)/scan_shift

# ----------------------------------------------------------------------------
# B1 quad views and GDS
# ----------------------------------------------------------------------------

# The partition's own view rules, on the ECO database
eco_b1_BUILD = $(ECO_B1_BUILD)
eco_b1_LOG   = $(ECO_B1_LOG)
eco_b1_STAGE = LEVEL_VARS=$(ECO_B1_BUILD)/vars.tcl FLOW_THREADS=$(quad_THREADS) $(TIMED)
$(eval $(call view_rules,eco_b1,xbar_quad))
eco_b1_VIEW_DB = $(ECO_B1_BUILD)/6_final.odb
$(eco_b1_VIEWS)/views.sha: | $(ECO_B1_BUILD)/6_final.odb

$(ECO_B1_BUILD)/6_final.gds: $(ECO_B1_BUILD)/6_final.odb
	mkdir -p $(ECO_B1_RESULTS) $(ECO_B1_BUILD)/orfs/logs/asap7/xbar_quad/base
	cp $(ECO_B1_BUILD)/6_final.def $(ECO_B1_RESULTS)/6_final.def
	$(ECO_B1_ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(ECO_B1_LOG)/6_gds.log 2>&1
	cp $(ECO_B1_RESULTS)/6_final.gds $@

eco-b1-gds: $(ECO_B1_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# B1 chip: the frozen A0 top and hub with the B1 quad
# ----------------------------------------------------------------------------

# The A0 top's DEF is streamed again with the B1 quad's layout in place of
# the A0 one. The views give the stream-out the quad's LEF. The A0 top and
# hub are frozen, so they are taken as built and never remade from here,
# and the B1 chip's database is a copy of the A0 top's.
ECO_B1_TOP         = $(ECO_B1_BUILD)/top
ECO_B1_TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(abspath $(top_CONFIG)) WORK_HOME=$(ECO_B1_TOP)/orfs \
                         QUAD_VIEWS=$(eco_b1_VIEWS) HUB_VIEWS=$(abspath $(hub_BUILD))/views
ECO_B1_TOP_RESULTS = $(ECO_B1_TOP)/orfs/results/asap7/xbar_top/base

# The A0 top's database and DEF and the hub's GDS enter by content, so that
# the chip is streamed again when A0 changes, without a rule that could
# remake them from here. (Without this, the chip of 498259f was the stream
# of the earlier A0 top, and its sign-off run was stopped.)
$(ECO_B1_TOP)/chip.sha: FORCE
	$(call content_hash,$(top_BUILD)/6_final.odb $(top_BUILD)/6_final.def $(hub_BUILD)/6_final.gds)

$(ECO_B1_TOP)/6_final.gds: $(ECO_B1_BUILD)/6_final.gds $(eco_b1_VIEW_FILES) $(ECO_B1_TOP)/chip.sha
	@for file in $(top_BUILD)/6_final.odb $(top_BUILD)/6_final.def $(hub_BUILD)/6_final.gds; do \
	    [ -f $$file ] || { echo "eco-b1: $$file is missing, build A0 first"; exit 1; }; \
	done
	mkdir -p $(ECO_B1_TOP_RESULTS) $(ECO_B1_TOP)/orfs/logs/asap7/xbar_top/base $(ECO_B1_LOG)
	cp $(top_BUILD)/6_final.odb $(top_BUILD)/6_final.def $(ECO_B1_TOP)/
	cp $(top_BUILD)/6_final.def $(ECO_B1_TOP_RESULTS)/6_final.def
	$(ECO_B1_TOP_ORFS) GDS_ALLOW_EMPTY='fake.*' \
	    ADDITIONAL_GDS='$(ECO_B1_BUILD)/6_final.gds $(abspath $(hub_BUILD))/6_final.gds' \
	    do-gds > $(ECO_B1_LOG)/top_gds.log 2>&1
	cp $(ECO_B1_TOP_RESULTS)/6_final.gds $@

eco-b1-chip: $(ECO_B1_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# B1 sign-off
# ----------------------------------------------------------------------------

# The configurations read build/eco_b1 and the A0 builds unless their
# folders are set, and the chip's run reads the quad's report of the first
# run. The design descriptions in eco/b1 name the sources in build/eco_b1.
ECO_B1_FOLDER = $(patsubst $(PROJECT)/%,%,$(abspath $(ECO_B1_BUILD)))
ECO_B1_A0     = $(patsubst $(PROJECT)/%,%,$(abspath $(dir $(ECO_B1_BASE))))

eco-b1-signoff: $(ECO_B1_BUILD)/6_final.gds $(ECO_B1_BUILD)/1_synth.v $(ECO_B1_TREE)/.copied
	signoff run signoff/xbar_quad_b1.toml $(SIGNOFF_RECORD) -D eco_build=$(ECO_B1_FOLDER) -D a0_build=$(ECO_B1_A0) \
	    --out build/signoff/xbar_quad_b1

eco-b1-chip-signoff: $(ECO_B1_TOP)/6_final.gds
	signoff run signoff/xbar_top_b1.toml $(SIGNOFF_RECORD) -D eco_build=$(ECO_B1_FOLDER) --out build/signoff/xbar_top_b1

# ----------------------------------------------------------------------------
# Own checks on the B1 chip
# ----------------------------------------------------------------------------

# The A0 top and hub with the B1 quad's netlist, parasitics, chains and
# runs in place of the A0 quad's. Every check runs, and the target fails
# after the last one if any failed.
ECO_B1_CHIP_CHECKS = $(PROJECT)/build/checks_b1
ECO_B1_CHIP_STA    = STA_NETLIST_xbar_quad=$(ECO_B1_BUILD)/6_final.v STA_SPEF_xbar_quad=$(ECO_B1_BUILD)/6_final.spef \
                     STA_VARS_xbar_quad=$(ECO_B1_BUILD)/vars.tcl STA_BUILD=$(ECO_B1_CHIP_CHECKS)/sta

eco-b1-chip-checks:
	@failed=0; \
	for check in eco-b1-chip-timing eco-b1-chip-scan-shift eco-b1-chip-four-state eco-b1-chip-ir eco-b1-chip-idle-power; do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	[ $$failed -eq 0 ]

eco-b1-chip-timing: $(ECO_B1_BUILD)/6_final.odb
	$(MAKE) --no-print-directory flat-timing clock-tree $(ECO_B1_CHIP_STA)

# The harness reads build/LEVEL of its own checkout, as for the quad above
eco-b1-chip-scan-shift: $(ECO_B1_BUILD)/6_final.odb
	rm -rf $(ECO_B1_CHIP_CHECKS)/scan_root
	mkdir -p $(ECO_B1_CHIP_CHECKS)/scan_root/tests
	cp -r $(PROJECT)/tests/scan $(ECO_B1_CHIP_CHECKS)/scan_root/tests/
	cp -r $(PROJECT)/sim $(ECO_B1_CHIP_CHECKS)/scan_root/
	for level in xbar_top xbar_hub xbar_quad; do mkdir -p $(ECO_B1_CHIP_CHECKS)/scan_root/build/$$level; done
	cp $(addprefix $(PROJECT)/build/xbar_top/,6_final.v scan_chains.txt vars.tcl) $(ECO_B1_CHIP_CHECKS)/scan_root/build/xbar_top/
	cp $(addprefix $(PROJECT)/build/xbar_hub/,6_final.v scan_chains.txt vars.tcl) $(ECO_B1_CHIP_CHECKS)/scan_root/build/xbar_hub/
	cp $(addprefix $(ECO_B1_BUILD)/,6_final.v scan_chains.txt vars.tcl) $(ECO_B1_CHIP_CHECKS)/scan_root/build/xbar_quad/
	bash $(ECO_B1_CHIP_CHECKS)/scan_root/tests/scan/run_scan_shift.sh xbar_top $(ECO_B1_CHIP_CHECKS)/scan_shift

# Four-state after reset on the patched RTL and on the chip's final
# netlists, in a root that holds the B1 sources and the B1 quad's netlist
eco-b1-chip-four-state: $(ECO_B1_BUILD)/6_final.odb $(ECO_B1_TREE)/.copied
	rm -rf $(ECO_B1_CHIP_CHECKS)/four_state_root
	mkdir -p $(ECO_B1_CHIP_CHECKS)/four_state_root/tests
	cp -r $(PROJECT)/tests/four_state $(PROJECT)/tests/scan $(ECO_B1_CHIP_CHECKS)/four_state_root/tests/
	cp -r $(PROJECT)/sim $(ECO_B1_TREE)/rtl $(ECO_B1_CHIP_CHECKS)/four_state_root/
	for level in xbar_top xbar_hub xbar_quad; do mkdir -p $(ECO_B1_CHIP_CHECKS)/four_state_root/build/$$level; done
	cp $(addprefix $(PROJECT)/build/xbar_top/,6_final.v vars.tcl) $(ECO_B1_CHIP_CHECKS)/four_state_root/build/xbar_top/
	cp $(addprefix $(PROJECT)/build/xbar_hub/,6_final.v vars.tcl) $(ECO_B1_CHIP_CHECKS)/four_state_root/build/xbar_hub/
	cp $(addprefix $(ECO_B1_BUILD)/,6_final.v vars.tcl) $(ECO_B1_CHIP_CHECKS)/four_state_root/build/xbar_quad/
	grep -q 'ingest_first' $(ECO_B1_CHIP_CHECKS)/four_state_root/rtl/quad_*.v || \
	    { echo "eco-b1-chip-four-state: the root does not hold the B1 RTL"; exit 1; }
	bash $(ECO_B1_CHIP_CHECKS)/four_state_root/tests/four_state/run_four_state.sh $(ECO_B1_CHIP_CHECKS)/four_state/rtl
	bash $(ECO_B1_CHIP_CHECKS)/four_state_root/tests/four_state/run_four_state.sh --netlist \
	    $(ECO_B1_CHIP_CHECKS)/four_state/netlist

eco-b1-chip-ir:
	python3 $(CHECKS_ROOT)/ir_sum.py $(CHECKS_SIGNOFF)/xbar_top_b1 $(CHECKS_SIGNOFF)/xbar_hub $(CHECKS_SIGNOFF)/xbar_quad_b1

# The hub is the A0 hub, so its idle run is the one of check-idle-power
eco-b1-chip-idle-power:
	@mkdir -p $(ECO_B1_CHIP_CHECKS)/power
	@(cd $(PROJECT) && signoff run signoff/xbar_top_b1.toml --only power -j 2 $(CHECKS_IDLE) -D eco_build=$(ECO_B1_FOLDER) \
	    --out $(ECO_B1_CHIP_CHECKS)/power/xbar_top_b1.idle > $(ECO_B1_CHIP_CHECKS)/power/xbar_top_b1.idle.log 2>&1); \
	tail -n 1 $(ECO_B1_CHIP_CHECKS)/power/xbar_top_b1.idle.log
	@python3 $(CHECKS_ROOT)/idle_power.py \
	    --workload $(CHECKS_SIGNOFF)/xbar_top_b1 $(CHECKS_SIGNOFF)/xbar_hub $(CHECKS_SIGNOFF)/xbar_quad_b1 \
	    --idle $(ECO_B1_CHIP_CHECKS)/power/xbar_top_b1.idle $(CHECKS_POWER)/xbar_hub.idle \
	    --stopped xbar_quad

# ----------------------------------------------------------------------------
# Bad cases of the A0 trace comparison and of the B1 wait check
# ----------------------------------------------------------------------------

.PHONY: trace-a0-case eco-b1-wait-test-case

# The B1 sources pass their own bench, so only the comparison with the A0
# model can reject them
trace-a0-case: $(ECO_B1_TREE)/.copied
	@mkdir -p $(ECO_B1_LOG)
	-@bash $(ECO_B1_TREE)/tests/trace/run_trace.sh --revision A0 --quad $(ECO_B1_BUILD)/trace_a0_case \
	    > $(ECO_B1_LOG)/trace_a0_case.log 2>&1
	@grep -E '^run_trace: (pass|FAIL)' $(ECO_B1_LOG)/trace_a0_case.log
	@grep -q 'compare_grants: FAIL' $(ECO_B1_LOG)/trace_a0_case.log || \
	    (echo "trace: the A0 comparison did not reject the B1 sources"; exit 1)

# At queue depth 6 the ingest flag can stay set (design review, case N3), so
# the wait check of the B1 bench must stop its sustained ingest run
ECO_B1_DEPTH6 = $(ECO_B1_BUILD)/tree_depth6

eco-b1-wait-test-case:
	$(call eco_b1_copy,$(ECO_B1_DEPTH6),$(ECO_B1_PATCHES))
	sed -i 's/^`define XBAR_QUEUE_DEPTH 4$$/`define XBAR_QUEUE_DEPTH 6/' $(ECO_B1_DEPTH6)/rtl/xbar_defs.vh
	@grep -q '^`define XBAR_QUEUE_DEPTH 6$$' $(ECO_B1_DEPTH6)/rtl/xbar_defs.vh || \
	    (echo "eco-b1: the copy did not take queue depth 6"; exit 1)
	@mkdir -p $(ECO_B1_LOG)
	-@bash $(ECO_B1)/run_trace_b1.sh --quad --test b1_wait $(ECO_B1_DEPTH6) $(ECO_B1_BUILD)/wait_case \
	    > $(ECO_B1_LOG)/wait_case.log 2>&1
	@grep -E '^run_trace: (pass|FAIL)' $(ECO_B1_LOG)/wait_case.log
	@grep -qE 'BENCH FAIL b1_wait: requester [0-9]+, oldest at bank [0-9]+, lost it to the ingest override in 4 cycles' \
	    $(ECO_B1_LOG)/wait_case.log || (echo "eco-b1: the wait check did not reject queue depth 6"; exit 1)
