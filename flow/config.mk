# Ollerton-ECA flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
VIEWS_DIR := $(PROJECT_DIR)/build/views
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_NAME = ollerton_eca
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Sources
RTL_FILES := $(PROJECT_DIR)/rtl/eca_pkg.sv $(filter-out %/eca_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE = $(FLOW_DIR)/ollerton_eca.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12207

# SRAM views, run-time copies made by make_views.py
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_slow.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM)_slow.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM)_fast.lib

# Map for the sign-off corner, because the platform's default is typical
override export LIB_FILES = $(SLOW_LIB_FILES)

# Cells that the later kit update bans, and the enable flops, whose scan twin is slow
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__a2111o_1 sky130_fd_sc_hd__a2111o_2 sky130_fd_sc_hd__a2111o_4 \
    sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a2111oi_1 sky130_fd_sc_hd__a2111oi_2 sky130_fd_sc_hd__a2111oi_4 \
    sky130_fd_sc_hd__o2111a_1 sky130_fd_sc_hd__o2111a_2 sky130_fd_sc_hd__o2111a_4 \
    sky130_fd_sc_hd__o2111ai_1 sky130_fd_sc_hd__o2111ai_2 sky130_fd_sc_hd__o2111ai_4 \
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 \
    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1 \
    sky130_fd_sc_hd__clkbuf_1 \
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Synthesis
# Map with ABC's speed script and no adder map. On the first outline the in-place RTL placed and globally
# routed with 60% of the met1 to met4 tracks in use and 24,793 overflow this way, against 109% and 329,611
# with the area script, although the area script gives 5% less cell area (place 07).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS =

# Floorplan: the outline and the macro places, written by outline.py from the frozen netlist. ECA_OUTLINE selects
# the outline with its pins, its sign-off feed points and its floorplan check: derivative (the default, the 3:2
# outline on which the netlist routes, doc/plan.rst) or spec (the specification's 46% outline, which global route
# overflows; release 1.1 was built on it). ECA_OUTLINE_MK may name another include, for an outline trial.
# ECA_ARRANGEMENT picks the macro arrangement: grid (3 by 3, the second freeze's), turned (five turned columns by two
# rows, solver in the west slot) or paired (as turned, each lane's two macros facing one gap).
export ECA_OUTLINE ?= derivative
ifeq ($(filter $(ECA_OUTLINE),derivative spec),)
$(error ECA_OUTLINE is $(ECA_OUTLINE): derivative or spec)
endif
export ECA_ARRANGEMENT ?= grid
ECA_OUTLINE_MK ?= $(FLOW_DIR)/outline_$(ECA_OUTLINE).mk
include $(ECA_OUTLINE_MK)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Leave the stock metrics out, since each stage's report takes minutes at this size; place_report.tcl gives the figures
export SKIP_REPORT_METRICS = 1

# Routing layers: signals on met1 to met4, met5 for power only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gpl_pre.tcl
# Lane regions are off: held in their columns (place 11), the lanes left the solver 67% of its free area
# and the global route overflowed more (73,342 against 25,154 free)
# With turned macros, solver holds only the solver and core control to their slot, and lane regions need
# ECA_EDGE_BAND_DENSITY=100, because global placement counts a band in full against a region that touches it.
# Neither routed better than no regions (place 17: 123,151 with the solver held against 109,716).
export ECA_UNIT_REGIONS ?= 0
export ECA_CHANNEL_BLOCKS ?= 0
# Spread the rows evenly over the channels in global placement (100 turns a cap off). With the sized grid and
# the north and south bands held to 25%, the west strip filled to 85.9% and the bands to 79%, while the edge
# bands held 20% (attempt 01, 56,473 overflow). Held as below, no channel but the gaps passes 70% and global
# route leaves 41,528 (attempt 04). The edge bands keep room for the write wraps of rows 1 and 3.
export ECA_EDGE_BAND_DENSITY ?= 50
export ECA_WEST_STRIP_DENSITY ?= 60
export ECA_BAND_DENSITY ?= 68
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gpl_post.tcl

# Buffer the ports with buf_4, since the smallest buffer that the tool picks is the slow clkdlybuf4s25_1
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/dpl_pre.tcl
# Leave out the placement improver with turned macros: after a clean legalization it found 8,918 overlaps and
# 7,236 cells off their sites and stopped on "bad optional access"
ifneq ($(ECA_ARRANGEMENT),grid)
export ENABLE_DPO = 0
endif
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
# The tree step's own repair is skipped, because cts_post.tcl repairs once the SDC has been read with the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export ECA_FLOW_SDC = $(FLOW_DIR)/ollerton_eca.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_pre.tcl
ifeq ($(ECA_OUTLINE),spec)
# The specification's outline: global route leaves overflow at this cell count (94,771 after ten rounds, with 85% of
# all tracks in use), so the run carries it into detailed routing, and timing repair waits for the routed database.
# No antenna repair while overflow is left: after inserting 3,530 diodes the router spent over 30 minutes, twice,
# searching for nets near the overflow, and never finished. Detailed routing is bounded and leaves antenna repair
# to global route, since each repair there is another full detailed route; an end iteration of 1 runs rounds 0 and
# 1 (3 h 23 min in route 02) while global route leaves overflow.
export ECA_ALLOW_CONGESTION ?= 1
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
else
# The derivative: the sign-off settings. Global route must leave no overflow, timing and antennas are repaired on
# its parasitics, and detailed routing runs its rounds to convergence with antenna repair after it. An outline
# trial sets ECA_ALLOW_CONGESTION=1 only so that the overflow is measured.
export ECA_ALLOW_CONGESTION ?= 0
# Cap the gaps beside macro row 3 and their mouths: without it the solver's nets left the last overflow of the
# 28%, 31% and 34% trials there, and antenna repair then stopped on GRT-0232 (runs/outline_01.rst)
export ECA_ROW3_GAP_DENSITY ?= 30
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
# Margins for the routed wires. Route 08 lost 0.55 ns of setup at ss from global route to sign-off on the solver's
# sequencer-to-multiplier paths and missed hold by 5 ps at tt, a corner that the flow does not repair; its slew and
# capacitance misses lay on nets with long routes and diodes. grt_post.tcl repairs slew and capacitance again after
# antenna repair with its own margins.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.08
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Split clock leaves whose sinks lie far apart (flow/clock_split.tcl): 702 clock pins of the tree over 150 ps at tt
# on placement estimates, 30 after splitting the leaves over 0.20 ns at ss into groups of 12 within 120 um
export ECA_CLOCK_SPLIT_SLEW ?= 0.14
# The fourth freeze's placement left 142 overflow after ten rounds of global route, at most 4 a tile, around one
# mouth of the gap between macro columns 1 and 2 under row 1; forty rounds routed it with none
export ECA_GRT_ITERATIONS ?= 40
endif
export ECA_GRT_ITERATIONS ?= 10
export ECA_CLOCK_SPLIT_SLEW ?= 0
export ECA_CLOCK_SPLIT_SINKS ?= 12
export ECA_CLOCK_SPLIT_SPAN ?= 120
export ECA_GRT_SLEW_MARGIN ?= 20
export ECA_GRT_CAP_MARGIN ?= 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations $(ECA_GRT_ITERATIONS) -congestion_report_iter_step 10 -verbose \
    $(if $(filter 1,$(ECA_ALLOW_CONGESTION)),-allow_congestion)
