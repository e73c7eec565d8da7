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

# One build, then one run a line of RUNS, JOBS at a time. Run N leaves
# DIR/runs/N.log and DIR/runs/N.status, which holds "exit CODE" or "timeout",
# and the build's own messages stand in every run's log. A run can use more
# than its one simulating thread while it builds and writes its output, so
# JOBS runs can take more than JOBS cores.
# $(call sim_rtl_runs,TOP,FILE_LISTS,FILES_AND_PLUSARGS,RUNS,DIR,JOBS,SECONDS)
sim_rtl_runs = rm -rf $(5)/batch $(5)/runs && mkdir -p $(5)/runs && \
	( $(SIM_TOOL) batch --plain --top $(1) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
	$(addprefix -f ,$(2)) $(3) --lanes $(4) --out $(5)/batch -j $(6) --timeout $(7) --compile-timeout $(7) \
	> $(5)/batch.log 2>&1; status=$$?; \
	for row in $(5)/batch/rows/*/; do [ -d $$row ] || continue; cat $$row/stdout $$row/stderr > $(5)/runs/$$(basename $$row).log; done; \
	awk -v dir=$(5)/runs '{ status = "unknown " $$0 } \
		$$3 == "EXIT" && $$4 ~ /^status=/ { status = "exit " substr($$4, 8) } \
		$$3 == "NONE" && $$4 == "timeout" { status = "timeout" } \
		{ print status > (dir "/" $$1 ".status") }' $(5)/batch/records.txt; \
	exit $$status )
