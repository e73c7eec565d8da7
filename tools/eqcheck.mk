# ============================================================================
# eqcheck.mk
# Equivalence of the last netlist with the RTL
# ============================================================================

EQCHECK_TOP     ?= $(TOP)
EQCHECK_THREADS ?= 4
EQCHECK_REMOVED ?= scan_out
EQCHECK_STAGES  ?= $(CHECK_SYNTH)/stages
EQCHECK_METAL   ?= $(BUILD)/$(SIGNED_STAGE)/$(TOP).v
EQCHECK_PLACED  ?= $(BUILD)/place/$(TOP).v
EQCHECK_SYNTH   ?= $(CHECK_SYNTH)/$(TOP).v

# The last netlist is chosen when the recipe runs, because the flow may write
# it earlier in the same make call: the signed-off stage's once it stands
# (the ECO round's), else the placed one, and until the flow places, the
# synthesized one.
EQCHECK_NETLIST ?= $$(for n in $(EQCHECK_METAL) $(EQCHECK_PLACED); do test -f $$n && { echo $$n; exit; }; done; echo $(EQCHECK_SYNTH))

# RTL and libraries: the patched RTL of eco/
EQCHECK_RTL     := $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_JSON)"))["files"])')
EQCHECK_INCLUDE := $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_JSON)"))["inc"])')
EQCHECK_RELEASED_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
EQCHECK_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
EQCHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
                   $(EQCHECK_LIB_DIR)/fakeram_256x64.lib \
                   $(EQCHECK_LIB_DIR)/fakeregfile_128x64.lib

# The checker refuses paths through links, and build/ is one.
EQCHECK_DIR = $(shell mkdir -p build && realpath build)/eqcheck/$(DESIGN)

# Reference and job in $(EQCHECK_DIR)/$(1), with the inputs one folder below
define eqcheck_prepare
rm -rf $(EQCHECK_DIR)/$(1)
mkdir -p $(EQCHECK_DIR)/$(1)/in
gatesyn ref --top $(EQCHECK_TOP) $(EQCHECK_LIBERTY:%=--lib %) $(EQCHECK_INCLUDE:%=-I %) \
	$(EQCHECK_REMOVED:%=--remove-port %) --findings $(EQCHECK_DIR)/$(1)/in/ref.findings \
	-o $(EQCHECK_DIR)/$(1)/in/ref.v $(EQCHECK_RTL)
liberty=$$(printf "'%s', " $(EQCHECK_LIBERTY) | sed 's/, $$//'); \
hints=$$(test -d $(EQCHECK_STAGES) && printf "'%s'" "$$(realpath $(EQCHECK_STAGES))"); \
sed -e "s|@TOP@|$(EQCHECK_TOP)|g" \
    -e "s|@LIBERTY@|$$liberty|" \
    -e "s|@HINTS@|$$hints|" \
    -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
    tools/eqcheck.job.in > $(EQCHECK_DIR)/$(1)/job.yaml
netlist=$(EQCHECK_NETLIST); echo "eqcheck: $$netlist against the RTL"; \
python3 scripts/remove_ports.py $$netlist $(EQCHECK_DIR)/$(1)/in/$(2) --top $(EQCHECK_TOP) $(EQCHECK_REMOVED:%=--port %)
endef

.PHONY: equiv equiv-bad

# Only exit 0 is a proof. A real difference can also end as 2, no answer.
equiv: $(EQCHECK_RTL)
	$(call eqcheck_prepare,main,net.v)
	cd $(EQCHECK_DIR)/main && eqcheck --config job.yaml

# The same job, on the netlist with one gate in front of egr_tvalid changed,
# must find the difference and end as 1.
equiv-bad: $(EQCHECK_RTL)
	$(call eqcheck_prepare,bad,clean.v)
	python3 tests/cases/swap_gate.py $(EQCHECK_DIR)/bad/in/clean.v $(EQCHECK_DIR)/bad/in/net.v
	cd $(EQCHECK_DIR)/bad && { eqcheck --config job.yaml; status=$$?; \
	    test $$status -eq 1 || { echo "equiv-bad: exit $$status, where a changed gate must give 1" >&2; exit 1; }; }

# The metal-only change's netlist against the released RTL must end as 1:
# the proof sees the change. It serves releases 1.2.2 and 2.0.2 at commit
# 9df5d90.
.PHONY: equiv-change-bad
equiv-change-bad: EQCHECK_RTL := $(EQCHECK_RELEASED_RTL)
equiv-change-bad: EQCHECK_STAGES := $(BUILD)/synth/stages
equiv-change-bad: $(EQCHECK_RELEASED_RTL)
	$(call eqcheck_prepare,change_bad,net.v)
	cd $(EQCHECK_DIR)/change_bad && { eqcheck --config job.yaml; status=$$?; \
	    test $$status -eq 1 || { echo "equiv-change-bad: exit $$status, where the released RTL must give 1" >&2; exit 1; }; }
