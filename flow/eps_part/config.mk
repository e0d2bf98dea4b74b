# Partition eps_part

PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(PART_FLOW)/../common)
PROJECT_ROOT := $(abspath $(PART_FLOW)/../..)

export DESIGN_NAME = eps_part
export DESIGN_NICKNAME = eps_part
export PLATFORM = ihp-sg13g2

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/eps_part/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/eps_part_flow.sdc

# Libraries, with the SRAM views from the build folder (see the Makefile)
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PROJECT_ROOT)/build/kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
#
# Width: two SRAMs side by side (2 x 784.48), a 20.16 gap, at least 5.76
# clearance at each end and a 4.8 core margin, rounded up to whole 0.48 um
# sites: 1610.4 um.
#
# Height in 3.78 um rows: each SRAM row with its pin-side halo of at least
# SRAM_HALO takes 32 rows (118.78 + 2.18), and the logic band between them
# takes 78 rows. The band holds the cells at 52% of its area, so its row count
# is the cell area after the scan swap (244,311 um2, floorplan_cells.rpt)
# divided by 0.52 x 1600.8 x 3.78, rounded up. One row of margin lies at the
# top and the bottom: 144 rows, 544.32 um.
#
# The halo was chosen by a congestion check of 2.18 and 13.52 um. Global routing
# converged with both, to at most one gcell edge one track over its adjusted
# capacity. The tightest area (87 to 88% full) lies in the middle of the band
# in both, away from the SRAM pins, and detailed routing at 2.18 um ended
# with no violation, so the smaller halo stands.
export SRAM_HALO = 2
export SRAM_GAP = 20.16
export SRAM_CLEARANCE = 5.76
export DIE_AREA = 0 0 1610.4 544.32
export CORE_AREA = 4.8 3.78 1605.6 540.54
export MACRO_PLACE_HALO = 0 0
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/pins.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# Scan
#
# Each chain takes a band of rows and snakes through it in strips of eight
# rows, so that it starts and ends at the pin edge.
export SCAN_CHAINS = 2
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CLOCKS = clk
export SCAN_ORDER = snake

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Clock tree
#
# The cells' fanout limit of 8 binds the leaves too. The skew bound keeps the
# tree builder from spending skew on data paths, and leaves the rest of the
# 0.7 ns target to the top. Repair runs after the tree, once the port budgets
# have been read again against the tree's mean arrival.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/route_adjustment.tcl

# Spare cells
#
# Groups are created after placement on a grid of at most SPARE_PITCH over
# each row region, with the outer nodes half a step inside its edges, so no
# point lies farther than SPARE_PITCH / sqrt(2) = 141 um from a group.
export SPARE_PITCH = 200
export SPARE_LIMIT = 150
export SPARE_CLOCK = clk

# Detailed route, decap and fill cells
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# Reports
export SKIP_REPORT_METRICS = 1
