# ============================================================================
# own_checks_planted.mk
# Planted own checks that crash or miss
# ============================================================================

PLANTED := $(OWN_BAD_LOGS)/planted

.PHONY: own-planted-crash own-planted-miss-crash own-planted-wire-rc-missing own-planted-miss own-planted-miss-unlisted

# Wire RC comparison with none of its inputs
own-planted-crash:
	python3 scripts/wire_rc.py --tech $(PLANTED)/none/tech.tcl --session $(PLANTED)/none/session.txt \
		--pins $(PLANTED)/none/pins.txt --pin-shapes $(PLANTED)/none/shapes.txt \
		--route-estimate $(PLANTED)/none/route.spef --place-estimate $(PLANTED)/none/place.spef \
		--extracted $(PLANTED)/none/final.spef --def $(PLANTED)/none/final.def \
		--openrcx $(PLANTED)/none/SS.spef --out $(PLANTED)/crash

# A miss line, then a traceback
own-planted-miss-crash:
	python3 -c 'print("MISS planted figure 80%, target 90%", flush=True); raise RuntimeError("planted crash")'

# The real wire RC check on a build folder without a layout
own-planted-wire-rc-missing:
	mkdir -p $(PLANTED)/no_layout
	$(MAKE) --no-print-directory wire-rc RESULTS_FROM=$(PLANTED)/no_layout RESULTS_DIR=$(PLANTED)/no_layout_results

# Stage margins on two planted slack tables: the route stage is 20 ps
# optimistic against a 5 ps margin.
define planted_margins
	mkdir -p $(PLANTED)/$(1)
	printf '# %s, propagated clocks, wires from planted.spef\n10.0  setup  end_a\n20.0  setup  end_b\n' \
		$(PLANTED)/$(1)/final.txt > $(PLANTED)/$(1)/final.txt
	printf '# %s, propagated clocks, global_routing\n30.0  setup  end_a\n25.0  setup  end_b\n' \
		$(PLANTED)/$(1)/route.txt > $(PLANTED)/$(1)/route.txt
	printf 'worst slack (ps)  10.0\n' > $(PLANTED)/$(1)/final_summary.txt
	printf 'worst slack (ps)  25.0\n' > $(PLANTED)/$(1)/route_summary.txt
	python3 scripts/stage_margins.py --reference final=$(PLANTED)/$(1)/final.txt --stage route=$(PLANTED)/$(1)/route.txt \
		--summary final=$(PLANTED)/$(1)/final_summary.txt --summary route=$(PLANTED)/$(1)/route_summary.txt \
		--margin route=5 --count 2 --out $(PLANTED)/$(1)
endef

own-planted-miss:
	$(call planted_margins,miss)

own-planted-miss-unlisted:
	$(call planted_margins,miss_unlisted)
