# Clock skew across the levels and flat timing of the whole macro
#
# Both read the placed layouts of both levels unless told otherwise. For a sign-off run's results, name the layouts,
# netlists and each corner's parasitics, and say where the parasitics come from, for example
#   make flat-timing TOP_NETLIST=OUT/layout/final.v TOP_SPEF_SS=OUT/parasitics/SS.spef ... PARASITICS=extracted

TIMING := $(BUILD)/timing
TILE_DEF ?= $(BUILD)/rtu_tile/8_placed.def
TOP_DEF ?= $(BUILD)/rtu_top/8_placed.def
TILE_NETLIST ?= $(BUILD)/rtu_tile/8_placed.v
TOP_NETLIST ?= $(BUILD)/rtu_top/8_placed.v
TILE_SPEF_SS ?= $(TIMING)/rtu_tile_estimated.spef
TILE_SPEF_FF ?= $(TILE_SPEF_SS)
TOP_SPEF_SS ?= $(TIMING)/rtu_top_estimated.spef
TOP_SPEF_FF ?= $(TOP_SPEF_SS)
PARASITICS ?= estimated from the placement, no routing
SKEW_LIMIT = 100
BROADCAST_SKEW_LIMIT = 40

MACRO_VIEWS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
CORNER_LIBS_SS = $(LVT_LIBS) $(SLVT_LIBS)
CORNER_LIBS_FF = $(FAST_LIBS)

.PHONY: skew check-skew-fails flat-timing check-flat-timing-fails
.SECONDARY: $(foreach level,rtu_tile rtu_top,$(foreach corner,SS FF,$(TIMING)/$(level)_arrivals_$(corner).tsv))

# Skew: arrivals at every register of each level at SS and FF, the tiles' added to their clock pins' at the top
skew: $(TIMING)/skew_SS.ok $(TIMING)/skew_FF.ok

$(TIMING)/skew_%.ok: $(TIMING)/rtu_top_arrivals_%.tsv $(TIMING)/rtu_tile_arrivals_%.tsv scripts/check_skew.py
	python3 scripts/check_skew.py $* $(word 1,$^) $(word 2,$^) $(SKEW_LIMIT) $(BROADCAST_SKEW_LIMIT) \
	  > $(TIMING)/skew_$*.txt; status=$$?; cat $(TIMING)/skew_$*.txt; exit $$status
	@touch $@

$(TIMING)/rtu_tile_arrivals_%.tsv: $(TILE_DEF) flow/timing/clock_arrivals.tcl flow/common/clock.tcl
	@mkdir -p $(TIMING)
	$(MAKE) LEVEL=tile arrivals CORNER=$* ARRIVAL_DEF=$(TILE_DEF) ARRIVAL_FILE=$@ \
	  ARRIVAL_SPEF=$(if $(filter estimated%,$(PARASITICS)),,$(TILE_SPEF_$*))

$(TIMING)/rtu_top_arrivals_%.tsv: $(TOP_DEF) flow/timing/clock_arrivals.tcl flow/common/clock.tcl
	@mkdir -p $(TIMING)
	$(MAKE) LEVEL=top arrivals CORNER=$* ARRIVAL_DEF=$(TOP_DEF) ARRIVAL_FILE=$@ \
	  ARRIVAL_SPEF=$(if $(filter estimated%,$(PARASITICS)),,$(TOP_SPEF_$*))

# The skew check must reject arrivals whose beat register is early and whose tile registers spread too far
check-skew-fails: tests/cases/skew_bad_top.tsv tests/cases/skew_bad_tile.tsv
	@if python3 scripts/check_skew.py SS tests/cases/skew_bad_top.tsv tests/cases/skew_bad_tile.tsv; then \
	  echo "the skew check passed bad arrivals"; exit 1; else echo "rejected as expected"; fi

# Flat timing: both netlists linked, each tile copy with the tile's parasitics, setup at SS and hold at FF, in both modes
flat-timing: $(foreach mode,func shift,$(foreach corner,SS FF,$(TIMING)/flat_$(mode)_$(corner).ok))

$(TIMING)/flat_%.ok: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_SPEF_SS) $(TILE_SPEF_SS) $(TOP_SPEF_FF) $(TILE_SPEF_FF) \
  flow/timing/flat_timing.tcl
	@mkdir -p $(TIMING)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_TOP=rtu_top \
	  FLAT_TILES='g_tile[*].u_tile' FLAT_PARASITICS="$(PARASITICS)" \
	  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TILE_NETLIST=$(TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(TOP_SPEF_$(word 2,$(subst _, ,$*))) FLAT_TILE_SPEF=$(TILE_SPEF_$(word 2,$(subst _, ,$*))) \
	  FLAT_SDC=flow/constraints/rtu_top_$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_LIBS="$(CORNER_LIBS_$(word 2,$(subst _, ,$*))) $(MACRO_VIEWS)" \
	  $(LAYOUT) flow/timing/flat_timing.tcl > $(TIMING)/flat_$*.log 2>&1; status=$$?; \
	  grep -E "^flat:|^[a-z_]+ +(max|min) " $(TIMING)/flat_$*.log; exit $$status
	@touch $@

$(TIMING)/rtu_tile_estimated.spef: $(TILE_DEF) flow/timing/estimate_spef.tcl
	@mkdir -p $(TIMING)
	$(MAKE) LEVEL=tile run SCRIPT=flow/timing/estimate_spef.tcl SPEF_DEF=$(TILE_DEF) SPEF_FILE=$@ > $(TIMING)/rtu_tile_spef.log

$(TIMING)/rtu_top_estimated.spef: $(TOP_DEF) flow/timing/estimate_spef.tcl
	@mkdir -p $(TIMING)
	$(MAKE) LEVEL=top run SCRIPT=flow/timing/estimate_spef.tcl SPEF_DEF=$(TOP_DEF) SPEF_FILE=$@ > $(TIMING)/rtu_top_spef.log

# Flat timing must fail on a missing input: here the tile's parasitics
check-flat-timing-fails: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_SPEF_SS)
	@mkdir -p $(TIMING)
	@FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=rtu_top FLAT_TILES='g_tile[*].u_tile' FLAT_PARASITICS="$(PARASITICS)" \
	  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TILE_NETLIST=$(TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(TOP_SPEF_SS) FLAT_TILE_SPEF=tests/cases/no_such_tile.spef \
	  FLAT_SDC=flow/constraints/rtu_top_func.sdc FLAT_LIBS="$(CORNER_LIBS_SS) $(MACRO_VIEWS)" \
	  $(LAYOUT) flow/timing/flat_timing.tcl > $(TIMING)/flat_missing.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "flat timing passed without the tile's parasitics"; exit 1; fi; \
	  grep "^flat: FAIL" $(TIMING)/flat_missing.log && echo "rejected as expected"

# Arrivals at one level and corner, in that level's own session
ifneq ($(LEVEL),)
arrivals:
	CORNER=$(CORNER) LIB_FILES="$(CORNER_LIBS_$(CORNER)) $(subst _SS.lib,_$(CORNER).lib,$(MACRO_LIBS))" \
	  ARRIVAL_CLOCK=clk ARRIVAL_BLOCK=rtu_tile ARRIVAL_CLOCK_PIN=clk ARRIVAL_BROADCAST="beat_* stall" \
	  $(LAYOUT) flow/timing/clock_arrivals.tcl > $(ARRIVAL_FILE).log 2>&1 || { tail -20 $(ARRIVAL_FILE).log; exit 1; }
	@grep "^arrivals:" $(ARRIVAL_FILE).log
endif
