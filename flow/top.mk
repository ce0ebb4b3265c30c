# ----------------------------------------------------------------------------
# top.mk : partition views and the top level's stages
# ----------------------------------------------------------------------------

# Included at the end of flow.mk, whose variables and content_hash it uses.

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# $(call view_rules,SHORT,DESIGN): abstract LEF and one Liberty model a corner
# (slow and fast for the flow, typical for sign-off's power and clock slew)
# from the partition's latest database, each corner in a session of its own.
# CI places only the quad, so the hub's views then come from its tapped
# floorplan: enough for the top's ports and constraints, not for its timing.
define view_rules
$(1)_VIEWS   = $$($(1)_BUILD)/views
$(1)_VIEW_DB = $$(lastword $$(wildcard $$($(1)_BUILD)/4_tap.odb $$($(1)_BUILD)/6_placed.odb $$($(1)_BUILD)/6_final.odb))

$$($(1)_VIEWS)/views.sha: FORCE
	$$(call content_hash,$$($(1)_VIEW_DB) $$(wildcard $$(basename $$($(1)_VIEW_DB)).spef) $$($(1)_BUILD)/vars.tcl \
	    $(PROJECT)/constraints/$(2).sdc $(FLOW_ROOT)/views.tcl,$$($(1)_VIEW_DB))

$(1)_VIEW_FILES = $$(addprefix $$($(1)_VIEWS)/$(2),.lef _slow.lib _fast.lib _typical.lib)

# Each corner is written in a session of its own, and the three run side by
# side. Only the slow session writes the LEF.
$$($(1)_VIEW_FILES) &: $$($(1)_VIEWS)/views.sha
	@mkdir -p $$($(1)_LOG)
	for corner in slow fast typical; do \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$$($(1)_VIEWS) STAGE_IN=$$($(1)_VIEW_DB) $$($(1)_STAGE) \
	        $$(OPENROAD) $(FLOW_ROOT)/views.tcl > $$($(1)_LOG)/views_$$$$corner.log 2>&1 & \
	done; \
	status=0; for job in 1 2 3; do wait -n || status=1; done; exit $$$$status

# The latency inside the routed partition, which the top's tree pads to. It
# needs the extracted database, so only the top's clock tree asks for it.
$(1)_CLOCK = $$($(1)_VIEWS)/$(2)_clock.txt

$$($(1)_CLOCK): $$($(1)_VIEWS)/views.sha $(FLOW_ROOT)/xbar_top/partition_clock.tcl
	@mkdir -p $$($(1)_LOG)
	STAGE_IN=$$($(1)_VIEW_DB) STAGE_OUT=$$@ $$($(1)_STAGE) \
	    $$(OPENROAD) $(FLOW_ROOT)/xbar_top/partition_clock.tcl > $$($(1)_LOG)/views_clock.log 2>&1

.PHONY: $(1)-views
$(1)-views: $$($(1)_VIEW_FILES)
endef

$(eval $(call view_rules,quad,xbar_quad))
$(eval $(call view_rules,hub,xbar_hub))

# The top reads the views from these folders, which the views of another
# run can replace on make's command line. Such views are taken as they are.
HUB_VIEWS  ?= $(hub_VIEWS)
QUAD_VIEWS ?= $(quad_VIEWS)
export HUB_VIEWS QUAD_VIEWS
TOP_VIEWS = $(addprefix $(QUAD_VIEWS)/xbar_quad,.lef _slow.lib _fast.lib _typical.lib) \
            $(addprefix $(HUB_VIEWS)/xbar_hub,.lef _slow.lib _fast.lib _typical.lib)
TOP_CLOCK = $(QUAD_VIEWS)/xbar_quad_clock.txt $(HUB_VIEWS)/xbar_hub_clock.txt

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

top_CONFIG ?= $(FLOW_ROOT)/xbar_top/config.mk
top_BUILD  ?= $(PROJECT)/build/xbar_top
top_ORFS    = $(ORFS) DESIGN_CONFIG=$(abspath $(top_CONFIG)) WORK_HOME=$(abspath $(top_BUILD))/orfs
top_RESULTS = $(abspath $(top_BUILD))/orfs/results/asap7/xbar_top/base
top_STAGE   = LEVEL_VARS=$(top_BUILD)/vars.tcl FLOW_THREADS=$(top_THREADS) $(TIMED)
top_LOG     = $(top_BUILD)/logs

# Cells marked in the placed picture: the south strip and the wake-up flops
top_MARKED = u_reg_front u_config u_idle u_reset clock_gate u_wake_sample

$(top_BUILD)/synth.sha: FORCE
	$(call content_hash,$(top_CONFIG) $(shell $(top_ORFS) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES://') \
	    $(wildcard $(PROJECT)/rtl/*.vh),$(SYNTH_DONT_USE))

# Synthesis reads the views only for the partitions' ports.
$(top_BUILD)/1_synth.v: $(top_BUILD)/synth.sha | $(TOP_VIEWS)
	@mkdir -p $(top_LOG)
	$(top_ORFS) clean_synth
	$(TIMED) $(top_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(top_RESULTS)/1_2_yosys.v \
	    > $(top_LOG)/1_synth.log 2>&1
	rm -f $(abspath $(top_BUILD))/orfs/objects/asap7/xbar_top/base/vars.*
	$(top_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' vars
	cp $(abspath $(top_BUILD))/orfs/objects/asap7/xbar_top/base/vars.tcl $(top_BUILD)/vars.tcl
	cp $(top_RESULTS)/1_2_yosys.v $@

# The floorplan reads the partitions' sizes and pins from their views, and
# placement times the paths into and out of them by their models.
$(top_BUILD)/floorplan.sha: FORCE | $(top_BUILD)/1_synth.v $(TOP_VIEWS)
	$(call content_hash,$(top_BUILD)/1_synth.v $(top_BUILD)/vars.tcl $(TOP_VIEWS) $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/link.tcl $(FLOW_ROOT)/scan_swap.tcl $(FLOW_ROOT)/xbar_top/floorplan.tcl)

$(top_BUILD)/2_floorplan.odb: $(top_BUILD)/floorplan.sha
	STAGE_IN=$(top_BUILD)/1_synth.v STAGE_OUT=$@ $(top_STAGE) \
	    $(OPENROAD) $(FLOW_ROOT)/xbar_top/floorplan.tcl > $(top_LOG)/2_floorplan.log 2>&1

$(top_BUILD)/pdn.sha: FORCE | $(top_BUILD)/2_floorplan.odb
	$(call content_hash,$(top_BUILD)/2_floorplan.odb $(top_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/xbar_top/pdn.tcl)

$(top_BUILD)/3_pdn.odb: $(top_BUILD)/pdn.sha
	STAGE_IN=$(top_BUILD)/2_floorplan.odb STAGE_OUT=$@ $(top_STAGE) \
	    $(OPENROAD) $(FLOW_ROOT)/xbar_top/pdn.tcl > $(top_LOG)/3_pdn.log 2>&1

# The strap check of pdn.tcl must stop the stage on the offset that left the
# channel rows' first site under a strap (the grid of e7eba39).
.PHONY: top-pdn-check-case
top-pdn-check-case: $(top_BUILD)/2_floorplan.odb
	@mkdir -p $(top_LOG) $(top_BUILD)/check_case
	STAGE_IN=$(top_BUILD)/2_floorplan.odb STAGE_OUT=$(top_BUILD)/check_case/3_pdn_bad.odb TOP_STRAP_OFFSET=1.0 \
	    $(top_STAGE) $(OPENROAD) $(FLOW_ROOT)/xbar_top/pdn.tcl > $(top_LOG)/pdn_check_case.log 2>&1 || true
	@grep -m 3 '^strap check:' $(top_LOG)/pdn_check_case.log
	@grep -q 'strap check: [0-9]* row ends or partition edges lie under an M7 strap' $(top_LOG)/pdn_check_case.log || \
	    (echo "top: the strap check did not reject the bad case"; exit 1)
	@test ! -f $(top_BUILD)/check_case/3_pdn_bad.odb || \
	    (echo "top: the bad case wrote a database"; exit 1)

$(top_BUILD)/tap.sha: FORCE | $(top_BUILD)/3_pdn.odb
	$(call content_hash,$(top_BUILD)/3_pdn.odb $(top_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/tap.tcl)

$(top_BUILD)/4_tap.odb: $(top_BUILD)/tap.sha
	STAGE_IN=$(top_BUILD)/3_pdn.odb STAGE_OUT=$@ $(top_STAGE) \
	    $(OPENROAD) $(FLOW_ROOT)/tap.tcl > $(top_LOG)/4_tap.log 2>&1

$(top_BUILD)/global_place.sha: FORCE | $(top_BUILD)/4_tap.odb
	$(call content_hash,$(top_BUILD)/4_tap.odb $(top_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/global_place.tcl $(FLOW_ROOT)/scan_stitch.tcl $(PROJECT)/constraints/xbar_top.sdc $(TOP_VIEWS))

$(top_BUILD)/5_global_place.odb: $(top_BUILD)/global_place.sha
	STAGE_IN=$(top_BUILD)/4_tap.odb STAGE_OUT=$@ $(top_STAGE) \
	    $(OPENROAD) $(FLOW_ROOT)/global_place.tcl > $(top_LOG)/5_global_place.log 2>&1

$(top_BUILD)/detail_place.sha: FORCE | $(top_BUILD)/5_global_place.odb
	$(call content_hash,$(top_BUILD)/5_global_place.odb $(top_BUILD)/vars.tcl $(FLOW_ROOT)/setup.tcl \
	    $(FLOW_ROOT)/detail_place.tcl $(PROJECT)/constraints/xbar_top.sdc $(TOP_VIEWS))

$(top_BUILD)/6_placed.odb: $(top_BUILD)/detail_place.sha
	STAGE_IN=$(top_BUILD)/5_global_place.odb STAGE_OUT=$@ REPORTS=$(top_BUILD)/reports $(top_STAGE) \
	    $(OPENROAD) $(FLOW_ROOT)/detail_place.tcl > $(top_LOG)/6_placed.log 2>&1

$(top_BUILD)/6_placed.png: $(top_BUILD)/6_placed.odb $(FLOW_ROOT)/picture.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/picture.py -rd level_vars=$(top_BUILD)/vars.tcl \
	    -rd odb_def=$(top_BUILD)/6_placed.def -rd out=$@ -rd size=900 -rd marked="$(top_MARKED)"

.PHONY: top-synth top-floorplan top-pdn top-tap top-global-place top-place
top-synth:        $(top_BUILD)/1_synth.v
top-floorplan:    $(top_BUILD)/2_floorplan.odb
top-pdn:          $(top_BUILD)/3_pdn.odb
top-tap:          $(top_BUILD)/4_tap.odb
top-global-place: $(top_BUILD)/5_global_place.odb
top-place:        $(top_BUILD)/6_placed.odb $(top_BUILD)/6_placed.png

# ----------------------------------------------------------------------------
# Top level clock tree, routing and hand-off
# ----------------------------------------------------------------------------

# The top's stream-out merges the partitions' layouts.
top_CTS_TCL     = $(FLOW_ROOT)/xbar_top/clock_tree.tcl

top_VIEW_INPUTS = $(TOP_VIEWS) $(TOP_CLOCK)

# The core reset reaches the hub's rst_core_n down the west strip, up the
# channel to the quads' resets and back along the south strip. On the views
# that path met with +25.7 ps in the routed top on the repaired register
# port, but flat timing read -21.9 ps, since the hub's view carries no
# on-chip variation derate on the hub's 600 ps behind the pin. The pin ECO
# feeds the pin from the west strip's net at the strip's corner instead.
top_PIN_ECO_PINS      = u_hub/rst_core_n
top_PIN_ECO_REACH_UM  = 80
top_PIN_ECO_MARGIN_PS = 60

# Hold has the same gap: ing_wr_data[63] into the hub's skid flops read
# +11.8 ps on the hub's fast view and -0.6 ps in flat timing at fast/shift.
# The pin ECO adds delay at each hub input below 15 ps on the view.
top_PIN_ECO_HOLD_INSTANCES = u_hub
top_PIN_ECO_HOLD_MARGIN_PS = 15
top_PIN_ECO_HOLD_SETUP_PS  = 150
top_GDS_ARGS    = ADDITIONAL_GDS='$(abspath $(quad_BUILD))/6_final.gds $(abspath $(hub_BUILD))/6_final.gds'
$(eval $(call back_end_rules,top,xbar_top))

$(top_BUILD)/cts.sha: | $(TOP_CLOCK)

# The pin ECO's own check, seen to fail: with a setup margin of 1000 ps
# that no pin reaches, the stage must stop after its route and write no
# database.
.PHONY: top-pin-eco-case
top-pin-eco-case: $(top_BUILD)/9_pin.odb
	@mkdir -p $(top_BUILD)/pin_eco_case
	rm -f $(top_BUILD)/pin_eco_case/9_pin.odb $(top_BUILD)/pin_eco_case/9_pin.odb.partial
	STAGE_IN=$(top_PIN_IN) STAGE_OUT=$(top_BUILD)/pin_eco_case/9_pin.odb \
	    ECO_SPEF=$(top_BUILD)/reports/9_pin_in.spef REPORTS=$(top_BUILD)/pin_eco_case \
	    PIN_ECO_PINS='$(top_PIN_ECO_PINS)' PIN_ECO_REACH_UM=$(top_PIN_ECO_REACH_UM) PIN_ECO_MARGIN_PS=1000 \
	    PIN_ECO_HOLD_INSTANCES='$(top_PIN_ECO_HOLD_INSTANCES)' PIN_ECO_HOLD_MARGIN_PS=$(top_PIN_ECO_HOLD_MARGIN_PS) \
	    PIN_ECO_HOLD_SETUP_PS=$(top_PIN_ECO_HOLD_SETUP_PS) \
	    $(top_STAGE) $(OPENROAD) $(FLOW_ROOT)/pin_eco.tcl > $(top_LOG)/pin_eco_case.log 2>&1 || true
	@grep 'pin_eco: below its margin.*u_hub/rst_core_n' $(top_LOG)/pin_eco_case.log
	@test ! -f $(top_BUILD)/pin_eco_case/9_pin.odb
