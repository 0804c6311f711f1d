# Davao-TAS flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export DAVAO_CONSTRAINTS := $(PROJECT_DIR)/constraints
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME = davao_tas
export DESIGN_NICKNAME = davao_tas
export PLATFORM = ihp-sg13g2

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Cell timing from the kit's own Liberty (revision 0.1.4), which the sign-off
# reads; the platform's copy (0.1.3) gave port arcs up to 0.15 ns faster at
# the slow corner
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Map and size at the slow corner, where setup closes
export LIB_FILES = $(SLOW_LIB_FILES)

# Estimate wires with the capacitance of each corner as the sign-off
# extracts it
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/davao_tas_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# State machines keep their RTL encoding: re-encoded to one-hot, the deep
# ones (merge phase, scheduler control) could not be matched to the RTL by
# sign-off's rtl check, which then failed on 4,598 registers
export SYNTH_ARGS = -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export PIN_ORDER_FILE = $(FLOW_DIR)/davao_tas.pins
export UPF_FILE = $(FLOW_DIR)/davao_tas.upf
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export CORE_MARGIN = 0

# Placement
# The always-on cells, held out of the strips, fill their region to 45% before
# placement adds its buffers (at 52%, a target density of 0.60 diverged in
# run route2)
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement inflates the always-on cells round the list
# macros. Where that raised their region's target density to 0.95, global
# placement diverged (run route3, first attempt: HPWL six times run route2's
# after 5,000 iterations); at 0.99 and above it reverts to the least congested
# snapshot, as in run route2. Inflation above 0.90 therefore reverts too.
# Without routability-driven placement (second attempt) it converged early
# with the ports' logic far from their macros: -30.8 ns of setup slack
# before repair, against -1.3 ns in run route2.
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.90
# Timing-driven placement keeps no repair of its own. Its kept repairs
# changed the netlist twice during placement (+35% of cell area at overflow
# 0.63, then -11% at 0.19), and after the second the always-on region never
# converged: run route4 ran to the iteration limit with 30 ns of setup slack
# missing after legalization, and run route3 had only escaped by reverting
# to the snapshot taken just before the divergence. With the repairs kept
# virtual, placement converged at iteration 1,755 and repair follows it.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/domain_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/domain_cells.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
# The improvement step after legalization does not keep cells in their
# regions
export ENABLE_DPO = 0
# Cells that join a group after global placement may stand far from its
# region
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}

# Clock tree
# Clusters of eight meet the kit's fanout limit. A buffer every 500 um of
# Metal5 trunk gave the lowest total slack over trunks of 100 to 800 um.
# Clock nets take no non-default rule: global routing of run route2 spent its
# rounds dropping the rule net by net to reduce congestion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 500 -apply_ndr none
export HOLD_SLACK_MARGIN = 0.03
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Timing is repaired at every stage: setup at placement with ideal clocks
# (flow/post_resize.tcl), setup and hold after the tree (flow/post_cts.tcl),
# both again on global-route parasitics here, and on extracted parasitics
# after routing (make eco)
export SKIP_INCREMENTAL_REPAIR = 0
# Global routing hands what overflow it leaves to the detailed router rather
# than stopping: run route3 left 273 tracks of overflow after 30 rounds, all
# at the AHB pins above the north list macro and at the top of the stream
# channel, at 37% use of the routing resources overall.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
# The flow's own antenna diodes replace repair_antennas, which legalizes
# its diodes itself, without the flow's two passes, and failed on 16 diodes
# beside cells of the exclusive regions (DPL-0036, run route3); with jumpers
# only, it left 225 of 400 nets unrepaired and the stage had no global routes
# to estimate from (EST-0005). After global routing, flow/post_global_route.tcl
# puts diodes at the offending gates in two rounds (flow/antenna_diodes.tcl).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/domain_cells.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/domain_cells.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/domain_cells.tcl

# Finishing
# Fill without decap cells, which break the kit's Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Drop analysis is made by the sign-off, from the real supply taps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
