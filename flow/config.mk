FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = ric_top
export DESIGN_NICKNAME = ric_top
export PLATFORM = ihp-sg13g2
ifeq ($(TECH_PLATFORM_DIR),)
  $(error TECH_PLATFORM_DIR is unset: run the flow from the top Makefile, which includes tech/tech.mk)
endif
export PLATFORM_DIR = $(TECH_PLATFORM_DIR)
export WORK_HOME ?= $(ROOT)/build/flow
export NUM_CORES = 8

DESIGN_JSON ?= $(ROOT)/design.json
DESIGN_FILES := $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_INCLUDES := $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(ROOT)/,$(DESIGN_INCLUDES))
export SDC_FILE = $(ROOT)/constraints/flow.sdc

# Eight RM_IHPSG13_1P_256x48 macros, four row buffers and four reconstruction stores,
# with the views that tech/tech.mk names.
export ADDITIONAL_LEFS = $(TECH_SRAM_LEF)
export ADDITIONAL_GDS = $(TECH_SRAM_GDS)

# Repair stages see both corners. Synthesis maps against the slow corner, where setup is signed off.
export ADDITIONAL_SLOW_LIBS = $(TECH_SRAM_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(TECH_SRAM_LIB_FAST)
export ADDITIONAL_TYP_LIBS = $(TECH_SRAM_LIB_TYP)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Keeps each lane's registers in its own module, so lanes are not merged across the die.
export SYNTH_HIERARCHICAL = 1
# The area script maps for delay. On this kit the default script gave slower logic
# (sign-off notes, section "ihp-sg13g2, at size").
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299
# ABC's buffers are removed at the floorplan, and repair buffers afresh.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline follows from one figure, the planned cell area after scan, tree and repair.
# Fixed at RTL freeze from run A2 (986,903 um2 of cells after routing). At 980,000 um2
# the stack moved 6 um against the TopMetal1 straps, whose via stacks then cut the ends
# of channel B, and global routing kept 27 cells of overflow there (run R06).
export CELL_AREA_UM2 ?= 1000000
OUTLINE := $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan.py outline $(CELL_AREA_UM2))
export DIE_AREA = $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE)) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export CORE_AREA = $(word 5,$(OUTLINE)) $(word 6,$(OUTLINE)) $(word 7,$(OUTLINE)) $(word 8,$(OUTLINE))
# Flops become scan flops before the grid is built, because scan_replace fails on this
# kit once the grid exists (sign-off notes, section Scan).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# PLACEMENT
# Target density leaves room in the lanes for the scan, tree and hold cells still to come.
export PLACE_DENSITY = 0.60
# Timing-driven placement also buffers the reset and enable trees as it goes, so the
# slack after global placement already means something.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The detailed improver ignores the channel region and moved cells across its edge (DPL-0008).
export ENABLE_DPO = 0
# Repair buffers join no group: those left inside the channels join the row buffer's group.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/channel_group.tcl
# Each reset domain gets a designed buffer tree after global placement, before the
# stage's repair_design, and its nets are kept out of every later repair.
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
# Chains are stitched once the flops have places, and the root clock gates are then fixed
# beside the clk_pix pin, both before repair buffers the new wires.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Hold is repaired after placement as well as after the tree, and setup works to the
# placement's stage margin in scripts/stage_margins.csv.
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_SLACK_MARGIN = 0.66
export PLACE_HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# Clock gates and trunk buffers at the clk_pix pin, SRAM clock pins out of the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# The kit's Liberty limits fanout to 8, and the limit binds clock nets too. Without a buffer
# distance the tree builder drives the long root wires from one buffer. At 100 um it put
# 0.3 ns more insertion delay into every branch than at 200 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# SRAM clocks join the tree, the SDC is read again for the port budgets, and repair runs
# after that, in POST_CTS_TCL. The hook then takes the tree's non-default rule off the
# clock nets and repairs slew on a trial global route.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 0.03
# Setup repair after the tree works to the tree's stage margin in scripts/stage_margins.csv.
export CTS_SETUP_SLACK_MARGIN = 1.05

# GLOBAL ROUTE
# Repair and hold buffers in the channels join the row buffer's group before legalizing.
# The clock nets lost the tree's non-default rule in POST_CTS_TCL.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/channel_group.tcl
# The platform's layer adjustments apply, from FASTROUTE_TCL. Thirty rounds left one
# track too many in three cells at the ends of the channels, on Metal5, the only layer
# that crosses the stack.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# Repair, a second full route and antenna repair run in POST_GLOBAL_ROUTE_TCL instead of
# the flow's own steps, which stalled on the incremental routes (see the hook).
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Setup repair at global route works to the stage's margin in scripts/stage_margins.csv.
export GRT_SETUP_SLACK_MARGIN = 0.63

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
# Antenna repair after routing may put diodes on the kept reset nets.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antenna_kept_nets.tcl

# FINISHING
export USE_FILL = 1
