# Muscovite-RTU build: synthesis, floorplan and placement of the tile and the top
# Every product goes under build/. A stage runs again when the content of its inputs changes.

include tools/synthesis.mk

BUILD := build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR LIB_DIR

# Cells: LVT for synthesis, LVT and SLVT for repair, all at SS
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LVT_LIBS = $(foreach group,SIMPLE AO OA INVBUF SEQ,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)))
SLVT_LIBS = $(foreach group,SIMPLE AO OA INVBUF SEQ,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*)))
FAST_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
TYPICAL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Sources, the package first
COMMON_RTL = rtl/common/rtu_pkg.sv $(filter-out rtl/common/rtu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TILE_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL = $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))

include scripts/sim.mk

.PHONY: all ci signoff views synth-tile place-tile gpl-tile equivalence-tile abstract-tile synth-top place-top check-floorplan-bad \
  check-floorplan-fails run clean FORCE
all: $(if $(wildcard rtl/tile/rtu_tile.sv),place-tile) $(if $(wildcard rtl/top/rtu_top.sv),place-top)

# The checks of every landing (the README's test command)
ci:
	scripts/ci.sh

# Both levels to GDS, the sign-off command on each, and the project's own checks on the final layouts
signoff:
	scripts/signoff.sh

# Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under build/*/handoff
views: handoff-top

synth-tile:
	$(MAKE) LEVEL=tile $(BUILD)/rtu_tile/synth.v
place-tile:
	$(MAKE) LEVEL=tile $(BUILD)/rtu_tile/8_placed.def $(BUILD)/rtu_tile/check_floorplan.ok runs/rtu_tile_placed.png
gpl-tile:
	$(MAKE) LEVEL=tile $(BUILD)/rtu_tile/7_scan_stitch.def $(BUILD)/rtu_tile/checks.ok
equivalence-tile:
	$(MAKE) LEVEL=tile $(BUILD)/rtu_tile/equivalence.ok
check-floorplan-bad:
	$(MAKE) LEVEL=tile check-floorplan-fails
abstract-tile:
	$(MAKE) LEVEL=tile $(BUILD)/rtu_tile/rtu_tile.lef
synth-top: abstract-tile
	$(MAKE) LEVEL=top $(BUILD)/rtu_top/synth.v
place-top: abstract-tile
	$(MAKE) LEVEL=top $(BUILD)/rtu_top/8_placed.def $(BUILD)/rtu_top/check_floorplan.ok runs/rtu_top_placed.png

# Content stamp: the hash of the named files and settings, rewritten only when it changes
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ifneq ($(LEVEL),)
include flow/$(LEVEL)/config.mk
R := $(BUILD)/$(DESIGN_NAME)
export RESULTS_DIR = $(R)
export LIB_FILES = $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(SLVT_LEF) $(MACRO_LEFS)
SETTINGS = Makefile tools/synthesis.mk flow/$(LEVEL)/config.mk
# The routing stages' own scripts stay out of the placement stages' stamps
ROUTE_SCRIPTS = $(addprefix flow/common/,global_route.tcl detail_route.tcl finish.tcl eco.tcl views.tcl)
FLOW_COMMON = $(filter-out $(ROUTE_SCRIPTS),$(wildcard flow/common/*.tcl))

# Synthesis in LVT alone; repair may take SLVT later
$(R)/synth.hash: FORCE
	$(call stamp,$(RTL) $(SDC_FILE) tools/synth.tcl tools/synthesis.mk $(MACRO_LIBS),$(RTL) $(SYNTH_BLACKBOXES))
$(R)/synth.v: $(R)/synth.hash
	VERILOG_FILES="$(RTL)" ADDITIONAL_LIBS="$(MACRO_LIBS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  $(SYNTH) $(DESIGN_NAME) $(R) $(THREADS) > $(R)/logs/synth.log 2>&1 || { tail -20 $(R)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area" $(R)/logs/synth.log

# Layout stages, each from the DEF of the one before
STAGES = 1_floorplan:synth.v 2_macros:1_floorplan.def 3_pins:2_macros.def 4_pdn:3_pins.def \
  5_scan_swap:4_pdn.def 6_global_place:5_scan_swap.def 7_scan_stitch:6_global_place.def 8_placed:7_scan_stitch.def
SCRIPT_1_floorplan = floorplan
SCRIPT_2_macros = macros
SCRIPT_3_pins = pins
SCRIPT_4_pdn = pdn
SCRIPT_5_scan_swap = scan_swap
SCRIPT_6_global_place = global_place
SCRIPT_7_scan_stitch = scan_stitch
SCRIPT_8_placed = place

define layout_stage
$(R)/$(1).hash: $(R)/$(2) FORCE
	$$(call stamp,$(R)/$(2) flow/$(LEVEL)/$(SCRIPT_$(1)).tcl $(FLOW_COMMON) $(SDC_FILE) $(SETTINGS))
$(R)/$(1).def: $(R)/$(1).hash
	@echo "== $(DESIGN_NAME) $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(R)/logs/$(1).time \
	  $(LAYOUT) flow/$(LEVEL)/$(SCRIPT_$(1)).tcl > $(R)/logs/$(1).log 2>&1 || { tail -30 $(R)/logs/$(1).log; exit 1; }
	@cat $(R)/logs/$(1).time
endef
$(foreach s,$(STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(s))),$(word 2,$(subst :, ,$(s))))))

# Constraint, macro and supply checks on the first placement
$(R)/checks.ok: $(R)/7_scan_stitch.def flow/$(LEVEL)/checks.tcl $(SDC_FILE)
	$(LAYOUT) flow/$(LEVEL)/checks.tcl > $(R)/logs/checks.log 2>&1 || { tail -30 $(R)/logs/checks.log; exit 1; }
	$(CHECK_LOG) $(R)/logs/checks.log
	@touch $@

# Views for the level above: LEF, and Liberty at SS, TT and FF from their own sessions
$(R)/$(DESIGN_NAME).lef: $(R)/8_placed.def flow/$(LEVEL)/abstract.tcl $(SDC_FILE)
	grep -v set_driving_cell $(SDC_FILE) > $(R)/abstract.sdc
	CORNER=SS SDC_FILE=$(R)/abstract.sdc $(LAYOUT) flow/$(LEVEL)/abstract.tcl > $(R)/logs/abstract_SS.log 2>&1 \
	  || { tail -20 $(R)/logs/abstract_SS.log; exit 1; }
	CORNER=FF SDC_FILE=$(R)/abstract.sdc LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)" $(LAYOUT) flow/$(LEVEL)/abstract.tcl \
	  > $(R)/logs/abstract_FF.log 2>&1 || { tail -20 $(R)/logs/abstract_FF.log; exit 1; }
	CORNER=TT SDC_FILE=$(R)/abstract.sdc LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS)" $(LAYOUT) flow/$(LEVEL)/abstract.tcl \
	  > $(R)/logs/abstract_TT.log 2>&1 || { tail -20 $(R)/logs/abstract_TT.log; exit 1; }

# Equivalence of the netlist after the first placement with the RTL
$(R)/equivalence.ok: $(R)/7_scan_stitch.def $(RTL)
	RTL="$(RTL)" $(EQUIVALENCE) $(R) > $(R)/logs/equivalence.log 2>&1 || { tail -30 $(R)/logs/equivalence.log; exit 1; }
	@tail -3 $(R)/logs/equivalence.log
	@touch $@

# Floorplan and scan targets on the placed design
$(R)/check_floorplan.ok: $(R)/8_placed.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(DESIGN_NAME) $(R)/8_placed.def
	@touch $@

# The floorplan check must reject a known bad tile: a pin on the far edge and one on M6, a flipped macro without
# keep-out, no grid, a broken chain and a low utilization
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py rtu_tile tests/cases/tile_bad_floorplan.def; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; else echo "rejected as expected"; fi

# Picture of the placed level, small enough for the README
runs/$(DESIGN_NAME)_placed.png: $(R)/8_placed.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/common/picture.tcl \
	  > $(R)/logs/picture.log 2>&1 || { tail -20 $(R)/logs/picture.log; exit 1; }
	convert $@ -colors 32 $@

# A script of one's own with this level's settings: make LEVEL=tile run SCRIPT=file.tcl
run:
	$(LAYOUT) $(SCRIPT)
endif

clean:
	rm -rf $(BUILD)/rtu_tile $(BUILD)/rtu_top

# Skew across the levels and flat timing
include flow/timing.mk

# Targets that sign-off does not measure
include scripts/targets.mk

# Routing, GDS and hand-off views
include flow/backend.mk
