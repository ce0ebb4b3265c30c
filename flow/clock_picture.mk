# ----------------------------------------------------------------------------
# clock_picture.mk : routed clock tree picture of each level
# ----------------------------------------------------------------------------

# Included after flow.mk, whose level variables it uses.

# $(call clock_picture_rules,SHORT): the clock network list from the final
# database, and the picture of its routed wires from the final DEF, which
# final.tcl writes with the database.
define clock_picture_rules
$$($(1)_BUILD)/clock_tree.txt: $$($(1)_BUILD)/6_final.odb $(FLOW_ROOT)/setup.tcl $(FLOW_ROOT)/clock_picture.tcl
	LEVEL_VARS=$$($(1)_BUILD)/vars.tcl STAGE_IN=$$< OUT=$$@ FLOW_THREADS=2 \
	    $$(OPENROAD) $(FLOW_ROOT)/clock_picture.tcl

$$($(1)_BUILD)/clock_tree.png: $$($(1)_BUILD)/clock_tree.txt $(FLOW_ROOT)/clock_picture.py
	FLOW_HOME=$$(FLOW_HOME) klayout -zz -r $(FLOW_ROOT)/clock_picture.py -rd level_vars=$$($(1)_BUILD)/vars.tcl \
	    -rd odb_def=$$($(1)_BUILD)/6_final.def -rd nets=$$< -rd out=$$@ -rd size=900

.PHONY: $(1)-clock-picture
$(1)-clock-picture: $$($(1)_BUILD)/clock_tree.png
endef

$(eval $(call clock_picture_rules,quad))
$(eval $(call clock_picture_rules,hub))
$(eval $(call clock_picture_rules,top))
