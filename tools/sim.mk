# ============================================================================
# sim.mk
# Simulator command lines of the simulation checks
# ============================================================================

SIM_TOOL    := poppy
SIM_THREADS ?= 4

# Both run in four states, with every register unknown at the start.
# $(call sim_rtl,TOP,FILE_LISTS,FILES_AND_PLUSARGS,LOG)
sim_rtl = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) $(addprefix -f ,$(2)) $(3) > $(4) 2>&1

# Specify blocks are off, so the cells run without their timing.
# $(call sim_gates,TOP,FILE_LISTS,FILES_AND_PLUSARGS,LOG)
sim_gates = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps --seed 1 -nospecify --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) $(addprefix -f ,$(2)) $(3) > $(4) 2>&1
