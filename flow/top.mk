# margam_cabac: synthesis with the engines as hardened blocks, then floorplan,
# scan flops, power grid and global placement with our own stages.
# Read after flow/flow.mk, whose FLOW_*, OPENROAD and STAGE_RUN it uses.

TOP_FLOW_DIR := $(FLOW_OUT)/margam_cabac_top
TOP_FLOW_VIEWS := $(abspath $(TOP_FLOW_DIR)/views)
TOP_SYNTH_RESULTS := $(TOP_FLOW_DIR)/orfs/results/ihp-sg13g2/margam_cabac/base

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  DESIGN_CONFIG=$(abspath flow/margam_cabac/config.mk) WORK_HOME=$(abspath $(TOP_FLOW_DIR)/orfs) \
  BLOCK_VIEWS=$(TOP_FLOW_VIEWS)

# The outline's utilization target is set 0.15 point above the 52% of the
# specification, since the floorplan's estimate runs about 0.3 point above the
# placed figure (run 17: 52.0% estimated, 51.7% placed).
# The placement density is the target of global placement in every bin, not
# the utilization. The band and the northern half of the spine, where the
# channels and the scheduler sit among the macros, take 53% and 58% of their
# rows at detailed placement (cdc5287), so at 0.60 they had no room to spread
# at the target and global placement diverged (top run 25).
TOP_FLOW_ENV := LEVEL=margam_cabac STAGE_DIR=$(TOP_FLOW_DIR) FLOW_HOME=$(FLOW_HOME) BLOCK_VIEWS=$(TOP_FLOW_VIEWS) \
  SYNTH_ODB=$(TOP_SYNTH_RESULTS)/1_synth.odb SYNTH_NETLIST=$(TOP_SYNTH_RESULTS)/1_2_yosys.v \
  PLACE_DENSITY=0.70 TOP_UTILIZATION=0.5215 SCAN_CHAINS="clk_core {16 17 18 19 20} clk_fab {21}"

# Every stage reads the engine's timing models, so they count in every stamp.
# The rest of the views folder (the engine's GDS, the top's own views) does not.
TOP_ENGINE_LIBS := $(foreach corner,slow typ fast,$(TOP_FLOW_VIEWS)/cabac_engine_$(corner).lib)

.PHONY: flow-top-views flow-top-synth flow-top-floorplan flow-top-scan flow-top-pdn flow-top-global-place \
  flow-top-scan-chains flow-top-repair flow-top-detail-place flow-top-utilization flow-top-to-place \
  flow-top-to-detail-place

# Engine views
# The top is built against a copy of the engine's abstract and timing views, so a
# new engine run can't change them under a running top. Before the engine flow
# has written its views, we take them from its power-grid stage, which has the
# outline, the pins and the TopMetal1 supply pins. Such views are for
# development only.
TOP_ENGINE_VIEW_ENV := LEVEL=cabac_engine STAGE_DIR=$(ENGINE_DIR) FLOW_HOME=$(FLOW_HOME) \
  BLOCK_VIEWS=$(TOP_FLOW_VIEWS) TIMING_VIEWS=1 VIEW_STAGE=2_3_pdn
# Only the engine's files are replaced, so that the top's own views stay with
# their stamps.
flow-top-views:
	mkdir -p $(TOP_FLOW_VIEWS)
	rm -f $(TOP_FLOW_VIEWS)/cabac_engine.gds $(TOP_FLOW_VIEWS)/cabac_engine.v $(TOP_FLOW_VIEWS)/cabac_engine.spef \
	  $(TOP_FLOW_VIEWS)/cabac_engine_typ.lib
	if [ -f $(FLOW_VIEWS)/cabac_engine.lef ]; then \
	  cp $(FLOW_VIEWS)/cabac_engine.lef $(FLOW_VIEWS)/cabac_engine_*.lib $(TOP_FLOW_VIEWS)/; \
	  for view in gds v spef; do \
	    if [ -f $(FLOW_VIEWS)/cabac_engine.$$view ]; then cp $(FLOW_VIEWS)/cabac_engine.$$view $(TOP_FLOW_VIEWS)/; fi; \
	  done; \
	else \
	  ( $(call STAGE_RUN,engine_views_slow,$(TOP_FLOW_DIR),$(TOP_ENGINE_VIEW_ENV) VIEW_CORNER=slow,flow/scripts/views.tcl,\
	    $(ENGINE_DIR)/2_3_pdn.odb,$(TOP_FLOW_VIEWS)/cabac_engine_slow.lib $(TOP_FLOW_VIEWS)/cabac_engine.lef) ) && \
	  ( $(call STAGE_RUN,engine_views_fast,$(TOP_FLOW_DIR),$(TOP_ENGINE_VIEW_ENV) VIEW_CORNER=fast,flow/scripts/views.tcl,\
	    $(ENGINE_DIR)/2_3_pdn.odb,$(TOP_FLOW_VIEWS)/cabac_engine_fast.lib) ); \
	fi
	grep -q "PIN VDD" $(TOP_FLOW_VIEWS)/cabac_engine.lef

# Synthesis
flow-top-synth:
	mkdir -p $(TOP_FLOW_DIR)/logs
	$(call STAMPED,$(TOP_FLOW_DIR)/logs/1_synth.stamp,$(TOP_ORFS),\
	  $(call DESIGN_FILES,margam_cabac) flow/margam_cabac/config.mk flow/margam_cabac.sdc flow/scripts/route_layers.tcl \
	  $(TOP_FLOW_VIEWS)/cabac_engine.lef $(TOP_ENGINE_LIBS),$(TOP_SYNTH_RESULTS)/1_synth.odb $(TOP_SYNTH_RESULTS)/1_2_yosys.v,\
	  $(TOP_ORFS) clean_synth && $(TOP_ORFS) synth && $(TOP_ORFS) synth-report)

# Own stages
# Each reads the database of the one before and writes its own.
flow-top-floorplan:
	$(call STAGE_RUN,2_1_floorplan,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/margam_cabac/floorplan.tcl,\
	  $(TOP_SYNTH_RESULTS)/1_synth.odb $(TOP_ENGINE_LIBS))

flow-top-scan:
	$(call STAGE_RUN,2_2_scan,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/scan_swap.tcl,\
	  $(TOP_FLOW_DIR)/2_1_floorplan.odb $(TOP_ENGINE_LIBS))

flow-top-pdn:
	$(call STAGE_RUN,2_3_pdn,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/margam_cabac/pdn.tcl,\
	  $(TOP_FLOW_DIR)/2_2_scan.odb $(TOP_ENGINE_LIBS))

# Two steps of global placement stand behind a switch (runs/top_placement.rst).
# The SRAM capture registers go to their pins (flow/margam_cabac/capture_registers.tcl)
# unless TOP_CAPTURE_AT_PINS is empty. Their global route passes on the exact
# capacity since top run 27. The west-end step (flow/margam_cabac/west_edge.tcl)
# holds the cells named here in a box near the band's west end, at
# TOP_WEST_DENSITY, TOP_WEST_OFFSET um in from the core's edge and in the upper
# TOP_WEST_HEIGHT share of the strip above staging SRAM 0. It is skipped when
# the density is empty. Since the placement converges, the west end's AHB-Lite
# slave and mailboxes stay in the band's west strip by themselves. Two groups
# of registers behind west-edge ports leave it (top run 34): the rate-control
# outputs, whose status reads the four channels, and the register file's
# completion FIFO, which drives the read data and follows the record path
# east. Only those registers are held, with the tie cells on the FIFO's reset
# pins. The whole register file held at 0.70 filled the strip, so the clock
# tree could not legalize there (top run 35), and a box across the whole strip
# at the west edge overflowed the global route (top runs 39 to 42,
# runs/top_placement.rst).
TOP_WEST_DENSITY ?= 0.60
TOP_WEST_OFFSET ?= 150
TOP_WEST_HEIGHT ?= 0.5
TOP_CAPTURE_AT_PINS ?= 1
TOP_WEST_MODULES := u_west_end/u_rc_status/rc_* u_west_end/u_reg_file/fifo_entry*
flow-top-global-place:
	$(call STAGE_RUN,3_1_place,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) \
	  $(if $(TOP_WEST_DENSITY),WEST_DENSITY=$(TOP_WEST_DENSITY) WEST_MODULES="$(TOP_WEST_MODULES)" WEST_OFFSET=$(TOP_WEST_OFFSET) WEST_HEIGHT=$(TOP_WEST_HEIGHT)) \
	  $(if $(TOP_CAPTURE_AT_PINS),CAPTURE_AT_PINS=1),flow/margam_cabac/global_place.tcl,\
	  $(TOP_FLOW_DIR)/2_3_pdn.odb $(TOP_ENGINE_LIBS))

flow-top-scan-chains:
	$(call STAGE_RUN,3_2_scan_chains,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/scan_chains.tcl,\
	  $(TOP_FLOW_DIR)/3_1_place.odb $(TOP_SYNTH_RESULTS)/1_2_yosys.v $(TOP_ENGINE_LIBS))

flow-top-repair:
	$(call STAGE_RUN,3_3_repair,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/repair.tcl,\
	  $(TOP_FLOW_DIR)/3_2_scan_chains.odb $(TOP_ENGINE_LIBS))

flow-top-detail-place:
	$(call STAGE_RUN,3_4_detail,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/margam_cabac/detail_place.tcl,\
	  $(TOP_FLOW_DIR)/3_3_repair.odb $(TOP_ENGINE_LIBS))

# Utilization of the band and the spine, and timing, at global placement or
# at a later stage (TOP_CHECK_STAGE=3_4_detail)
TOP_CHECK_STAGE ?= 3_1_place
flow-top-utilization:
	$(call STAGE_RUN,utilization_$(TOP_CHECK_STAGE),$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) CHECK_STAGE=$(TOP_CHECK_STAGE),\
	  flow/margam_cabac/utilization.tcl,$(TOP_FLOW_DIR)/$(TOP_CHECK_STAGE).odb $(TOP_ENGINE_LIBS),\
	  $(TOP_FLOW_DIR)/logs/utilization_$(TOP_CHECK_STAGE).log)
	grep "^top " $(TOP_FLOW_DIR)/logs/utilization_$(TOP_CHECK_STAGE).log

flow-top-to-place:
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-views
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-synth
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-floorplan
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-scan
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-pdn
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-global-place
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-utilization

flow-top-to-detail-place: flow-top-to-place
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-scan-chains
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-repair
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-detail-place
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-utilization TOP_CHECK_STAGE=3_4_detail

# Clock tree, routing and the final database
# Repairs after the tree load both corners, so that hold buffers never cost
# setup at the slow corner.
.PHONY: flow-top-clock-tree flow-top-clock-repair flow-top-clock-hold flow-top-global-route \
  flow-top-route-hold flow-top-detail-route flow-top-route-repair flow-top-final flow-top-gds flow-top-timing flow-top-image \
  flow-top-handoff flow-top-route flow-top-clock-report
flow-top-clock-tree:
	$(call STAGE_RUN,4_1_cts,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/margam_cabac/clock_tree.tcl,\
	  $(TOP_FLOW_DIR)/3_4_detail.odb $(TOP_ENGINE_LIBS))

flow-top-clock-repair:
	$(call STAGE_RUN,4_2_cts_repair,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/clock_repair.tcl,\
	  $(TOP_FLOW_DIR)/4_1_cts.odb $(TOP_ENGINE_LIBS))

flow-top-clock-hold:
	$(call STAGE_RUN,4_3_cts_hold,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) REPAIR_FROM=4_2_cts_repair \
	  REPAIR_TO=4_3_cts_hold,flow/scripts/hold_repair.tcl,\
	  $(TOP_FLOW_DIR)/4_2_cts_repair.odb $(TOP_ENGINE_LIBS))

flow-top-global-route:
	$(call STAGE_RUN,5_1_grt,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/margam_cabac/global_route.tcl,\
	  $(TOP_FLOW_DIR)/4_3_cts_hold.odb $(TOP_ENGINE_LIBS))

flow-top-route-hold:
	$(call STAGE_RUN,5_2_grt_hold,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/margam_cabac/route_hold.tcl,\
	  $(TOP_FLOW_DIR)/5_1_grt.odb $(TOP_ENGINE_LIBS))

flow-top-detail-route:
	$(call STAGE_RUN,5_3_route,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/detail_route.tcl,\
	  $(TOP_FLOW_DIR)/5_2_grt_hold.odb $(TOP_ENGINE_LIBS))

flow-top-route-repair:
	$(call STAGE_RUN,5_3_extract,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) EXTRACT_STAGE=5_3_route,flow/scripts/extract.tcl,\
	  $(TOP_FLOW_DIR)/5_3_route.odb $(TOP_ENGINE_LIBS),$(call SPEF_FILES,$(TOP_FLOW_DIR)/5_3_route))
	$(call STAGE_RUN,5_4_repair,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/route_repair.tcl,\
	  $(TOP_FLOW_DIR)/5_3_route.odb $(call SPEF_FILES,$(TOP_FLOW_DIR)/5_3_route) $(TOP_ENGINE_LIBS))
	$(call STAGE_RUN,5_4_extract,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) EXTRACT_STAGE=5_4_repair,flow/scripts/extract.tcl,\
	  $(TOP_FLOW_DIR)/5_4_repair.odb $(TOP_ENGINE_LIBS),$(call SPEF_FILES,$(TOP_FLOW_DIR)/5_4_repair))
	$(call STAGE_RUN,5_5_opens,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV),flow/scripts/route_opens.tcl,\
	  $(TOP_FLOW_DIR)/5_4_repair.odb $(call SPEF_FILES,$(TOP_FLOW_DIR)/5_4_repair) $(TOP_ENGINE_LIBS))

# ECO on the routed top (flow/margam_cabac/route_eco.tcl), on the extraction
# of the open-net stage, and once more on the extraction of its own result
flow-top-route-eco:
	$(call STAGE_RUN,5_5_extract,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) EXTRACT_STAGE=5_5_opens,flow/scripts/extract.tcl,\
	  $(TOP_FLOW_DIR)/5_5_opens.odb $(TOP_ENGINE_LIBS),$(call SPEF_FILES,$(TOP_FLOW_DIR)/5_5_opens))
	$(call STAGE_RUN,5_6_eco,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) ECO_FROM=5_5_opens ECO_TO=5_6_eco,\
	  flow/margam_cabac/route_eco.tcl,\
	  $(TOP_FLOW_DIR)/5_5_opens.odb $(call SPEF_FILES,$(TOP_FLOW_DIR)/5_5_opens) $(TOP_ENGINE_LIBS))
	$(call STAGE_RUN,5_6_extract,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) EXTRACT_STAGE=5_6_eco,flow/scripts/extract.tcl,\
	  $(TOP_FLOW_DIR)/5_6_eco.odb $(TOP_ENGINE_LIBS),$(call SPEF_FILES,$(TOP_FLOW_DIR)/5_6_eco))
	$(call STAGE_RUN,5_7_eco,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) ECO_FROM=5_6_eco ECO_TO=5_7_eco,\
	  flow/margam_cabac/route_eco.tcl,\
	  $(TOP_FLOW_DIR)/5_6_eco.odb $(call SPEF_FILES,$(TOP_FLOW_DIR)/5_6_eco) $(TOP_ENGINE_LIBS))

flow-top-final:
	$(call STAGE_RUN,6_final,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) FINAL_FROM=5_7_eco,flow/scripts/final.tcl,\
	  $(TOP_FLOW_DIR)/5_7_eco.odb $(TOP_ENGINE_LIBS),\
	  $(addprefix $(TOP_FLOW_DIR)/6_final.,odb def v sdc) $(call SPEF_FILES,$(TOP_FLOW_DIR)/6_final))

# GDS
# The engines' GDS comes from the top's own copy of the engine views, beside
# the kit's cells and the top's two SRAMs.
# The floorplan's placement blockages have no layer, and the routing
# obstructions of the global route's capacity (flow/margam_cabac/route_layers.tcl)
# are the router's only, so the stream's warnings about both are expected.
TOP_SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
.PHONY: flow-top-gds-stream
flow-top-gds:
	mkdir -p $(TOP_FLOW_DIR)/logs
	$(call STAMPED,$(TOP_FLOW_DIR)/logs/6_gds.stamp,$(TOP_SRAM_NAMES) $(GDS_ALLOW_EMPTY),\
	  $(TOP_FLOW_DIR)/6_final.def $(TOP_FLOW_VIEWS)/cabac_engine.lef $(TOP_FLOW_VIEWS)/cabac_engine.gds,\
	  $(TOP_FLOW_DIR)/6_final.gds,$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-gds-stream)

flow-top-gds-stream:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_FLOW_DIR)/klayout.lyt --reference-dir $(TOP_FLOW_DIR) --map-files $(IHP_PLATFORM)/sg13g2.map \
	  --lef-files $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(TOP_SRAM_NAMES),$(IHP_SRAM)/lef/$(m).lef) $(TOP_FLOW_VIEWS)/cabac_engine.lef
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=margam_cabac \
	  -rd in_def=$(TOP_FLOW_DIR)/6_final.def -rd tech_file=$(TOP_FLOW_DIR)/klayout.lyt \
	  -rd layer_map=$(IHP_PLATFORM)/sg13g2.map -rd config_file= -rd seal_file= \
	  -rd in_files="$(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAM_NAMES),$(IHP_SRAM)/gds/$(m).gds) \
	  $(TOP_FLOW_VIEWS)/cabac_engine.gds" \
	  -rd out_file=$(TOP_FLOW_DIR)/6_final.gds -rm $(FLOW_HOME)/util/def2stream.py > $(TOP_FLOW_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(TOP_FLOW_DIR)/logs/6_gds.log; false)
	! grep -i "warning" $(TOP_FLOW_DIR)/logs/6_gds.log | grep -v GDS_ALLOW_EMPTY | grep -v "No mapping for purpose 'BLOCKAGE'" \
	  | grep -v "No mapping for layer '[A-Za-z0-9]*', purpose 'BLK' - layer is ignored"

# Timing of a stage at each corner, a session each (TOP_TIMING_STAGE, and SPEF
# for the final database)
TOP_TIMING_STAGE ?= 6_final
TOP_TIMING_SPEF = $(if $(filter 6_final,$(TOP_TIMING_STAGE)),SPEF=$(TOP_FLOW_DIR)/6_final.spef)
TOP_TIMING_INPUTS = $(TOP_FLOW_DIR)/$(TOP_TIMING_STAGE).odb $(patsubst SPEF=%,%,$(TOP_TIMING_SPEF)) $(TOP_ENGINE_LIBS)
flow-top-timing:
	$(call STAGE_RUN,timing_$(TOP_TIMING_STAGE)_slow,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) CHECK_STAGE=$(TOP_TIMING_STAGE) \
	  TIMING_CORNER=slow $(TOP_TIMING_SPEF),flow/scripts/timing_report.tcl,$(TOP_TIMING_INPUTS),\
	  $(TOP_FLOW_DIR)/logs/timing_$(TOP_TIMING_STAGE)_slow.log)
	$(call STAGE_RUN,timing_$(TOP_TIMING_STAGE)_fast,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) CHECK_STAGE=$(TOP_TIMING_STAGE) \
	  TIMING_CORNER=fast $(TOP_TIMING_SPEF),flow/scripts/timing_report.tcl,$(TOP_TIMING_INPUTS),\
	  $(TOP_FLOW_DIR)/logs/timing_$(TOP_TIMING_STAGE)_fast.log)
	grep -h -E "^timing|^worst slack|^clock arrival" $(TOP_FLOW_DIR)/logs/timing_$(TOP_TIMING_STAGE)_*.log

# Clock insertion and skew over both levels' registers at each corner
flow-top-clock-report:
	$(call STAGE_RUN,clock_$(TOP_TIMING_STAGE)_slow,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) CHECK_STAGE=$(TOP_TIMING_STAGE) \
	  TIMING_CORNER=slow $(TOP_TIMING_SPEF),flow/margam_cabac/clock_report.tcl,$(TOP_TIMING_INPUTS),\
	  $(TOP_FLOW_DIR)/logs/clock_$(TOP_TIMING_STAGE)_slow.log)
	$(call STAGE_RUN,clock_$(TOP_TIMING_STAGE)_fast,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) CHECK_STAGE=$(TOP_TIMING_STAGE) \
	  TIMING_CORNER=fast $(TOP_TIMING_SPEF),flow/margam_cabac/clock_report.tcl,$(TOP_TIMING_INPUTS),\
	  $(TOP_FLOW_DIR)/logs/clock_$(TOP_TIMING_STAGE)_fast.log)
	grep -h "^clock " $(TOP_FLOW_DIR)/logs/clock_$(TOP_TIMING_STAGE)_*.log

flow-top-image:
	$(call STAGE_RUN,image,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) QT_QPA_PLATFORM=offscreen \
	  IMAGE=$(abspath $(TOP_FLOW_DIR)/top.png),flow/margam_cabac/image.tcl,$(TOP_FLOW_DIR)/6_final.odb,\
	  $(TOP_FLOW_DIR)/top.png)

# Hand-off views: abstract, a timing model for each corner written in a
# session of its own, netlist, parasitics and constraints
flow-top-handoff:
	$(call STAGE_RUN,views_slow,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) TIMING_VIEWS=1 VIEW_CORNER=slow,\
	  flow/margam_cabac/views.tcl,$(TOP_FLOW_DIR)/6_final.odb $(TOP_FLOW_DIR)/6_final_slow.spef $(TOP_ENGINE_LIBS),\
	  $(TOP_FLOW_VIEWS)/margam_cabac_slow.lib $(TOP_FLOW_VIEWS)/margam_cabac.lef)
	$(call STAGE_RUN,views_typ,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) TIMING_VIEWS=1 VIEW_CORNER=typ,\
	  flow/margam_cabac/views.tcl,$(TOP_FLOW_DIR)/6_final.odb $(TOP_FLOW_DIR)/6_final_typ.spef $(TOP_ENGINE_LIBS),\
	  $(TOP_FLOW_VIEWS)/margam_cabac_typ.lib)
	$(call STAGE_RUN,views_fast,$(TOP_FLOW_DIR),$(TOP_FLOW_ENV) TIMING_VIEWS=1 VIEW_CORNER=fast,\
	  flow/margam_cabac/views.tcl,$(TOP_FLOW_DIR)/6_final.odb $(TOP_FLOW_DIR)/6_final_fast.spef $(TOP_ENGINE_LIBS),\
	  $(TOP_FLOW_VIEWS)/margam_cabac_fast.lib)
	cp $(TOP_FLOW_DIR)/6_final.v $(TOP_FLOW_VIEWS)/margam_cabac.v
	cp $(TOP_FLOW_DIR)/6_final.sdc $(TOP_FLOW_VIEWS)/margam_cabac.sdc
	cp $(TOP_FLOW_DIR)/6_final.spef $(TOP_FLOW_VIEWS)/margam_cabac.spef
	cp $(TOP_FLOW_DIR)/6_final.gds $(TOP_FLOW_VIEWS)/margam_cabac.gds

flow-top-route:
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-clock-tree
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-clock-repair
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-clock-hold
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-global-route
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-route-hold
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-detail-route
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-route-repair
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-route-eco
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-final
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-gds
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-handoff
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/top.mk flow-top-image
