# ----------------------------------------------------------------------------
# sta.mk : flat timing and clock tree across the hierarchy
# ----------------------------------------------------------------------------

STA_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
STA_PROJECT := $(abspath $(STA_ROOT)/../..)
FLOW_HOME   ?= /opt/orfs/flow

# Inputs of each level, with LEVEL replaced by its name. The top comes
# first. A variable of the level's own (STA_NETLIST_xbar_top, for example)
# overrides the pattern, and an empty STA_SPEF_LEVEL reads that level
# without parasitics, which fails the run.
STA_LEVELS   = xbar_top xbar_hub xbar_quad
STA_NETLIST ?= $(STA_PROJECT)/build/LEVEL/6_final.v
STA_SPEF    ?= $(STA_PROJECT)/build/LEVEL/6_final.spef
STA_VARS    ?= $(STA_PROJECT)/build/LEVEL/vars.tcl
STA_SDC     ?= $(STA_PROJECT)/constraints/xbar_top.sdc
STA_CLOCKS  ?= propagated
STA_BUILD   ?= $(STA_PROJECT)/build/sta_checks
STA_CORNERS  = slow fast
STA_MODES    = func shift

$(foreach level,$(STA_LEVELS),$(foreach input,NETLIST SPEF VARS, \
    $(eval STA_$(input)_$(level) ?= $$(subst LEVEL,$(level),$$(STA_$(input))))))

# A clock-path slew limit in the SDC is judged in every mode. Without one,
# the functional mode alone gives the tree's delays.
STA_TREE_MODES = $(if $(shell grep -s -e '-clock_path' $(STA_SDC)),func shift,func)

# $(call sta_env,CORNER,MODE,REPORTS,CASE)
define sta_env
FLOW_HOME=$(FLOW_HOME) STA_LEVELS="$(STA_LEVELS)" STA_CORNER=$(1) SIGNOFF_CORNER=$(1) SIGNOFF_MODE=$(2) \
STA_CLOCKS=$(STA_CLOCKS) STA_REPORTS=$(3) STA_CASE=$(4) STA_SDC=$(STA_SDC) \
$(foreach level,$(STA_LEVELS),STA_VARS_$(level)=$(STA_VARS_$(level)) \
    STA_NETLIST_$(level)=$(STA_NETLIST_$(level)) STA_SPEF_$(level)=$(STA_SPEF_$(level)))
endef

STA = sta -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-case clock-tree clock-tree-case

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session per corner and mode. Every session runs, and the target fails
# after the last one if any verdict is FAIL or a session stopped.
flat-timing:
	@mkdir -p $(STA_BUILD)/flat_timing
	@status=0; \
	$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES), \
	    log=$(STA_BUILD)/flat_timing/$(corner)_$(mode).log; \
	    $(call sta_env,$(corner),$(mode),$(STA_BUILD)/flat_timing/$(corner)_$(mode),) \
	        $(STA) $(STA_ROOT)/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |^flat timing ' $$log; \
	    grep -q '^flat timing $(corner)/$(mode): ' $$log || \
	        { echo "flat timing $(corner)/$(mode): FAIL (stopped, see $$log)"; status=1; }; \
	)) \
	exit $$status

# The slow link must fail setup by the verdict, on the hub-to-quad group
flat-timing-case:
	@mkdir -p $(STA_BUILD)/flat_timing_case
	@log=$(STA_BUILD)/flat_timing_case/slow_func.log; \
	$(call sta_env,slow,func,$(STA_BUILD)/flat_timing_case/slow_func,$(STA_PROJECT)/tests/cases/flat_timing_late_link.tcl) \
	    $(STA) $(STA_ROOT)/flat_timing.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^Case |^FAIL |^flat timing ' $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  boundary hub to quads ' $$log \
	    && grep -q '^FAIL  setup slow/func ' $$log && grep -q '^flat timing slow/func: FAIL' $$log; then \
	    echo "flat timing rejected the slow link"; \
	else \
	    echo "flat timing did not reject the slow link (status $$status, see $$log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock-tree:
	@mkdir -p $(STA_BUILD)/clock_tree
	@status=0; \
	$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_TREE_MODES), \
	    log=$(STA_BUILD)/clock_tree/$(corner)_$(mode).log; \
	    $(call sta_env,$(corner),$(mode),$(STA_BUILD)/clock_tree/$(corner)_$(mode),) \
	        $(STA) $(STA_ROOT)/clock_tree.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^Arrival at the sinks/,$$p' $$log; \
	    grep -q '^clock tree $(corner)/$(mode): ' $$log || \
	        { echo "clock tree $(corner)/$(mode): FAIL (stopped, see $$log)"; status=1; }; \
	)) \
	exit $$status

# The late quad must fail the skew limit by the verdict, and its leaves
# must be the latest of any partition's.
clock-tree-case:
	@mkdir -p $(STA_BUILD)/clock_tree_case
	@log=$(STA_BUILD)/clock_tree_case/slow_func.log; \
	$(call sta_env,slow,func,$(STA_BUILD)/clock_tree_case/slow_func,$(STA_PROJECT)/tests/cases/clock_tree_late_quad.tcl) \
	    $(STA) $(STA_ROOT)/clock_tree.tcl > $$log 2>&1; \
	status=$$?; \
	sed -n '/^Level  *Sinks/,/^all /p' $$log; \
	grep -E '^Case |^FAIL |^clock tree ' $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  clock skew slow/func ' $$log \
	    && [ "$$(awk '$$1 ~ /^u_/ && $$2 ~ /^[0-9]+$$/ && NF == 5 && $$4 > max { max = $$4; level = $$1 } \
	        END { print level }' $$log)" = u_quad2 ] \
	    && grep -q '^clock tree slow/func: FAIL' $$log; then \
	    echo "the clock tree check rejected the late quad"; \
	else \
	    echo "the clock tree check did not reject the late quad (status $$status, see $$log)"; exit 1; \
	fi
