# Simulator commands for scripts/sim.mk

SIM_THREADS ?= 2

# Four-state simulation of a file list: SIMULATE -f FILES. The top is the one module that nothing instantiates.
SIMULATE = poppy sim --seed 1 --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists run with the cells' specify blocks off, so without delays or timing checks
SIMULATE_NETLIST = $(SIMULATE) -nospecify
