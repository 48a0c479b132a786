# =============================================================================
# config.mk
# ORFS design configuration for cpd_locator
# =============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       := RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME = cpd_locator
export PLATFORM    = ihp-sg13g2
export NUM_CORES   = 8

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_DIR)/design.json))
export SDC_FILE      := $(FLOW_DIR)/cpd_locator.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where every path is signed off.
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The coarse pass leaves its gates to the one ABC run at the end, whose
# ABC_AREA script maps for delay, so adders keep their fast structure. The
# buffers ABC adds (about one per logic cell) are removed at the floorplan
# and rebuilt by placement repair.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1

# Multipliers are Booth encoded. At 7.5 ns the shift-and-add arrays of the
# butterfly and accumulator read up to 0.84 ns short at placement and still
# 0.33 ns after the tree's repair (trial p1), and Booth recoding halves their
# partial products (trial p2).
export SYNTH_OPERATIONS_ARGS  = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core holds 1.58 mm2 of SRAM and the 0.822 mm2 of cells measured on the
# routed design (run route-3, 2.402 mm2), at 56% utilization and 1.6:1. It
# is 5,456 sites wide and 433 cell rows high, and margins of 146 sites and
# 19 rows take the 66 um supply ring.
export DIE_AREA            = 0 0 2759.04 1780.38
export CORE_AREA           = 70.08 71.82 2688.96 1708.56

export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_taps.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Estimates use the platform's wire parasitics scaled to what sign-off
# extracted (set_rc.tcl), and repair keeps margins on slew, capacitance and
# setup for the rest of the gap. At a setup margin of 0.1 ns the tree's
# repair left the multiplier, CORDIC and rounding paths at +0.1 ns on
# minimum-size cells (trial p7); at 0.2 ns they ended at +0.18 to +0.44 ns
# (trial p7b).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export SETUP_SLACK_MARGIN    = 0.2

export IO_PLACER_H           = Metal3
export IO_PLACER_V           = Metal4
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export PLACE_DENSITY         = 0.60

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock buffers too, so leaves are
# clustered by 8. Trunk buffers stand 300 um apart: at 100 um the register
# tree of route-4 was 16 buffers deep, each stage mostly buffer delay. The
# flow drops SDC_FILE after synthesis, so the hooks find the constraints by
# CPD_FLOW_SDC. Before the tree is built the SRAM clock pins leave it and
# each band gets a buffer of its own (cts_pre.tcl). After it, sinks are
# moved toward the median arrival (clock_sinks.tcl) and the SRAMs join an
# early branch (macro_clock.tcl).
# Buffers are chosen from their loads. A leaf drives eight flip-flop clock
# pins (23.5 fF) and about 50 um of wire, which sg13g2_buf_8 drives within
# 0.1 ns at the slow corner. The tree takes sg13g2_buf_8 or sg13g2_buf_16 for
# its 300 um segments and the root sg13g2_buf_16, and balances its levels
# across the clock gates. With sg13g2_buf_4 leaves and a tree of sg13g2_buf_4
# and sg13g2_buf_8 the spread within one band tree doubled (0.58 ns).
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers 300 \
                                -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 50 \
                                -root_buf sg13g2_buf_16 \
                                -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
                                -sink_clustering_buffer sg13g2_buf_8 \
                                -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export CPD_FLOW_SDC           = $(FLOW_DIR)/cpd_locator.sdc
export HOLD_SLACK_MARGIN      = 0.15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Fill without decap cells, whose Metal1 can break spacing to routed wires.
# Decaps placed before the route (628 pF, run route-8) left pins of antenna
# diodes without an access point in the first repair round (DRT-1231), so
# the last repair round swaps fill for decaps where no routed Metal1 lies
# near (flow/decap_fill.py).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The final report's own drop analysis is left out. It read 5.31% on route-4
# eco2 against sign-off's 0.55%, at the same five taps per rail but with the
# platform's layer resistances (Metal1 ten times the kit's) and power without
# a workload (runs/power-1.rst), so sign-off's drop check is the only figure.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The layer adjustments set at the floorplan are kept in the database.
# Global route stops on overflow, so that detailed routing never starts on
# a congested route.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1   # repair runs in grt_pre.tcl instead
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 \
                                -congestion_report_iter_step 5 -verbose
