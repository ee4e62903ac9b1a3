# Scan shift simulation of the stitched netlists, and the four-state reset check of the RTL

include tools/simulation.mk

SIM_BUILD = $(BUILD)/sim
STDCELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
STDCELL_MODELS = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(STDCELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(STDCELL_DIR)/empty.v
MACRO_MODELS = $(sort $(wildcard macros/*.sv))

.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails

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
	    echo "scan enable fault rejected as expected"; \
	  else echo "the scan shift check passed a scan enable fault"; exit 1; fi

# Four-state reset check of rtu_top: RESET_X_RTL replaces files of the RTL by name
RESET_X_BENCH = tb/cells/ICGx1_ASAP7_75t_L.v model/rtu_model_pkg.sv tb/rtu_tb_pkg.sv tb/rtu_tb_ahb.sv tb/rtu_tb_l1.sv \
  tb/reset_x_tb.sv
RESET_X_RTL =
define reset_x_run
	@mkdir -p $(1)
	@printf '%s\n' $(abspath $(foreach file,$(TOP_RTL),$(or $(filter %/$(notdir $(file)),$(RESET_X_RTL)),$(file))) \
	  $(MACRO_MODELS) $(RESET_X_BENCH)) > $(1)/files.f
	@cd $(1) && { $(SIMULATE) -f files.f > simulation.log 2>&1; echo $$? > status; }
endef

reset-x:
	$(call reset_x_run,$(SIM_BUILD)/reset_x)
	@grep -E "RESET X|unknown|checked|ERROR" $(SIM_BUILD)/reset_x/simulation.log | head -30
	@test "$$(cat $(SIM_BUILD)/reset_x/status)" = 0 && grep -qx "RESET X PASS" $(SIM_BUILD)/reset_x/simulation.log

# The reset check must reject a copy of the RTL in which l1_req_valid has lost its reset
reset-x-fails:
	tests/cases/gen_reset_x_fault.sh $(SIM_BUILD)/reset_x_fault/rtl
	$(MAKE) --no-print-directory reset-x-fault RESET_X_RTL=$(SIM_BUILD)/reset_x_fault/rtl/rtu_l1_fill.sv

.PHONY: reset-x-fault
reset-x-fault:
	$(call reset_x_run,$(SIM_BUILD)/reset_x_fault)
	@grep -E "RESET X" $(SIM_BUILD)/reset_x_fault/simulation.log | head -5
	@if [ "$$(cat $(SIM_BUILD)/reset_x_fault/status)" != 0 ] && \
	  grep -q "RESET X FAIL.*l1_req_valid is unknown" $(SIM_BUILD)/reset_x_fault/simulation.log; then \
	  echo "missing reset rejected as expected"; else echo "the reset check passed a missing reset"; exit 1; fi
