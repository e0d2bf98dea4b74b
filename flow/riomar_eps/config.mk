# Top level riomar_eps

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = riomar_eps
export DESIGN_NICKNAME = riomar_eps
export PLATFORM = ihp-sg13g2

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/riomar_eps/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/riomar_eps_flow.sdc

# Partition views, from the partition's layout (see rules.mk)
TOP_PART_VIEWS ?= $(PROJECT_ROOT)/build/eps_part/views
export ADDITIONAL_LEFS = $(TOP_PART_VIEWS)/eps_part.lef
export ADDITIONAL_SLOW_LIBS = $(TOP_PART_VIEWS)/eps_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(TOP_PART_VIEWS)/eps_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(TOP_PART_VIEWS)/eps_part_typ.lib
export CORNERS = slow fast

# Floorplan
#
# Partitions are 1610.4 x 544.32 um. The west column (u_part0 south, u_part2
# north) is placed R0 and the east column (u_part1, u_part3) MY, so every
# partition's pin edge faces the centre column.
#
# Centre column: 449 nets cross it at the die centre (column_nets.rpt, from
# the synthesized netlist with the scan chains as they are stitched). Metal2
# and Metal4 run vertically at 0.48 um pitch, and the router's adjustments
# (0.65 and 0.15) leave 0.35 + 0.85 of a layer's tracks, 2.5 tracks per um
# or 60% of both layers. The nets need 180 um. The crossbar needs 60 um of
# the width: its 500 cells (280 flops and their adders, 20,000 um2) at 50%
# over the 677 um between the lowest and the highest spill pin. The clock
# branch and the repeaters take the rest: 300.48 um, 626 sites.
#
# Width: two partitions, the column and 20.16 um at each side, 3561.6 um.
# Height: half of that, 1780.8 um, which is a whole number of 0.42 um Metal3
# tracks, so the partitions' pins and the die edge share the track grid.
#
# Rows of 3.78 um from y = 18.9: a south strip of 163 rows (616.14 um), the
# south pair (144 rows), a 10-row channel (37.8 um, within the 40 um limit)
# and the north pair, whose top edge is the core's at 1761.48 um. The strip
# holds the DAC bank at its west end, the control logic at the foot of the
# column, and the clock trunk.
#
# Placement regions (regions.tcl) hold the DAC bank, the crossbar, the start
# capture register and the control logic at half of their area, which
# leaves room for the repair and clock buffers that join no region. Rows
# stop one site row and ten sites short of each partition, so that its pins
# stay reachable.
export DIE_AREA = 0 0 3561.6 1780.8
export CORE_AREA = 20.16 18.9 3541.44 1761.48
export COLUMN_WIDTH = 300.48
export SOUTH_STRIP_ROWS = 163
export CHANNEL_ROWS = 10
export PARTITION_HALO = 4.8 3.78
export REGION_DENSITY = 0.5
export MACRO_PLACE_HALO = 0 0
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/partition_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/regions.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_taps.tcl

# Supply taps for the IR analysis, five per rail, on the TopMetal2 straps at
# the east edge and on spurs down from the north edge (pdn_taps.tcl,
# power_taps.rpt). A VSS spur crosses the northernmost VDD strap, which is cut
# around it. Over the north partitions each VSS spur crosses their TopMetal2
# fill band, so the partition keeps its fill out of a box at x = 608.84 to
# 630.84 um near its north edge (flow/eps_part/metal_fill.json), the same
# point of u_part2 and of the mirrored u_part3. The centre VDD spur stands
# west of the north pins and the centre VSS spur east of them.
export POWER_TAP_LAYER = TopMetal2
export POWER_TAP_EDGE = 5
export POWER_TAP_WIDTH = 14
export POWER_TAP_VDD = 593 1660 2967
export POWER_TAP_VSS = 640 1906 2921.6

# Scan
#
# The top's flops are split into a west and an east half, and each half by
# height among the chains of the partitions on its side (SCAN_COLUMNS, south
# pair first). A chain takes its ring clock flops nearest first from its
# scan input pin, then a lockup latch and the core clock flops, and runs on
# through the partition that the netlist connects it to. The TAP's flops on
# tck stay plain.
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CLOCKS = ring_clk clk
export SCAN_PLAIN_CLOCKS = tck
export SCAN_ORDER = nearest
export SCAN_COLUMNS = {0 1 4 5} {2 3 6 7}

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Spare cells
#
# Groups are added after placement on a grid of at most SPARE_PITCH over each
# rectangle of rows (the south strip, the channel and the two halves of the
# column), with the outer nodes half a step inside its edges. The widest step
# is 195.6 x 153.1 um in the strip, which leaves every point within 124 um of
# a group. The spare flops hang on a clock tap of their own.
export SPARE_PITCH = 200
export SPARE_LIMIT = 150
export SPARE_CLOCK = clk

# Clock tree
#
# The core clock runs on a trunk of its own (clock_trunk.tcl) from the
# southwest pin east along the south strip and up the column to a branch
# point between the pairs, which feeds the four partition clock pins by equal
# ways. The tree builder makes only the subtrees under the taps of the DAC
# bank, the control logic and the crossbar, and the ring and TAP clocks.
# Buffers of drive 16 every 400 um bring the partition clock pins to 1.7 ns
# at the slow corner and their registers to about 2.9 ns, which leaves the
# DAC outputs near 0.9 ns of their 2.7 ns budget. The cells' fanout limit of
# 8 binds the leaves too.
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TAP_CELL = sg13g2_buf_8
export CLOCK_TRUNK_STEP = 400
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
#
# Each tap is then padded (clock_balance.tcl) until its registers arrive with
# the partitions' own, at the clock pin plus the insertion in the partition's
# view: delay cells of about 0.65 ns while more than 0.75 ns is missing, then
# buffers of about 0.1 ns.
export CLOCK_PAD_COARSE_CELL = sg13g2_dlygate4sd3_1
export CLOCK_PAD_COARSE_NS = 0.75
export CLOCK_PAD_FINE_CELL = sg13g2_buf_2
export CLOCK_PAD_FINE_NS = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export CLOCK_INSERTION_LIMIT = 5.1
export CLOCK_SKEW_LIMIT = 0.7

# Partition edge antennas
#
# The partitions' abstract has no antenna areas, so a diode goes beside each
# partition input and each gate that a partition drives after the tree is
# built (partition_antennas.tcl). The check after routing wants one on the
# same net within ANTENNA_REACH of each.
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_REACH = 20

# Global route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/route_adjustment.tcl

# Detailed route, decap and fill cells
#
# Every free site gets decap before detailed routing, so that the router
# keeps clear of its Metal1. Only gaps too narrow for a decap get fill cells.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# Final GDS: the partition's own shapes (rules.mk empties its copies of the
# kit's cells) and the SRAM from the kit
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/riomar_eps/objects/eps_part_own.gds \
  $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# Reports
export SKIP_REPORT_METRICS = 1
