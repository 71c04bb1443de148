# Hand-off views of both levels, from the flow's own outputs
# Read after flow/flow.mk and flow/top.mk, whose ENGINE_DIR, TOP_FLOW_DIR and
# views folders it uses.

HANDOFF_DIR := build/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Runs that made the final databases, as the table of runs names them. Left
# at -, the manifest names the build itself by its commit, since a build's row
# in the table of runs is written after it.
HANDOFF_ENGINE_RUN ?= -
HANDOFF_TOP_RUN ?= -

# The final stage writes each corner's SPEF at sign-off's capacitance scale.
HANDOFF_ENGINE_SOURCES := $(addprefix $(ENGINE_DIR)/6_final.,odb gds v) $(call SPEF_FILES,$(ENGINE_DIR)/6_final) \
  $(FLOW_VIEWS)/cabac_engine.lef \
  $(foreach corner,slow typ fast,$(FLOW_VIEWS)/cabac_engine_$(corner).lib)
HANDOFF_TOP_SOURCES := $(addprefix $(TOP_FLOW_DIR)/6_final.,odb gds v) $(call SPEF_FILES,$(TOP_FLOW_DIR)/6_final) \
  $(TOP_FLOW_VIEWS)/margam_cabac.lef \
  $(foreach corner,slow typ fast,$(TOP_FLOW_VIEWS)/margam_cabac_$(corner).lib $(TOP_FLOW_VIEWS)/cabac_engine_$(corner).lib)

GDS_CHECK_ENGINE := --top cabac_engine $(foreach m,$(ENGINE_SRAM_NAMES),--require $(m))
GDS_CHECK_TOP := --top margam_cabac --require cabac_engine $(foreach m,$(TOP_SRAM_NAMES),--require $(m))

# One level: $(1) level, $(2) its stage folder, $(3) the folder of its abstract
# and timing models, $(4) the views of its blocks, $(5) its sources
define HANDOFF_LEVEL
rm -f $(HANDOFF_DIR)/MANIFEST.txt
for file in $(5); do \
  if [ ! -s $$file ]; then echo "handoff: $$file is missing, run the flow for $(1) first"; exit 1; fi; \
done
rm -rf $(HANDOFF_DIR)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
for corner in slow typ fast; do cp $(3)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib; done
for corner in slow typ fast; do cp $(2)/6_final_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
LEVEL=$(1) STAGE_DIR=$(2) FLOW_HOME=$(FLOW_HOME) BLOCK_VIEWS=$(4) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
  $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_netlist.log 2>&1 \
  || (tail -20 $(HANDOFF_DIR)/logs/$(1)_netlist.log; false)
for mode in func shift; do \
  LEVEL=$(1) STAGE_DIR=$(2) FLOW_HOME=$(FLOW_HOME) BLOCK_VIEWS=$(4) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) SIGNOFF_MODE=$$mode \
    $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$$mode.log 2>&1 \
    || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$$mode.log; exit 1; }; \
done
endef

.PHONY: handoff handoff-engine handoff-top handoff-check-gds handoff-check-bad handoff-pin-map
handoff-engine:
	$(call HANDOFF_LEVEL,cabac_engine,$(ENGINE_DIR),$(FLOW_VIEWS),$(FLOW_VIEWS),$(HANDOFF_ENGINE_SOURCES))

handoff-top:
	$(call HANDOFF_LEVEL,margam_cabac,$(TOP_FLOW_DIR),$(TOP_FLOW_VIEWS),$(TOP_FLOW_VIEWS),$(HANDOFF_TOP_SOURCES))

# The SRAMs' GDS holds empty bit-cell stubs, which may stay empty.
define HANDOFF_GDS_CHECKS
$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_DIR)/cabac_engine/cabac_engine.gds $(GDS_CHECK_ENGINE) \
  --allow-empty '$(GDS_ALLOW_EMPTY)'
$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_DIR)/margam_cabac/margam_cabac.gds $(GDS_CHECK_TOP) \
  --allow-empty '$(GDS_ALLOW_EMPTY)'
endef

handoff-check-gds:
	$(HANDOFF_GDS_CHECKS)

handoff: handoff-engine handoff-top
	$(HANDOFF_GDS_CHECKS)
	$(PYTHON) scripts/manifest.py $(HANDOFF_DIR) \
	  --level cabac_engine "$(HANDOFF_ENGINE_RUN)" $(ENGINE_DIR)/6_final.odb \
	  --level margam_cabac "$(HANDOFF_TOP_RUN)" $(TOP_FLOW_DIR)/6_final.odb --block-views $(TOP_FLOW_VIEWS)

# Pin map of both levels in the integration notes
handoff-pin-map:
	@if [ "$(HANDOFF_ENGINE_RUN)" = - ] || [ "$(HANDOFF_TOP_RUN)" = - ]; then \
	  echo "handoff-pin-map: name the runs (HANDOFF_ENGINE_RUN, HANDOFF_TOP_RUN) as the table of runs does"; exit 1; fi
	$(PYTHON) scripts/pin_map.py --def $(ENGINE_DIR)/6_final.def --run "$(HANDOFF_ENGINE_RUN)" \
	  --def $(TOP_FLOW_DIR)/6_final.def --run "$(HANDOFF_TOP_RUN)" --update doc/integration.rst

# Each check must fail on a broken input: the top's stream with the engine
# cell emptied, a hand-off without its views,
# and a DEF whose pin count is wrong.
HANDOFF_BAD := build/checks/handoff_bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(KLAYOUT_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).clear(); layout.write(sys.argv[2])" $(TOP_FLOW_DIR)/6_final.gds \
	  $(HANDOFF_BAD)/no_engine.gds cabac_engine
	! $(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_BAD)/no_engine.gds $(GDS_CHECK_TOP) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(HANDOFF_BAD)/check_gds.log
	grep "^check_gds: cell cabac_engine has no shapes and no instances" $(HANDOFF_BAD)/check_gds.log
	mkdir -p $(HANDOFF_BAD)/views/cabac_engine
	! $(PYTHON) scripts/manifest.py $(HANDOFF_BAD)/views \
	  --level cabac_engine "$(HANDOFF_ENGINE_RUN)" $(ENGINE_DIR)/6_final.odb 2> $(HANDOFF_BAD)/manifest.log
	grep "cabac_engine.gds is missing or empty" $(HANDOFF_BAD)/manifest.log
	sed 's/^PINS \([0-9]*\) ;/PINS 1\1 ;/' $(ENGINE_DIR)/6_final.def > $(HANDOFF_BAD)/pins.def
	! $(PYTHON) scripts/pin_map.py --def $(HANDOFF_BAD)/pins.def --run "$(HANDOFF_ENGINE_RUN)" 2> $(HANDOFF_BAD)/pin_map.log
	grep "PINS says" $(HANDOFF_BAD)/pin_map.log
