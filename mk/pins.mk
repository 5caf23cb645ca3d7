# The top's pins against release 1.2's (make include, from the project's root)
#
#   make check-pins       every pin of PINS_DEF (or PINS_LEF) against the pin table:
#                         name, direction, layer, shape, place and, in a DEF, status
#   make check-pins-bad   the check on damaged copies of PINS_DEF, where it must fail
#   make pins-table       the pin table written again from the 1.0 GHz top's floorplan
#
# The 1.0 GHz top places its pins exactly as release 1.2 did, and release
# 1.3's ECO left them alone, so its floorplan is the table's source. The
# grade's floorplan places its pins from the table (flow/g11/pins_top.tcl).

PYTHON     ?= python3
PINS_TABLE ?= flow/top/pins_release_1_2.txt
PINS_DEF   ?= $(G11_DIR)/top/final.def
PINS_LEF   ?=
PINS_BAD   := $(BUILD)/pins_bad

check_pins = $(PYTHON) scripts/check_pins.py --table $(PINS_TABLE) $(1)

.PHONY: check-pins check-pins-bad pins-table
check-pins:
	$(call check_pins,$(if $(PINS_LEF),--lef $(PINS_LEF),--def $(PINS_DEF)))

# fm_rdata_in[7] moved by 0.054 um, axi_wdata[3] on M4 and lockn PLACED in one
# copy, and a pin statement that the check does not read in another
check-pins-bad:
	@mkdir -p $(PINS_BAD)
	$(PYTHON) tests/cases/pins_bad.py moved $(PINS_DEF) $(PINS_BAD)/moved.def
	$(call expect_failure,$(PINS_BAD)/moved.log,\
	  $(call check_pins,--def $(PINS_BAD)/moved.def),\
	  '^FAIL place: 1 pin: fm_rdata_in\[7\] ' '^FAIL layer: 1 pin: axi_wdata\[3\] M4' \
	  '^FAIL status: 1 pin: lockn PLACED' '^pass names: ' '^pass shape: ')
	$(PYTHON) tests/cases/pins_bad.py unparsed $(PINS_DEF) $(PINS_BAD)/unparsed.def
	$(call expect_failure,$(PINS_BAD)/unparsed.log,\
	  $(call check_pins,--def $(PINS_BAD)/unparsed.def),\
	  '^FAIL unparsed: .*scan_in\[0\] .*SUPPLYSENSITIVITY')

# The table from the 1.0 GHz top built in $(BUILD): its floorplan with the
# power grid, whose pins the later stages keep.
$(BUILD)/top/floorplan.def: $(call stamp,top,floorplan).done
	ODB_FILE=$(call results,top)/2_4_floorplan_pdn.odb DEF_FILE=$@ \
	  $(call orfs,top) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def

pins-table: $(BUILD)/top/floorplan.def
	$(PYTHON) scripts/pin_table.py --def $< --out $(PINS_TABLE) \
	  --source "the 1.0 GHz top's floorplan (make pins-table), whose pins are release 1.2's"
	$(call check_pins,--def $<)
