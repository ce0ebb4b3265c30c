# ----------------------------------------------------------------------------
# Makefile : tests, models, flow stages and sign-off of every level
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := xbar_quad xbar_hub xbar_top

include flow/flow.mk
include checks/checks.mk
include tests/sim.mk
include eco/eco.mk
include flow/handoff.mk
include flow/sta/sta.mk
include flow/clock_picture.mk
include tests/formal/formal.mk

.PHONY: help test model bench early ci signoff

help:
	@echo "make test      grant-trace comparison of every A0 and B1 bench run against its reference model"
	@echo "make model     Murphi models and the rate run (outside CI)"
	@echo "make bench     signoff: lock, design and bench at every level"
	@echo "make early     signoff --early on every level"
	@echo "make quad-place, hub-place, ...   flow stages (see flow/flow.mk)"
	@echo "make ci        what CI runs"
	@echo "make -j2 signoff   every level from a clean checkout to GDS, sign-off of both revisions and the own checks"
	@echo "make handoff   hand-off views of both revisions at every level, with the grant traces"
	@echo "make release   signoff --release at every level with no row in signoff/pending, after make signoff"

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

test:
	@status=0; \
	bash tests/trace/run_trace.sh build/trace || status=1; \
	$(MAKE) --no-print-directory eco-b1-trace || status=1; \
	exit $$status

model:
	bash model/run_models.sh build/models

# ----------------------------------------------------------------------------
# Sign-off groups, each run in its own folder
# ----------------------------------------------------------------------------

bench:
	@for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

early:
	signoff run signoff/xbar_quad.toml --early build/xbar_quad/6_placed.odb --out build/signoff/xbar_quad.early
	signoff run signoff/xbar_hub.toml --early build/xbar_hub/6_placed.odb --out build/signoff/xbar_hub.early
	signoff run signoff/xbar_top.toml --early build/xbar_top/1_synth.v --out build/signoff/xbar_top.early

# ----------------------------------------------------------------------------
# Gate of a placed partition: unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies, in each mode
# ----------------------------------------------------------------------------

.PHONY: quad-gate hub-gate
quad-gate: build/xbar_quad/6_placed.odb
	@mkdir -p build/xbar_quad/gate
	@for mode in func shift; do \
	    LEVEL_VARS=build/xbar_quad/vars.tcl STAGE_IN=$< GATE_DIR=build/xbar_quad/gate SIGNOFF_MODE=$$mode \
	        openroad -no_init -no_splash -exit -threads 4 flow/ci_gate.tcl > build/xbar_quad/gate/$$mode.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|ci gate' build/xbar_quad/gate/$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

hub-gate: build/xbar_hub/6_placed.odb
	@mkdir -p build/xbar_hub/gate
	@for mode in func shift; do \
	    LEVEL_VARS=build/xbar_hub/vars.tcl STAGE_IN=$< GATE_DIR=build/xbar_hub/gate SIGNOFF_MODE=$$mode \
	        openroad -no_init -no_splash -exit -threads 4 flow/ci_gate.tcl > build/xbar_hub/gate/$$mode.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|ci gate' build/xbar_hub/gate/$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The gate must reject the faults of its bad case by its own verdict
.PHONY: quad-gate-case
quad-gate-case: build/xbar_quad/6_placed.odb
	@mkdir -p build/xbar_quad/gate_case
	-@LEVEL_VARS=build/xbar_quad/vars.tcl STAGE_IN=$< GATE_DIR=build/xbar_quad/gate_case SIGNOFF_MODE=func \
	    GATE_CASE=tests/cases/quad_bad_gate.tcl \
	    openroad -no_init -no_splash -exit -threads 4 flow/ci_gate.tcl > build/xbar_quad/gate_case/func.log 2>&1
	@grep -E '^FAIL' build/xbar_quad/gate_case/func.log
	@grep -q 'ci gate: .* checks failed' build/xbar_quad/gate_case/func.log || \
	    (echo "quad: the gate did not reject the bad case"; exit 1)

# ----------------------------------------------------------------------------
# CI and whole sign-off
# ----------------------------------------------------------------------------

ci:
	bash .ci/run

# Every level is rebuilt to GDS, the B1 ECO is taken on the routed quad, each
# level of both revisions is signed off in full, and the project's own
# checks run. The steps form a graph, so that `make -j2 signoff` runs two at
# a time: the quad's steps and its B1 ECO beside the hub's flow, the hub's
# sign-off beside the top's flow, and the floorplan checks of the placed
# levels and the checks on the final netlists beside the top's sign-off. The top's run and the B1 chip's each hold about
# 22 GB, so the chip's run waits for the top's run and for the checks that
# read it. The own checks on the B1 chip read the chip's run, so they come
# last. A sign-off step keeps its exit status and wall time in
# build/signoff/status and never stops the others; the target fails after
# the last step if any step failed. A flow stage that fails stops only the
# steps that need it (with -k the others still run).
SIGNOFF_JOBS   ?= 8
# SIGNOFF_RECORD=--record makes each level's run write its figures to
# runs/signoff.csv (signoff run --record); the record check is then N/A
SIGNOFF_RECORD ?=
SIGNOFF_STATUS  = build/signoff/status
SIGNOFF_STEPS   = signoff-xbar_quad signoff-xbar_hub signoff-xbar_top signoff-xbar_quad_b1 \
                  signoff-xbar_top_b1 signoff-netlist-checks signoff-run-checks signoff-b1-checks
NETLIST_CHECKS  = quad-check hub-check top-check flat-timing clock-tree scan-shift four-state four-state-netlist \
                  check-slvt check-channels
RUN_CHECKS      = check-ir check-ir-feed check-idle-power

# $(call signoff_step,NAME,COMMAND)
define signoff_step
@mkdir -p $(SIGNOFF_STATUS)
@start=$$(date +%s); echo "signoff step $(1): started $$(date -u +%T)"; \
status=0; $(2) || status=1; \
echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_STATUS)/$(1); \
echo "signoff step $(1): exit $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: $(SIGNOFF_STEPS) signoff-top-flow

# The top reads the partitions' views from their latest databases as make
# reads its files, so its flow runs in a make of its own once the
# partitions are final. A stage that fails stops the steps after it.
signoff-top-flow: quad-final hub-final
	$(MAKE) --no-print-directory top-final

signoff-xbar_quad: quad-final
	$(call signoff_step,$@,signoff run signoff/xbar_quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/xbar_quad)

signoff-xbar_hub: hub-final
	$(call signoff_step,$@,signoff run signoff/xbar_hub.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/xbar_hub)

# The top's run reads the partitions' runs
signoff-xbar_top: signoff-top-flow signoff-xbar_quad signoff-xbar_hub
	$(call signoff_step,$@,signoff run signoff/xbar_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/xbar_top)

# The B1 quad waits for the hub's route and repair, which hold 37 GB and
# were killed for memory when its sign-off ran beside them
signoff-xbar_quad_b1: quad-final | hub-final
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-b1 && $(MAKE) --no-print-directory eco-b1-signoff)

signoff-xbar_top_b1: signoff-top-flow signoff-xbar_quad_b1 signoff-xbar_top signoff-run-checks
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-b1-chip-signoff)

signoff-b1-checks: signoff-xbar_top_b1 signoff-run-checks
	$(call signoff_step,$@,$(MAKE) --no-print-directory eco-b1-chip-checks)

# Every check runs, and the step fails if any failed
signoff-netlist-checks: signoff-top-flow
	$(call signoff_step,$@,failed=0; for check in $(NETLIST_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; [ $$failed -eq 0 ])

signoff-run-checks: signoff-xbar_top
	$(call signoff_step,$@,failed=0; for check in $(RUN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; [ $$failed -eq 0 ])

signoff: $(SIGNOFF_STEPS)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    read status seconds < $(SIGNOFF_STATUS)/$$step; \
	    echo "signoff step $$step: exit $$status, $$seconds s"; \
	    [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Release bars, after `make -j2 signoff`: `signoff run --release` at every
# level that has no row in signoff/pending, each in a folder of its own
# (build/signoff/LEVEL.release). A level with an open row is not run; its
# rows are printed, the other levels still run, and the target fails: a
# level that is open is not released. It also fails when a step of the
# last `make signoff` failed or has no status, or when a release run fails.
# ----------------------------------------------------------------------------
RELEASE_LEVELS = xbar_quad xbar_quad_b1 xbar_hub xbar_top xbar_top_b1
RELEASE_RUN_xbar_quad    = signoff run signoff/xbar_quad.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/xbar_quad.release
RELEASE_RUN_xbar_hub     = signoff run signoff/xbar_hub.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/xbar_hub.release
RELEASE_RUN_xbar_top     = signoff run signoff/xbar_top.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/xbar_top.release
RELEASE_RUN_xbar_quad_b1 = signoff run signoff/xbar_quad_b1.toml --release -D eco_build=$(ECO_B1_FOLDER) \
                           -D a0_build=$(ECO_B1_A0) --out build/signoff/xbar_quad_b1.release
RELEASE_RUN_xbar_top_b1  = signoff run signoff/xbar_top_b1.toml --release -D eco_build=$(ECO_B1_FOLDER) \
                           --out build/signoff/xbar_top_b1.release

.PHONY: release
release:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    if [ ! -f $(SIGNOFF_STATUS)/$$step ]; then echo "release: step $$step of make signoff has no status"; failed=1; continue; fi; \
	    read status seconds < $(SIGNOFF_STATUS)/$$step; \
	    [ "$$status" = 0 ] || { echo "release: step $$step of make signoff failed"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	released=""; held=""; \
	for level in $(RELEASE_LEVELS); do \
	    rows=$$(grep "^$$level:" signoff/pending); \
	    if [ -n "$$rows" ]; then \
	        echo "release $$level: not run, open in signoff/pending:"; echo "$$rows" | sed 's/^/    /'; \
	        held="$$held $$level"; continue; \
	    fi; \
	    case $$level in \
	        xbar_quad) cmd='$(RELEASE_RUN_xbar_quad)';; xbar_hub) cmd='$(RELEASE_RUN_xbar_hub)';; \
	        xbar_top) cmd='$(RELEASE_RUN_xbar_top)';; xbar_quad_b1) cmd='$(RELEASE_RUN_xbar_quad_b1)';; \
	        xbar_top_b1) cmd='$(RELEASE_RUN_xbar_top_b1)';; \
	    esac; \
	    start=$$(date +%s); \
	    if $$cmd; then status=0; released="$$released $$level"; else status=1; failed=1; fi; \
	    echo "release $$level: exit $$status after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "release bars passed:$${released:- none}"; \
	echo "not run, open:$${held:- none}"; \
	[ -z "$$held" ] || failed=1; \
	exit $$failed