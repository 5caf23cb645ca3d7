# The released top's metal-only ECO: stream and check of the routed top (make
# include, from the project's root, after tools/eco_route.mk)
#
#   make eco-gds               build/eco/final.gds from build/eco/final.def,
#                              merged with the cells' and the quad's GDS as the
#                              flow streams the top
#   make eco-route-check-bad   the route check on a damaged copy of
#                              build/eco/final.def, where it must fail

ECO_QUAD_GDS ?= $(BUILD)/quad/final.gds
ECO_CELL_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(call eco_stamp,gds).key: $(call eco_stamp,route).done FORCE
	$(call eco_key,$(ECO_DIR)/final.def $(ECO_LEFS) $(ECO_CELL_GDS) $(ECO_QUAD_GDS) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt flow/eco_gds.py flow/top/config.mk mk/eco_route.mk)

$(call eco_stamp,gds).done: $(call eco_stamp,gds).key
	python3 flow/eco_gds.py $(ECO_DIR)/final.def $(ECO_DIR)/final.gds.new --design vborx \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEFS) \
	  --gds $(ECO_CELL_GDS) $(ECO_QUAD_GDS) --allow-empty '$(call eco_setting,GDS_ALLOW_EMPTY)'
	mv $(ECO_DIR)/final.gds.new $(ECO_DIR)/final.gds
	touch $@

.PHONY: eco-gds
eco-gds: $(call eco_stamp,gds).done

# tests/cases/eco_route_bad.py moves a held net's wire by one track, takes a
# via from a changed net and gives another a wire on M8
.PHONY: eco-route-check-bad
eco-route-check-bad: $(call eco_stamp,route).done
	python3 tests/cases/eco_route_bad.py $(ECO_DIR)/final.def $(ECO_NETS) $(ECO_ROUTE_DIR)/damaged.def
	@python3 scripts/check_eco_route.py $(ECO_BASE_DEF) $(ECO_ROUTE_DIR)/damaged.def $(ECO_NETS) \
	  --lef $(ECO_LEFS) $(ECO_LAYER_ARGS) > $(ECO_ROUTE_DIR)/check_bad.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^check' $(ECO_ROUTE_DIR)/check_bad.log; \
	  test $$status -ne 0 && for what in 'not listed and its wiring differs' 'is open' 'has metal on M8'; do \
	    grep -q "^FAIL.*$$what" $(ECO_ROUTE_DIR)/check_bad.log || { echo "not found: $$what"; exit 1; }; \
	  done
