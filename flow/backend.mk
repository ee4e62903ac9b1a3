# Routing, finishing and hand-off views: stages 9 to 11, the GDS and the views of each level

.PHONY: route-tile handoff-tile route-top handoff-top

route-tile: place-tile
	$(MAKE) LEVEL=tile $(BUILD)/rtu_tile/rtu_tile.gds $(BUILD)/rtu_tile/route_clean.ok
handoff-tile: route-tile
	$(MAKE) LEVEL=tile handoff

# The top is built again against the routed tile's views, from synthesis on
TILE_HANDOFF = $(BUILD)/rtu_tile/handoff
route-top: handoff-tile
	$(MAKE) LEVEL=top TILE_VIEWS=$(TILE_HANDOFF) $(BUILD)/rtu_top/8_placed.def $(BUILD)/rtu_top/check_floorplan.ok
	$(MAKE) LEVEL=top TILE_VIEWS=$(TILE_HANDOFF) $(BUILD)/rtu_top/rtu_top.gds $(BUILD)/rtu_top/route_clean.ok
handoff-top: route-top
	$(MAKE) LEVEL=top TILE_VIEWS=$(TILE_HANDOFF) handoff

# The GDS merge must stop on a master without a layout: here an SRAM, with no exception given for it
.PHONY: check-gds-merge-bad
check-gds-merge-bad:
	@if $(PYTHON_EXE) flow/common/merge_gds.py tests/cases/gds_missing_cell.def $(BUILD)/gds_missing_cell.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt "$(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds ''; then echo "the GDS merge passed a cell without a layout"; \
	  exit 1; else echo "rejected as expected"; fi

ifneq ($(LEVEL),)
SETTINGS += flow/backend.mk

# Hold is repaired at FF beside setup at SS. The tile's own views follow their corner; the SRAMs have one view.
export FAST_LIB_FILES = $(FAST_LIBS) $(subst _SS.lib,_FF.lib,$(MACRO_LIBS))
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The routed-database ECO of the final stage buffers input ports that meet logic directly with this cell
export PORT_BUFFER = BUFx2_ASAP7_75t_L
ROUTE_EXTRA_finish = flow/common/eco.tcl

# Routing stages, each from the database of the one before
ROUTE_STAGES = 9_global_route:8_placed.def:global_route 10_detail_route:9_global_route.odb:detail_route \
  11_final:10_detail_route.odb:finish

define route_stage
$(R)/$(1).hash: $(R)/$(2) FORCE
	$$(call stamp,$(R)/$(2) flow/common/$(3).tcl $(ROUTE_EXTRA_$(3)) $(FLOW_COMMON) $(SDC_FILE) $(SETTINGS) $(MACRO_LIBS) $(FAST_LIB_FILES))
$(R)/$(1).odb: $(R)/$(1).hash
	@echo "== $(DESIGN_NAME) $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(R)/logs/$(1).time \
	  $(LAYOUT) flow/common/$(3).tcl > $(R)/logs/$(1).log 2>&1 || { tail -30 $(R)/logs/$(1).log; exit 1; }
	@cat $(R)/logs/$(1).time
endef
$(foreach s,$(ROUTE_STAGES),$(eval $(call route_stage,$(word 1,$(subst :, ,$(s))),$(word 2,$(subst :, ,$(s))),$(word 3,$(subst :, ,$(s))))))

# GDS from the final DEF with the cells' layouts; the SRAMs have none in the kit
$(R)/$(DESIGN_NAME).gds: $(R)/11_final.odb flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py $(R)/11_final.def $@ $(LAYER_TECH) "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  "$(CELL_GDS) $(MACRO_GDS)" 'fake(ram|regfile).*' > $(R)/logs/gds.log 2>&1 || { tail -20 $(R)/logs/gds.log; exit 1; }
	@tail -1 $(R)/logs/gds.log

# The final stage leaves router markers and wiring faults (loops aside) in 11_final.faults. The GDS is written
# either way, for the sign-off checks to place them, and the route fails here.
$(R)/route_clean.ok: $(R)/11_final.odb
	@read markers wiring < $(R)/11_final.faults && echo "$(DESIGN_NAME): $$markers router markers, $$wiring wiring faults" \
	  && [ "$$markers" -eq 0 ] && [ "$$wiring" -eq 0 ]
	@touch $@

# Picture of the routed level for the README and runs/, drawn as the placed one
runs/$(DESIGN_NAME)_routed.png: $(R)/11_final.odb flow/common/picture.tcl
	PICTURE_DEF=$(R)/11_final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/common/picture.tcl > $(R)/logs/picture_routed.log 2>&1 || { tail -20 $(R)/logs/picture_routed.log; exit 1; }
	convert $@ -colors 32 $@

# Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in one folder
H := $(R)/handoff
handoff: $(H)/$(DESIGN_NAME).lef
$(H)/$(DESIGN_NAME).lef: $(R)/$(DESIGN_NAME).gds $(R)/route_clean.ok flow/common/views.tcl $(SDC_FILE)
	@mkdir -p $(H)
	grep -v set_driving_cell $(SDC_FILE) > $(H)/views.sdc
	CORNER=SS VIEWS_DIR=$(H) SDC_FILE=$(H)/views.sdc $(LAYOUT) flow/common/views.tcl > $(R)/logs/views_SS.log 2>&1 \
	  || { tail -20 $(R)/logs/views_SS.log; exit 1; }
	CORNER=FF VIEWS_DIR=$(H) SDC_FILE=$(H)/views.sdc LIB_FILES="$(FAST_LIB_FILES)" $(LAYOUT) flow/common/views.tcl \
	  > $(R)/logs/views_FF.log 2>&1 || { tail -20 $(R)/logs/views_FF.log; exit 1; }
	CORNER=TT VIEWS_DIR=$(H) SDC_FILE=$(H)/views.sdc LIB_FILES="$(TYPICAL_LIBS) $(subst _SS.lib,_TT.lib,$(MACRO_LIBS))" \
	  $(LAYOUT) flow/common/views.tcl > $(R)/logs/views_TT.log 2>&1 || { tail -20 $(R)/logs/views_TT.log; exit 1; }
	rm $(H)/views.sdc
	cp $(R)/$(DESIGN_NAME).gds $(H)/
	cp $(R)/11_final.v $(H)/$(DESIGN_NAME).v
	cp $(R)/11_final.spef $(H)/$(DESIGN_NAME).spef
	cp $(R)/11_final.sdc $(H)/$(DESIGN_NAME).sdc
endif
