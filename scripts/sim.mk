# Scan shift simulation of the stitched netlists

include tools/simulation.mk

SIM_BUILD = $(BUILD)/sim
STDCELL_MODELS = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = $(sort $(wildcard macros/*.sv))

.PHONY: scan-shift scan-shift-fails

# Cell models for the simulator, renamed from the PDK's RVT models to each threshold voltage in the netlists
$(SIM_BUILD)/cells/asap7_%.v: $(STDCELL_MODELS)
	@test $(words $(filter %_RVT_TT_201020.v %_RVT_TT_220101.v,$^)) = 5 || { echo "PDK cell models missing: $^"; exit 1; }
	@mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

SIM_CELLS = $(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v

# Scan shift: make scan-shift LEVEL=tile|top [NETLIST=file] [TILE_NETLIST=file]. A netlist that is not given is the
# placed one of its level, brought up to date first.
SCAN_NETLIST = $(or $(NETLIST),$(BUILD)/rtu_$(LEVEL)/8_placed.v)
SCAN_TILE_NETLIST = $(or $(TILE_NETLIST),$(BUILD)/rtu_tile/8_placed.v)
SCAN_PLACED = $(if $(NETLIST),,place-$(LEVEL)) $(if $(TILE_NETLIST),,place-tile)
SCAN_ARGUMENTS = $(foreach file,$(SIM_CELLS) $(MACRO_MODELS),--library $(file)) --simulator "$(SIMULATE_NETLIST)"

ifneq ($(filter scan-shift,$(MAKECMDGOALS)),)
ifeq ($(filter tile top,$(LEVEL)),)
$(error scan-shift needs LEVEL=tile or LEVEL=top)
endif
endif

scan-shift: $(SIM_CELLS) $(sort $(SCAN_PLACED))
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) \
	  --out $(SIM_BUILD)/scan_$(LEVEL) $(SCAN_ARGUMENTS)

# The scan shift check must reject a tile with a cut chain (found by the trace) and one with a flop whose scan enable
# is tied low (found by the structure check and the simulation)
scan-shift-fails: $(SIM_CELLS) $(if $(TILE_NETLIST),,place-tile)
	python3 tests/cases/gen_scan_faults.py cut $(SCAN_TILE_NETLIST) $(SIM_BUILD)/faults/tile_cut.v
	@python3 scripts/scan_shift.py --level tile --netlist $(SIM_BUILD)/faults/tile_cut.v \
	  --out $(SIM_BUILD)/faults/scan_cut $(SCAN_ARGUMENTS) > $(SIM_BUILD)/faults/scan_cut.log 2>&1; \
	  status=$$?; tail -3 $(SIM_BUILD)/faults/scan_cut.log; \
	  if [ $$status -ne 0 ] && grep -q "^scan shift: FAIL: chain" $(SIM_BUILD)/faults/scan_cut.log; then \
	    echo "cut chain rejected as expected"; else echo "the scan shift check passed a cut chain"; exit 1; fi
	python3 tests/cases/gen_scan_faults.py enable $(SCAN_TILE_NETLIST) $(SIM_BUILD)/faults/tile_enable.v
	@python3 scripts/scan_shift.py --level tile --netlist $(SIM_BUILD)/faults/tile_enable.v \
	  --out $(SIM_BUILD)/faults/scan_enable $(SCAN_ARGUMENTS) > $(SIM_BUILD)/faults/scan_enable.log 2>&1; \
	  status=$$?; grep -E "fault:|FAIL" $(SIM_BUILD)/faults/scan_enable.log; \
	  if [ $$status -ne 0 ] && grep -q "^CHAIN [0-9]* FAIL" $(SIM_BUILD)/faults/scan_enable.log; then \
	    echo "scan enable fault rejected as expected"; else echo "the scan shift check passed a scan enable fault"; exit 1; fi
