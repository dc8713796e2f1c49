# Flow settings for cssrx on ihp-sg13g2, arranged by stage

export DESIGN_NAME     = cssrx
export DESIGN_NICKNAME = cssrx
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
# The netlist comes from our own synthesis, so the flow's synthesis step only copies it.
# SDC_FILE is no longer set after the tree, so the hooks read the flow SDC under its own name.
export CSSRX_NETLIST  ?= $(PROJECT_DIR)/build/cssrx/synth/cssrx.v
export CSSRX_FLOW_SDC ?= $(PROJECT_DIR)/constraints/cssrx_flow.sdc
export SYNTH_NETLIST_FILES = $(CSSRX_NETLIST)
export SDC_FILE            = $(CSSRX_FLOW_SDC)

# SRAM views
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS     = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Setup is repaired at the slow corner and hold at the fast one, in the same session.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export NUM_CORES = 6

# Reports
# test_mode selects every clock root ahead of its reference pin, which stalls the stock
# metrics report. We write our own reports after each stage.
export SKIP_REPORT_METRICS = 1

# Floorplan
# The routed block of run 006 had 1.847 mm2 of cells without fill and 1.523 mm2 of SRAM, which
# need 5.435 mm2 of core at 62%. The die is held to 5.54 mm2 at 1.28 to 1.32:1, so with the 10 um
# pin margin (21 sites, 3 rows) the largest core at 1.3:1 is 5550 sites by 540 rows
# (2664.00 x 2041.20 um, 5.438 mm2), 61.97% used. The die is 2684.16 x 2063.88 um (5.5398 mm2).
# The payload flag array (about 1.5% more cells) has to fit in the regions' spare density, since
# the outline cannot grow.
export DIE_AREA  = 0 0 2684.16 2063.88
export CORE_AREA = 10.08 11.34 2674.08 2052.54

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.60
# Global placement stops at 5% overflow, not the stock 10%. At 10% about 170 cells were left on
# top of the SRAMs, and legalizing moved them up to 250 um, out of the fenced bands beside them.
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.05
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/region_members.tcl
export TNS_END_PERCENT        = 100

# Clock tree
# Every tree starts at its clock port, so clk_core is one tree through the test mux and the
# glitch-free mux for both modes, with the lane clock gates and the SRAM clock pins in it. The
# Liberty fanout limit of 8 binds the tree too, so leaves take at most 8 sinks. CTS_ARGS replaces
# the stock options, the cluster size among them. The tree builder picks its own buffer distance.
# A skew bound of 0.3 ns keeps clk_core near 2.4 ns of insertion. At 0.05 ns it rose to 3.3 ns.
# The sink clusters are driven by buf_4, whose early falling edge offsets the lag that the larger
# buffers above add, and the hook then sizes the tree's buffers for the clk_core phases.
# Port budgets follow the built tree, so timing repair moves into our own hook, which reads the
# three modes. Hold is repaired with 0.11 ns in hand, since the sign-off's extraction reads the
# fabric input paths of shift mode up to 24 ps lower than the flow's.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.3 -latency_as_skew \
                                -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 0.11
export CSSRX_HOLD_MARGIN      = 0.13

# Routing
# Signals stay on Metal2 to Metal5. The per-layer capacity for routing is set in its own hook,
# ahead of global routing, so the placer keeps the uniform adjustment of the floorplan. Timing
# is repaired once more after detailed routing, on extracted parasitics. The flow drops
# HOLD_SLACK_MARGIN before that step, so the hook reads it as CSSRX_HOLD_MARGIN. On the routed
# layout it is 0.13 ns: the sign-off's fast corner (capacitance 12% under the nominal extraction)
# read the tx_din input paths 45 ps below the flow on release 1.4's first layout (+0.0645 ns
# against +0.110 ns), and the flow's extraction put only 53 endpoints in ranging and 81 in shift
# mode between 0.11 and 0.13 ns at the fast corner, so the routed repair pads those few.
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_end.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Finishing
# Decap cells break rule M1.b where they are placed as fill, so fill uses filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
