# ----------------------------------------------------------------------------
# flow.mk : synthesis and physical stages of each level
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(FLOW_ROOT)/..)

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin and Yosys would map every flop to it. ABC maps
# half the cells to SLVT when it may, so synthesis does without it and the
# stages swap it in by slack, within the specification's 25%.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4
OPENROAD = openroad -no_init -no_splash -exit -threads 4

# Threads are pinned per level (FLOW_THREADS in setup.tcl), so that a stage
# repeats exactly. The hub's detailed route takes 31 GB at 8 threads and
# about an hour and a half, so it runs at 12 on a machine of 47 GB.
quad_THREADS = 4
hub_THREADS  = 12
top_THREADS  = 8
TIMED    = /usr/bin/time -f '%C: %e s, %M kB'

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# $(call content_hash,FILES,TEXT) rewrites the target only when the content of
# the files or the text changed, so a stage never reruns on a new date alone.
define content_hash
	@mkdir -p $(dir $@)
	@(sha256sum $(1); echo '$(2)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(call level_rules,SHORT,DESIGN); CONFIG and BUILD may be overridden as
# SHORT_CONFIG and SHORT_BUILD. The flow's vars target appends to its files,
# so they are removed before each write.
define level_rules
$(1)_CONFIG ?= $(FLOW_ROOT)/$(2)/config.mk
$(1)_BUILD  ?= $(PROJECT)/build/$(2)
$(1)_ORFS    = $$(ORFS) DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$(abspath $$($(1)_BUILD))/orfs
$(1)_RESULTS = $$(abspath $$($(1)_BUILD))/orfs/results/asap7/$(2)/base
$(1)_STAGE   = LEVEL_VARS=$$($(1)_BUILD)/vars.tcl FLOW_THREADS=$$($(1)_THREADS) $$(TIMED)
$(1)_LOG     = $$($(1)_BUILD)/logs

$$($(1)_BUILD)/synth.sha: FORCE
	$$(call content_hash,$$($(1)_CONFIG) $$(shell $$($(1)_ORFS) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES://') \
	    $$(wildcard $(PROJECT)/rtl/*.vh),$$(SYNTH_DONT_USE))

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/synth.sha
	@mkdir -p $$($(1)_LOG)
	$$($(1)_ORFS) clean_synth
	$$(TIMED) $$($(1)_ORFS) DONT_USE_CELLS='$$(SYNTH_DONT_USE)' $$($(1)_RESULTS)/1_2_yosys.v \
	    > $$($(1)_LOG)/1_synth.log 2>&1
	rm -f $$(abspath $$($(1)_BUILD))/orfs/objects/asap7/$(2)/base/vars.*
	$$($(1)_ORFS) DONT_USE_CELLS='$$(FLOW_DONT_USE)' vars
	cp $$(abspath $$($(1)_BUILD))/orfs/objects/asap7/$(2)/base/vars.tcl $$($(1)_BUILD)/vars.tcl
	cp $$($(1)_RESULTS)/1_2_yosys.v $$@

$$($(1)_BUILD)/floorplan.sha: FORCE | $$($(1)_BUILD)/1_synth.v
	$$(call content_hash,$$($(1)_BUILD)/1_synth.v $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/link.tcl $(FLOW_ROOT)/scan_swap.tcl $(FLOW_ROOT)/$(2)/floorplan.tcl)

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/floorplan.sha
	STAGE_IN=$$($(1)_BUILD)/1_synth.v STAGE_OUT=$$@ $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/$(2)/floorplan.tcl > $$($(1)_LOG)/2_floorplan.log 2>&1

$$($(1)_BUILD)/pdn.sha: FORCE | $$($(1)_BUILD)/2_floorplan.odb
	$$(call content_hash,$$($(1)_BUILD)/2_floorplan.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/pdn.tcl)

$$($(1)_BUILD)/3_pdn.odb: $$($(1)_BUILD)/pdn.sha
	STAGE_IN=$$($(1)_BUILD)/2_floorplan.odb STAGE_OUT=$$@ $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/pdn.tcl > $$($(1)_LOG)/3_pdn.log 2>&1

$$($(1)_BUILD)/tap.sha: FORCE | $$($(1)_BUILD)/3_pdn.odb
	$$(call content_hash,$$($(1)_BUILD)/3_pdn.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/tap.tcl)

$$($(1)_BUILD)/4_tap.odb: $$($(1)_BUILD)/tap.sha
	STAGE_IN=$$($(1)_BUILD)/3_pdn.odb STAGE_OUT=$$@ $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/tap.tcl > $$($(1)_LOG)/4_tap.log 2>&1

$$($(1)_BUILD)/global_place.sha: FORCE | $$($(1)_BUILD)/4_tap.odb
	$$(call content_hash,$$($(1)_BUILD)/4_tap.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/global_place.tcl $(FLOW_ROOT)/scan_stitch.tcl $(PROJECT)/constraints/$(2).sdc)

$$($(1)_BUILD)/5_global_place.odb: $$($(1)_BUILD)/global_place.sha
	STAGE_IN=$$($(1)_BUILD)/4_tap.odb STAGE_OUT=$$@ $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/global_place.tcl > $$($(1)_LOG)/5_global_place.log 2>&1

$$($(1)_BUILD)/detail_place.sha: FORCE | $$($(1)_BUILD)/5_global_place.odb
	$$(call content_hash,$$($(1)_BUILD)/5_global_place.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/detail_place.tcl $(PROJECT)/constraints/$(2).sdc, $$($(1)_PLACE_MAX_WIRE_LENGTH))

$$($(1)_BUILD)/6_placed.odb: $$($(1)_BUILD)/detail_place.sha
	STAGE_IN=$$($(1)_BUILD)/5_global_place.odb STAGE_OUT=$$@ REPORTS=$$($(1)_BUILD)/reports \
	    PLACE_MAX_WIRE_LENGTH=$$($(1)_PLACE_MAX_WIRE_LENGTH) $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/detail_place.tcl > $$($(1)_LOG)/6_placed.log 2>&1

$$($(1)_BUILD)/6_placed.png: $$($(1)_BUILD)/6_placed.odb $(FLOW_ROOT)/picture.py
	FLOW_HOME=$$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/picture.py -rd level_vars=$$($(1)_BUILD)/vars.tcl \
	    -rd odb_def=$$($(1)_BUILD)/6_placed.def -rd out=$$@ -rd size=900 -rd marked="$$($(1)_MARKED)"

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-tap $(1)-global-place $(1)-place $(1)-check $(1)-check-case
$(1)-synth:        $$($(1)_BUILD)/1_synth.v
$(1)-floorplan:    $$($(1)_BUILD)/2_floorplan.odb
$(1)-pdn:          $$($(1)_BUILD)/3_pdn.odb
$(1)-tap:          $$($(1)_BUILD)/4_tap.odb
$(1)-global-place: $$($(1)_BUILD)/5_global_place.odb
$(1)-place:        $$($(1)_BUILD)/6_placed.odb $$($(1)_BUILD)/6_placed.png

$(1)-check: $$($(1)_BUILD)/6_placed.odb
	LEVEL_VARS=$$($(1)_BUILD)/vars.tcl STAGE_IN=$$< \
	    $$(OPENROAD) $(FLOW_ROOT)/check_floorplan.tcl

# The check must reject the faults of the level's bad case by its verdict,
# not by an error of its own.
$(1)-check-case: $$($(1)_BUILD)/6_placed.odb
	LEVEL_VARS=$$($(1)_BUILD)/vars.tcl STAGE_IN=$$< CHECK_CASE=$(PROJECT)/tests/cases/$(1)_bad_floorplan.tcl \
	    $$(OPENROAD) $(FLOW_ROOT)/check_floorplan.tcl > $$($(1)_LOG)/check_case.log 2>&1 || true
	@grep -E '^FAIL' $$($(1)_LOG)/check_case.log
	@grep -q 'floorplan checks failed' $$($(1)_LOG)/check_case.log || \
	    (echo "$(1): the floorplan check did not reject the bad case"; exit 1)
endef

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off of one level
# ----------------------------------------------------------------------------

# $(call back_end_rules,SHORT,DESIGN) after the level's placement rules. The
# top adds the partitions' views as inputs and has a clock tree script of
# its own.
define back_end_rules
$(1)_CTS_TCL ?= $(FLOW_ROOT)/clock_tree.tcl
$(1)_GRT_ADJUSTMENT ?= 0.25
$(1)_GRT_ARGS       ?=
$(1)_GRT_CAP_SCALE  ?= 1.0
$(1)_GRT_MAX_WIRE_LENGTH ?= 0

$$($(1)_BUILD)/cts.sha: FORCE | $$($(1)_BUILD)/6_placed.odb
	$$(call content_hash,$$($(1)_BUILD)/6_placed.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $$($(1)_CTS_TCL) $(PROJECT)/constraints/$(2).sdc $$($(1)_VIEW_INPUTS))

$$($(1)_BUILD)/7_cts.odb: $$($(1)_BUILD)/cts.sha
	STAGE_IN=$$($(1)_BUILD)/6_placed.odb STAGE_OUT=$$@ REPORTS=$$($(1)_BUILD)/reports $$($(1)_STAGE) \
	    $$(OPENROAD) $$($(1)_CTS_TCL) > $$($(1)_LOG)/7_cts.log 2>&1

$$($(1)_BUILD)/grt.sha: FORCE | $$($(1)_BUILD)/7_cts.odb
	$$(call content_hash,$$($(1)_BUILD)/7_cts.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/global_route.tcl $(PROJECT)/constraints/$(2).sdc $$($(1)_VIEW_INPUTS), \
	    $$(filter-out 0.25,$$($(1)_GRT_ADJUSTMENT)) $$($(1)_GRT_ARGS) $$($(1)_GRT_CAP_SCALE) \
	    $$(filter-out 0,$$($(1)_GRT_MAX_WIRE_LENGTH)))

$$($(1)_BUILD)/8_grt.odb: $$($(1)_BUILD)/grt.sha
	STAGE_IN=$$($(1)_BUILD)/7_cts.odb STAGE_OUT=$$@ REPORTS=$$($(1)_BUILD)/reports \
	    GRT_ADJUSTMENT=$$($(1)_GRT_ADJUSTMENT) GRT_ARGS='$$($(1)_GRT_ARGS)' GRT_CAP_SCALE=$$($(1)_GRT_CAP_SCALE) \
	    GRT_MAX_WIRE_LENGTH=$$($(1)_GRT_MAX_WIRE_LENGTH) $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/global_route.tcl > $$($(1)_LOG)/8_grt.log 2>&1

$$($(1)_BUILD)/route.sha: FORCE | $$($(1)_BUILD)/8_grt.odb
	$$(call content_hash,$$($(1)_BUILD)/8_grt.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/detail_route.tcl)

$$($(1)_BUILD)/9_route.odb: $$($(1)_BUILD)/route.sha
	STAGE_IN=$$($(1)_BUILD)/8_grt.odb STAGE_OUT=$$@ REPORTS=$$($(1)_BUILD)/reports $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/detail_route.tcl > $$($(1)_LOG)/9_route.log 2>&1

# The last repair runs on extracted parasitics and leaves a block that meets
# timing as it is. It runs in passes (repair_passes.sh), since a pass times
# the nets that it reroutes on estimates only.
$$($(1)_BUILD)/eco.sha: FORCE | $$($(1)_BUILD)/9_route.odb
	$$(call content_hash,$$($(1)_BUILD)/9_route.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/extract.tcl $(FLOW_ROOT)/clock_slew.tcl $(FLOW_ROOT)/timing_eco.tcl \
	    $(FLOW_ROOT)/repair_passes.sh $(PROJECT)/constraints/$(2).sdc $$($(1)_VIEW_INPUTS), \
	    $(CLOCK_SLEW_TARGET_PS) $(REPAIR_PASSES))

$$($(1)_BUILD)/9_eco.odb: $$($(1)_BUILD)/eco.sha
	LEVEL_VARS=$$($(1)_BUILD)/vars.tcl FLOW_THREADS=$$($(1)_THREADS) CLOCK_SLEW_TARGET_PS=$(CLOCK_SLEW_TARGET_PS) \
	    OPENROAD='$$(OPENROAD)' sh $(FLOW_ROOT)/repair_passes.sh $$($(1)_BUILD) $(REPAIR_PASSES)

# A level with PORT_ECO = 1 takes the repaired block through the scripted
# ECO of port_eco.tcl (buffers at the pins of input ports whose nets miss
# slew) before its final stage; it reads its own extraction of 9_eco.odb.
$$($(1)_BUILD)/port_eco.sha: FORCE | $$($(1)_BUILD)/9_eco.odb
	$$(call content_hash,$$($(1)_BUILD)/9_eco.odb $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/extract.tcl $(FLOW_ROOT)/port_eco.tcl $(PROJECT)/constraints/$(2).sdc $$($(1)_VIEW_INPUTS))

$$($(1)_BUILD)/9_port.odb: $$($(1)_BUILD)/port_eco.sha
	STAGE_IN=$$($(1)_BUILD)/9_eco.odb STAGE_OUT=$$($(1)_BUILD)/reports/9_port_in.spef $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/extract.tcl > $$($(1)_LOG)/9_port_extract.log 2>&1
	STAGE_IN=$$($(1)_BUILD)/9_eco.odb STAGE_OUT=$$@ ECO_SPEF=$$($(1)_BUILD)/reports/9_port_in.spef \
	    REPORTS=$$($(1)_BUILD)/reports $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/port_eco.tcl > $$($(1)_LOG)/9_port.log 2>&1

$(1)_PIN_IN = $$($(1)_BUILD)/$$(if $$(filter 1,$$($(1)_PORT_ECO)),9_port.odb,9_eco.odb)

# A level that names pins in PIN_ECO_PINS takes the repaired block through
# the scripted ECO of pin_eco.tcl (each named partition pin fed from a new
# buffer nearer its source, and delay at the partition pins whose hold on
# the views is short) before its final stage; it reads its own extraction
# of its input.
$$($(1)_BUILD)/pin_eco.sha: FORCE | $$($(1)_PIN_IN)
	$$(call content_hash,$$($(1)_PIN_IN) $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/extract.tcl $(FLOW_ROOT)/pin_eco.tcl $(PROJECT)/constraints/$(2).sdc $$($(1)_VIEW_INPUTS), \
	    $$($(1)_PIN_ECO_PINS) $$($(1)_PIN_ECO_REACH_UM) $$($(1)_PIN_ECO_MARGIN_PS) \
	    $$($(1)_PIN_ECO_HOLD_INSTANCES) $$($(1)_PIN_ECO_HOLD_MARGIN_PS) $$($(1)_PIN_ECO_HOLD_SETUP_PS))

$$($(1)_BUILD)/9_pin.odb: $$($(1)_BUILD)/pin_eco.sha
	STAGE_IN=$$($(1)_PIN_IN) STAGE_OUT=$$($(1)_BUILD)/reports/9_pin_in.spef $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/extract.tcl > $$($(1)_LOG)/9_pin_extract.log 2>&1
	STAGE_IN=$$($(1)_PIN_IN) STAGE_OUT=$$@ ECO_SPEF=$$($(1)_BUILD)/reports/9_pin_in.spef \
	    REPORTS=$$($(1)_BUILD)/reports PIN_ECO_PINS='$$($(1)_PIN_ECO_PINS)' \
	    PIN_ECO_REACH_UM=$$($(1)_PIN_ECO_REACH_UM) PIN_ECO_MARGIN_PS=$$($(1)_PIN_ECO_MARGIN_PS) \
	    PIN_ECO_HOLD_INSTANCES='$$($(1)_PIN_ECO_HOLD_INSTANCES)' PIN_ECO_HOLD_MARGIN_PS=$$($(1)_PIN_ECO_HOLD_MARGIN_PS) \
	    PIN_ECO_HOLD_SETUP_PS=$$($(1)_PIN_ECO_HOLD_SETUP_PS) $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/pin_eco.tcl > $$($(1)_LOG)/9_pin.log 2>&1

$(1)_FINAL_IN = $$(if $$($(1)_PIN_ECO_PINS),$$($(1)_BUILD)/9_pin.odb,$$($(1)_PIN_IN))

$$($(1)_BUILD)/final.sha: FORCE | $$($(1)_FINAL_IN)
	$$(call content_hash,$$($(1)_FINAL_IN) $$($(1)_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/final.tcl $(PROJECT)/constraints/$(2).sdc $$($(1)_VIEW_INPUTS))

$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/final.sha
	STAGE_IN=$$($(1)_FINAL_IN) STAGE_OUT=$$@ REPORTS=$$($(1)_BUILD)/reports $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/final.tcl > $$($(1)_LOG)/6_final.log 2>&1

# The flow's stream-out reads the DEF from its own results folder, since the
# layer file finds the LEFs relative to it.
$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.odb
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/6_final.def $$($(1)_RESULTS)/6_final.def
	$$($(1)_ORFS) GDS_ALLOW_EMPTY='fake.*' $$($(1)_GDS_ARGS) do-gds > $$($(1)_LOG)/6_gds.log 2>&1
	cp $$($(1)_RESULTS)/6_final.gds $$@

$$($(1)_BUILD)/6_final.png: $$($(1)_BUILD)/6_final.odb $(FLOW_ROOT)/picture.py
	FLOW_HOME=$$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/picture.py -rd level_vars=$$($(1)_BUILD)/vars.tcl \
	    -rd odb_def=$$($(1)_BUILD)/6_final.def -rd out=$$@ -rd size=900 -rd marked="$$($(1)_MARKED)"

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-port-eco $(1)-pin-eco $(1)-final
$(1)-cts:   $$($(1)_BUILD)/7_cts.odb
$(1)-grt:   $$($(1)_BUILD)/8_grt.odb
$(1)-route: $$($(1)_BUILD)/9_route.odb
$(1)-eco:   $$($(1)_BUILD)/9_eco.odb
$(1)-port-eco: $$($(1)_BUILD)/9_port.odb
$(1)-pin-eco: $$($(1)_BUILD)/9_pin.odb
$(1)-final: $$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/6_final.gds $$($(1)_BUILD)/6_final.png

endef

# Sign-off holds clock-pin slew to 60 ps at the typical corner in this kit;
# the repair after routing sizes clock buffers up to 3 ps inside it.
CLOCK_SLEW_TARGET_PS = 57
# Passes of the repair after routing, at most; each ends with a detailed
# route of the nets that it changed.
REPAIR_PASSES = 3

# Wire-length limit of the repair at detailed placement, in um (0: none).
# In the hub, the 60 um limit put 5,997 buffers in, and filled the landing of
# read port 4 from 53.7% to 60.0% cell area, where the detailed route then
# stalled. Without it the hub's global route has 0 overflow, 53.9% wire
# demand (58.0% before) and setup met on the platform's values (+22.6 ps),
# and its repair buffers 321 nets for slew on the routed layers.
quad_PLACE_MAX_WIRE_LENGTH ?= 60
hub_PLACE_MAX_WIRE_LENGTH  ?= 0

# The hub's wiring along its height fills M3 to 77%. At the stock 0.25 three
# gcells of the 336 um hub stayed one track over after 30 extra iterations,
# and at 0.20 fourteen of the 360 um hub did, in the middle of its height.
hub_GRT_ADJUSTMENT = 0.18

# The routed hub's extracted wire capacitance read 1.17 times the global
# route's estimate summed over sampled nets, and 1.24 times over nets above
# 10 fF; its return inputs lost about 55 ps from global route to extraction.
# The hub's repairs at global route therefore see 1.2 times the capacitance.
hub_GRT_CAP_SCALE = 1.2

# Without a length limit the routed hub kept 5,003 nets over 60 um, which
# extract at 1.27 to 1.48 times their placement estimate, and the repair
# after routing left 124 slew misses on one buffer driving 95 um. At global
# route a 100 um limit buffered 3,272 nets with 0 overflow, and the landing
# of read port 4 stayed below the cell density at which its route stalled.
hub_GRT_MAX_WIRE_LENGTH = 100

# The hub's return data inputs enter on its east edge, and the global
# route's repair buffered some of them up to 100 um from their pins. In the
# build of e7eba39 one such net (q2_rtn_data[83], 80 um) read 326.1 ps at
# sign-off against 320 ps; the repair after routing cannot size the SDC's
# driving cell or split a port's net, so the hub takes the port ECO stage.
hub_PORT_ECO = 1

# Cells marked in the placed pictures: the quad's grant loop, the hub's landing
quad_MARKED = u_arbiter/ u_age/
hub_MARKED  = u_landing/

$(eval $(call level_rules,quad,xbar_quad))
$(eval $(call level_rules,hub,xbar_hub))
$(eval $(call back_end_rules,quad,xbar_quad))
$(eval $(call back_end_rules,hub,xbar_hub))
include $(FLOW_ROOT)/top.mk

# The top's outline is judged at its floorplan, which needs only the
# partitions' abstracts
.PHONY: top-check top-check-case
top-check: $(top_BUILD)/2_floorplan.odb
	LEVEL_VARS=$(top_BUILD)/vars.tcl STAGE_IN=$< $(OPENROAD) $(FLOW_ROOT)/check_floorplan.tcl

top-check-case: $(top_BUILD)/2_floorplan.odb
	@mkdir -p $(top_LOG)
	LEVEL_VARS=$(top_BUILD)/vars.tcl STAGE_IN=$< CHECK_CASE=$(PROJECT)/tests/cases/top_bad_floorplan.tcl \
	    $(OPENROAD) $(FLOW_ROOT)/check_floorplan.tcl > $(top_LOG)/check_case.log 2>&1 || true
	@grep -E '^FAIL' $(top_LOG)/check_case.log
	@grep -q 'floorplan checks failed' $(top_LOG)/check_case.log || \
	    (echo "top: the floorplan check did not reject the bad case"; exit 1)
