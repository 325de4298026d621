FLOW_WORK ?= $(ROOT)/$(BUILD)/flow
DESIGN_JSON ?= $(ROOT)/design.json
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ric_top/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/ric_top/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ric_top/base
FLOW_CHECKS := $(FLOW_WORK)/checks
FLOW_STAMPS := $(FLOW_WORK)/stamps
export TECH_PLATFORM_DIR TECH_SRAM_LEF TECH_SRAM_GDS TECH_SRAM_LIB_SLOW TECH_SRAM_LIB_FAST TECH_SRAM_LIB_TYP
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) DESIGN_JSON=$(DESIGN_JSON)
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2)
OPENROAD_PYTHON = openroad -no_splash -python -exit

.PHONY: synth floorplan place cts grt congestion-picture route finish eco layout-picture ci-flow FORCE
FORCE:

# STAGE INPUTS
# A stage reruns when the hash of its own inputs changes, whatever their dates, or when
# the stage before it has run again.
FLOW_RTL = $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_VIEWS = $(TECH_PLATFORM_STAMP) $(TECH_SRAM_LEF) $(TECH_SRAM_LIB_SLOW) $(TECH_SRAM_LIB_FAST) $(TECH_SRAM_LIB_TYP)
FLOW_SYNTH_INPUTS = $(DESIGN_JSON) $(FLOW_RTL) $(FLOW_STAMPS)/config_front.mk $(wildcard constraints/*.sdc) $(FLOW_VIEWS)
FLOW_FLOORPLAN_INPUTS = flow/floorplan.py flow/scan_replace.tcl
FLOW_GLOBAL_PLACE_INPUTS = flow/global_place_post.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/sram_diodes.tcl \
  flow/eco_place.tcl
FLOW_PLACE_INPUTS = flow/channel_group.tcl flow/reset_tree.tcl flow/place_repair.tcl flow/sram_diodes.tcl flow/eco_place.tcl
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/config_cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/channel_group.tcl \
  flow/sram_diodes.tcl flow/eco_place.tcl
FLOW_GRT_INPUTS = $(FLOW_STAMPS)/config_grt.mk flow/channel_group.tcl flow/post_global_route.tcl flow/report_timing.tcl \
  flow/antenna_kept_nets.tcl flow/sram_diodes.tcl flow/eco_place.tcl
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/config_route.mk flow/antenna_kept_nets.tcl
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/config_finish.mk
# The ECO round's fixes; another file can be tried with ECO_FIXES_FILE=..., in a
# checkout of its own, since sign-off reads the ECO variant.
ECO_FIXES_FILE ?= flow/eco_fixes.tcl
FLOW_ECO_INPUTS = flow/eco.tcl flow/eco_place.tcl flow/sram_diodes.tcl $(ECO_FIXES_FILE) flow/eco_extract.tcl flow/channel_group.tcl flow/antenna_kept_nets.tcl constraints/shift.sdc \
  constraints/interface.sdc constraints/scan.sdc

define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE $$(FLOW_$(2)_INPUTS)
	@mkdir -p $$(@D)
	@sha256sum $$(FLOW_$(2)_INPUTS) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,synth,SYNTH))
$(eval $(call flow_stamp,floorplan,FLOORPLAN))
$(eval $(call flow_stamp,global_place,GLOBAL_PLACE))
$(eval $(call flow_stamp,place,PLACE))
$(eval $(call flow_stamp,cts,CTS))
$(eval $(call flow_stamp,grt,GRT))
$(eval $(call flow_stamp,route,ROUTE))
$(eval $(call flow_stamp,finish,FINISH))
$(eval $(call flow_stamp,eco,ECO))

# CONFIGURATION BY STAGE
# Each stage hashes only its own section of flow/config.mk, from its heading to the next
# one below, so that a clock-tree setting does not rerun synthesis. Synthesis takes
# everything above the clock-tree section.
define flow_config
$(FLOW_STAMPS)/config_$(1).mk: FORCE flow/config.mk
	@mkdir -p $$(@D)
	@awk -v first='$(2)' -v after='$(3)' 'BEGIN { on = first == "" } \
	  $$$$0 == "# " first { on = 1 } $$$$0 == "# " after { on = 0 } on' flow/config.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_config,front,,CLOCK TREE))
$(eval $(call flow_config,cts,CLOCK TREE,GLOBAL ROUTE))
$(eval $(call flow_config,grt,GLOBAL ROUTE,DETAILED ROUTE))
$(eval $(call flow_config,route,DETAILED ROUTE,FINISHING))
$(eval $(call flow_config,finish,FINISHING,))

# SYNTHESIS
$(FLOW_RESULTS)/1_synth.odb: $(TECH_PLATFORM_STAMP) $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb
	$(call ORFS_RUN,cell_count.tcl,1_cell_count) STAGE=1_synth

# FLOORPLAN
# flow/floorplan.py places the macros, pins, keep-outs and the channel region, in place
# of the macro placer.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan
	$(OPENROAD_PYTHON) flow/floorplan.py $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
	  2>&1 | tee $(FLOW_LOGS)/2_2_floorplan_macro.log; test $${PIPESTATUS[0]} -eq 0
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(FLOW_RESULTS)/3_place.odb
	$(call ORFS_RUN,report_stage.tcl,3_3_report) STAGE=3_3_place_gp
	$(call ORFS_RUN,report_stage.tcl,3_5_report) STAGE=3_5_place_dp
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,place_image.tcl,3_image) \
	  OPENROAD_CMD="openroad -gui -exit" IMAGE=$(FLOW_WORK)/ric_top_place.png
	@mkdir -p $(FLOW_CHECKS)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb flow/config.mk --legal \
	  2>&1 | tee $(FLOW_CHECKS)/check_floorplan_placed.log; test $${PIPESTATUS[0]} -eq 0

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

cts: $(FLOW_RESULTS)/4_cts.odb
	$(call ORFS_RUN,report_timing.tcl,4_report) STAGE=4_cts STAGE_SDC=4_cts.sdc PARASITICS=placement TREE=1

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, which the router
# itself refuses, and with setup no worse than ROUTE_MIN_SETUP_WNS at the slow corner.
ROUTE_MIN_SETUP_WNS ?= -0.10

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

$(FLOW_STAMPS)/grt_passed: $(FLOW_RESULTS)/5_1_grt.odb
	@mkdir -p $(@D)
	awk '/Final congestion report/ { table = "" } /Final congestion report/, /^Total/ { table = table $$0 "\n" } \
	  END { printf "%s", table }' $(FLOW_LOGS)/5_1_grt.log | tee $(FLOW_REPORTS)/5_1_grt_congestion.txt
	awk -v limit=$(ROUTE_MIN_SETUP_WNS) '$$1 == "slow" { found = 1; wns = $$2 } \
	  END { if (!found) { print "no slow-corner line in the global-route report"; exit 1 } \
	        if (wns < limit) { print "setup WNS " wns " ns at global route is below " limit " ns"; exit 1 } }' \
	  $(FLOW_REPORTS)/5_1_grt_timing.txt
	touch $@

grt: $(FLOW_STAMPS)/grt_passed

# The congestion map of a fresh global route from the tree's database, as a picture.
congestion-picture: $(FLOW_RESULTS)/4_cts.odb
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,congestion_image.tcl,5_congestion) \
	  OPENROAD_CMD="openroad -gui -exit" IMAGE=$(FLOW_WORK)/ric_top_congestion.png
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,congestion_image.tcl,5_congestion_stack) \
	  OPENROAD_CMD="openroad -gui -exit" IMAGE=$(FLOW_WORK)/ric_top_congestion_stack.png IMAGE_AREA=stack

# DETAILED ROUTE
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/grt_passed $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,route_image.tcl,5_image) \
	  OPENROAD_CMD="openroad -gui -exit" STAGE=5_route IMAGE=$(FLOW_WORK)/ric_top_route.png
	@echo "router violations after the last iteration: $$(grep -c '^violation type' $(FLOW_REPORTS)/5_route_drc.rpt)"

# FINISHING
# Metal fill, the final database with extraction and the final reports, then the GDS.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

finish: $(FLOW_RESULTS)/6_final.gds
	$(call ORFS_RUN,report_timing.tcl,6_report_timing) STAGE=6_final STAGE_SDC=6_final.sdc PARASITICS=spef TREE=1

# ECO
# A scripted round on the routed database, written as its own flow variant, so the base
# stays as make built it.
FLOW_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ric_top/eco

$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_STAMPS)/eco.sha
	$(call ORFS_RUN,eco.tcl,7_eco) FLOW_VARIANT=eco ECO_START=$(FLOW_RESULTS) ECO_FIXES=$(ROOT)/$(ECO_FIXES_FILE) ECO_ROUNDS=3
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: $(FLOW_ECO_RESULTS)/6_final.gds
	$(call ORFS_RUN,report_timing.tcl,6_report_timing) FLOW_VARIANT=eco STAGE=6_final STAGE_SDC=6_final.sdc \
	  PARASITICS=spef TREE=1

# The final database as a small picture (2.5 um a pixel), for the README.
layout-picture:
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,route_image.tcl,6_image) FLOW_VARIANT=eco \
	  OPENROAD_CMD="openroad -gui -exit" STAGE=6_final IMAGE=$(FLOW_WORK)/ric_top_layout.png IMAGE_RESOLUTION=2.5

# CI FLOW
# Synthesis to global placement, then the constraints of every mode, the supplies and the
# macros, then the floorplan targets.
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call ORFS_RUN,cell_count.tcl,1_cell_count) STAGE=1_synth
	$(call ORFS_RUN,report_stage.tcl,3_3_report) STAGE=3_3_place_gp
	for mode in flow func shift; do \
	  $(call ORFS_RUN,ci_checks.tcl,ci_checks_$$mode) STAGE=3_3_place_gp MODE=$$mode || exit 1; \
	done
	@mkdir -p $(FLOW_CHECKS)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb flow/config.mk \
	  2>&1 | tee $(FLOW_CHECKS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0
