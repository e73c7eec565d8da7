# ============================================================================
# eco_sources.mk
# Patched copies of the released RTL and bench
# ============================================================================

# rtl/ and tb/ stay as released and locked. The RTL, bench and model changes
# since are patches under eco/, applied in name order to copies in the build
# folder, which both levels' design files list.
ECO_SRC      := build/eco_src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(ECO_SRC)/applied.txt

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES),patch -p1)

$(ECO_SOURCES): $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$file || \
			{ echo "eco-sources: $$file does not apply" >&2; exit 1; }; \
	done
	cd $(ECO_SRC) && find rtl tb -type f | sort | xargs sha256sum > applied.txt

# A patched copy is made with all the others.
$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv: $(ECO_SOURCES)
	@test -f $@ || { echo "eco-sources: $@ was not made" >&2; exit 1; }
