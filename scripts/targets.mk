# Targets that sign-off does not measure, on the current build (make targets), and each check's rejection of
# a bad input (make targets-reject)

TARGETS := $(BUILD)/targets
TILE_PLACED_DEF := $(BUILD)/rtu_tile/8_placed.def
TOP_PLACED_DEF := $(BUILD)/rtu_top/8_placed.def
# The top's final layout is built on the routed tile's hand-off views, not on the placed tile's abstract
TILE_LEF := $(BUILD)/rtu_tile/handoff/rtu_tile.lef

# The final layout of a level is the DEF that its sign-off configuration judges
signoff_def = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(1).toml', 'rb'))['files']['def'])")
TILE_FINAL_DEF = $(call signoff_def,rtu_tile)
TOP_FINAL_DEF = $(call signoff_def,rtu_top)

.PHONY: targets targets-reject target-channels target-slvt target-cells target-utilization target-step-bound \
  target-stalled-power target-insertion target-throughput final-floorplan

targets:
	@failed=""; \
	for check in channels slvt cells insertion utilization step-bound throughput stalled-power; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory target-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets missed or not checked:$$failed"; exit 1; fi; \
	echo "every target met"

# Channels between neighbouring tiles
target-channels:
	python3 scripts/check_targets.py channels $(TOP_FINAL_DEF) $(TILE_LEF)

# SLVT share of each level and of the macro
target-slvt:
	python3 scripts/check_targets.py slvt $(TILE_FINAL_DEF) $(TOP_FINAL_DEF)

# Placed cells of the macro against the estimate
target-cells:
	python3 scripts/check_targets.py cells $(TILE_FINAL_DEF) $(TOP_FINAL_DEF)

# The routed tile's insertion delay against its share of the L1 output budget
target-insertion:
	python3 scripts/check_targets.py insertion $(BUILD)/rtu_tile/handoff/rtu_tile_insertion_SS.txt

# Tile utilization and the other floorplan targets, at placement and on the final layout
target-utilization:
	$(MAKE) --no-print-directory LEVEL=tile final-floorplan FLOORPLAN_DEF=$(TILE_PLACED_DEF)
	@if [ "$(TILE_FINAL_DEF)" = "$(TILE_PLACED_DEF)" ]; then \
	  echo "FAULT: no routed tile: its sign-off configuration still judges the placement"; exit 1; fi
	$(MAKE) --no-print-directory LEVEL=tile final-floorplan FLOORPLAN_DEF=$(TILE_FINAL_DEF)

final-floorplan:
	@echo "floorplan of $(FLOORPLAN_DEF)"
	python3 scripts/check_floorplan.py $(DESIGN_NAME) $(FLOORPLAN_DEF)

# Node read to frames written, timed by a monitor beside the bench on the workload run, and on the runs with
# fills during stall pulses and from a cold cache
STEP_RUNS = workload stall_pulses cold_cache
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rtu_top.json'))['bench']['files']))")
# The design, the macros' models and the bench, to which each monitor target adds its monitor
MONITORED_BENCH_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv rtl/top/*.sv macros/*.sv tb/cells/*.v)) \
  $(BENCH_FILES)
STEP_FILES = $(MONITORED_BENCH_FILES) tb/rtu_step_monitor.sv

target-step-bound:
	@mkdir -p $(TARGETS)/step
	@printf '%s\n' $(STEP_FILES) > $(TARGETS)/step/files.f
	@for run in $(STEP_RUNS); do \
	  echo "run $$run"; \
	  tools/simulate_monitor.sh $(TARGETS)/step/$$run.log $(TARGETS)/step/files.f rtu_step_monitor \
	    +test=$$run +period_ns=0.888889 && python3 scripts/check_step_bound.py $(TARGETS)/step/$$run.log || exit 1; \
	done

# The sustained workload: the bench's workload run on THROUGHPUT_SEEDS seeds, each for THROUGHPUT_WINDOWS windows
# of 12,500 cycles (long enough to show the low state), with the rate monitor beside the bench, THROUGHPUT_JOBS
# runs at a time. The figure is the rate over all windows of all seeds.
THROUGHPUT := $(TARGETS)/throughput
THROUGHPUT_SEEDS ?= 42
THROUGHPUT_WINDOWS ?= 48
THROUGHPUT_JOBS ?= $(THREADS)
THROUGHPUT_WATCHDOG_NS = $(shell echo $$(( ($(THROUGHPUT_WINDOWS) + 4) * 12000 )))
RATE_FILES = $(MONITORED_BENCH_FILES) tb/rtu_rate_monitor.sv

target-throughput:
	@rm -rf $(THROUGHPUT)
	@mkdir -p $(THROUGHPUT)
	@printf '%s\n' $(RATE_FILES) > $(THROUGHPUT)/files.f
	@echo "workload on seeds 1 to $(THROUGHPUT_SEEDS), $(THROUGHPUT_WINDOWS) windows each, $(THROUGHPUT_JOBS) at a time"
	@seq 1 $(THROUGHPUT_SEEDS) | xargs -P $(THROUGHPUT_JOBS) -I SEED sh -c \
	  'mkdir -p $(THROUGHPUT)/seed_SEED && tools/simulate_monitor.sh $(THROUGHPUT)/seed_SEED/run.log \
	  $(THROUGHPUT)/files.f rtu_rate_monitor +test=workload +windows=$(THROUGHPUT_WINDOWS) +seed=SEED \
	  +watchdog_ns=$(THROUGHPUT_WATCHDOG_NS) +period_ns=0.888889 > /dev/null || { echo "seed SEED failed"; exit 1; }'; \
	  runs=$$?; \
	  python3 scripts/check_throughput.py --windows $(THROUGHPUT_WINDOWS) $(THROUGHPUT)/seed_*/run.log; \
	  check=$$?; \
	  test $$runs = 0 && test $$check = 0

# Standard-cell power of the stalled window against full load, from sign-off's power check of each level and window
# on the final layouts, in each state of the workload: the high state is the default run's steady window, the low
# state the last window of a run that falls into it early (seed 9 of sign-off's simulator, whose third window is
# low). A run that fails leaves a report that the comparison rejects.
POWER := $(TARGETS)/power
POWER_THREADS ?= 2
LOW_STATE_RUN = test=workload +windows=3 +seed=9

target-stalled-power:
	@for level in rtu_tile rtu_top; do for window in steady stall; do \
	  echo "== power of $$level, window $$window"; \
	  signoff run signoff/$$level.toml --only power -D window=$$window -j $(POWER_THREADS) \
	    --out $(POWER)/$$level-$$window | tail -3; \
	done; for window in last stall; do \
	  echo "== power of $$level, window $$window of $(LOW_STATE_RUN)"; \
	  signoff run signoff/$$level.toml --only power -D window=$$window -D "workload=$(LOW_STATE_RUN)" \
	    -j $(POWER_THREADS) --out $(POWER)/$$level-low-$$window | tail -3; \
	done; done
	@echo "== high state: full load in the steady window"; \
	python3 scripts/check_stalled_power.py --tile $(POWER)/rtu_tile-steady/report.json $(POWER)/rtu_tile-stall/report.json \
	  --top $(POWER)/rtu_top-steady/report.json $(POWER)/rtu_top-stall/report.json; \
	high=$$?; \
	echo "== low state: full load in the last window of $(LOW_STATE_RUN)"; \
	python3 scripts/check_stalled_power.py --tile $(POWER)/rtu_tile-low-last/report.json \
	  $(POWER)/rtu_tile-low-stall/report.json --top $(POWER)/rtu_top-low-last/report.json \
	  $(POWER)/rtu_top-low-stall/report.json; \
	low=$$?; \
	test $$high = 0 && test $$low = 0

# Every check must reject its bad input for the expected reason
CASES := tests/cases

define rejects
	@if $(1) > $(TARGETS)/reject.log 2>&1; then cat $(TARGETS)/reject.log; echo "passed a bad input: $(1)"; exit 1; fi
	@grep -q "$(2)" $(TARGETS)/reject.log || { cat $(TARGETS)/reject.log; echo "rejected, but not for: $(2)"; exit 1; }
	@grep "FAULT" $(TARGETS)/reject.log
endef

targets-reject:
	@mkdir -p $(TARGETS)
	$(call rejects,python3 scripts/check_targets.py channels $(CASES)/top_wide_channel.def $(CASES)/rtu_tile_outline.lef,\
	  channel between g_tile\[2\].u_tile and g_tile\[3\].u_tile is 14.000 um)
	$(call rejects,python3 scripts/check_targets.py slvt $(CASES)/tile_slvt_heavy.def $(CASES)/top_few_cells.def,\
	  SLVT share of rtu_tile is 30.00%)
	$(call rejects,python3 scripts/check_targets.py cells $(CASES)/tile_slvt_heavy.def $(CASES)/top_few_cells.def,\
	  1700 placed cells)
	$(call rejects,python3 scripts/check_targets.py insertion $(CASES)/tile_insertion_slow.txt,\
	  tile insertion delay is 238.6 ps)
	$(call rejects,python3 scripts/check_step_bound.py $(CASES)/step_bound_slow.log,took 19 cycles)
	$(call rejects,python3 scripts/check_throughput.py --windows 3 $(CASES)/throughput_low_seed1.log \
	  $(CASES)/throughput_low_seed2.log,the sustained figure 2.437 is below the goal 3.6)
	$(call rejects,python3 scripts/check_throughput.py --windows 3 $(CASES)/throughput_missing_window.log,\
	  has no window 2)
	$(call rejects,python3 scripts/check_stalled_power.py --tile $(CASES)/power_stall_high_steady.json \
	  $(CASES)/power_stall_high_stall.json --top $(CASES)/power_stall_high_steady.json $(CASES)/power_stall_high_stall.json,\
	  stalled standard-cell power is 20.0% of full load)
	$(MAKE) --no-print-directory check-floorplan-bad
	@echo "every bad input rejected"
