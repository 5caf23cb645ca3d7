# The released top's metal-only ECO: the route of the changed nets in laypnr
# (make include, from the project's root, after mk/eco.mk)
#
#   make eco-route   build/eco/final.def: the changed nets of the buffered DEF
#                    routed around the held wires of every other net, spliced
#                    into the buffered DEF, checked for design rules in laypnr
#                    and against release 1.2's top by scripts/check_eco_route.py
#
# ECO_ROUTE_AFTER names the step that writes the DEF to route and its list of
# changed nets.

ECO_EDITED_DEF  ?= $(ECO_DIR)/buffered.def
ECO_NETS        ?= $(ECO_DIR)/changed_nets.txt
ECO_SDC         ?= $(call results,top)/6_final.sdc
ECO_ROUTE_AFTER ?= $(call eco_stamp,buffer).done
ECO_ROUTE_DIR   := $(ECO_DIR)/route

# layers of the top's flow settings
eco_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/top/config.mk)
ECO_LAYER_ARGS = --min-layer $(call eco_setting,MIN_ROUTING_LAYER) \
	--max-layer $(call eco_setting,MAX_ROUTING_LAYER) \
	--min-clock-layer $(call eco_setting,MIN_CLK_ROUTING_LAYER)
ECO_LEFS = $(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef

# A metal-only change may add no cell: routed without timing, no repeater
# cures an antenna, and with bridges alone no diode does.
ECO_ROUTE_ARGS ?= -no_timing -bridge_antennas

# a script of flow/ in laypnr, in the top's flow settings
eco_run = $(call orfs,top) WORK_HOME=$(ECO_DIR)/pnr run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

$(call eco_stamp,route).key: $(ECO_ROUTE_AFTER) FORCE
	$(call eco_key,$(ECO_EDITED_DEF) $(ECO_NETS) $(ECO_BASE_DEF) $(ECO_SDC) $(ECO_LEFS) \
	  flow/eco_route.tcl flow/fastroute_top.tcl flow/top/config.mk flow/eco_splice.py \
	  flow/eco_drc.tcl scripts/check_eco_route.py tools/eco_route.mk)

$(call eco_stamp,route).done: $(call eco_stamp,route).key
	rm -rf $(ECO_ROUTE_DIR) $(ECO_DIR)/final.def
	mkdir -p $(ECO_ROUTE_DIR)
	ECO_DEF=$(ECO_EDITED_DEF) ECO_NETS=$(ECO_NETS) ECO_SDC=$(ECO_SDC) \
	  ECO_ROUTED_DEF=$(ECO_ROUTE_DIR)/routed.def ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	  $(call eco_run,eco_route) > $(ECO_ROUTE_DIR)/route.log 2>&1 \
	  || { grep -E '^(held nets|Error)' $(ECO_ROUTE_DIR)/route.log; exit 1; }
	@grep -hE '^(changed nets|routing violations)|LPN-0001' $(ECO_ROUTE_DIR)/route.log
	python3 flow/eco_splice.py $(ECO_EDITED_DEF) $(ECO_ROUTE_DIR)/routed.def $(ECO_NETS) \
	  $(ECO_ROUTE_DIR)/final.def
	ECO_CHECK_DEF=$(ECO_ROUTE_DIR)/final.def ECO_DRC_REPORT=$(ECO_ROUTE_DIR)/drc.rpt \
	  $(call eco_run,eco_drc) > $(ECO_ROUTE_DIR)/drc.log 2>&1 \
	  || { grep -E '^(design rule|Error)' $(ECO_ROUTE_DIR)/drc.log; exit 1; }
	@grep -h '^design rule violations' $(ECO_ROUTE_DIR)/drc.log
	python3 scripts/check_eco_route.py $(ECO_BASE_DEF) $(ECO_ROUTE_DIR)/final.def $(ECO_NETS) \
	  --lef $(ECO_LEFS) $(ECO_LAYER_ARGS) > $(ECO_ROUTE_DIR)/check.log 2>&1 \
	  || { cat $(ECO_ROUTE_DIR)/check.log; exit 1; }
	@grep -hE '^(held|changed|clock|check)' $(ECO_ROUTE_DIR)/check.log
	cp $(ECO_ROUTE_DIR)/final.def $(ECO_DIR)/final.def
	touch $@

.PHONY: eco-route
eco-route: $(call eco_stamp,route).done
