# Kostanay-TEP lane partition

export DESIGN_NAME = tep_lane
export DESIGN_NICKNAME = tep_lane
TEP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TEP_ROOT
include $(TEP_ROOT)/flow/common/config.mk

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(TEP_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(TEP_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(TEP_ROOT)/flow/tep_lane/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7272.7

# Floorplan: outline from the synthesized area, then macros, pins and scan flops
export PRE_FLOORPLAN_TCL = $(TEP_ROOT)/flow/tep_lane/outline.tcl
export POST_FLOORPLAN_TCL = $(TEP_ROOT)/flow/tep_lane/floorplan.tcl
export TAPCELL_TCL = $(TEP_ROOT)/flow/tep_lane/rows.tcl
export PDN_TCL = $(TEP_ROOT)/flow/tep_lane/pdn.tcl
export POST_PDN_TCL = $(TEP_ROOT)/flow/common/check_supplies.tcl

# Placement. A density of 0.60 leaves the resizer and the clock tree room.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TEP_ROOT)/flow/tep_lane/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(TEP_ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TEP_ROOT)/flow/common/connect_supplies.tcl

# Clock tree: the SDC is read again once the tree is built, so that the port
# budgets count from the registers' mean clock arrival
export TEP_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TEP_ROOT)/flow/common/post_cts.tcl

# Hold repair aims 0.15 ns over the limit at every stage. With 0.05 ns, the raw
# ring's read address reached its macro 0.034 ns too early at the fast corner
# once the routed lane was extracted.
export HOLD_SLACK_MARGIN = 0.15

# The recovery variant (LANE_VARIANT=recovery) tries the cell and power
# recovery of the specification's Sizing section (runs/lane_13_14_recovery.rst):
# tie cells shared between nearby inputs once the cells are placed
# (flow/common/share_ties.tcl), leaf clock buffers sized to their eight flops
# (sg13g2_buf_8: sg13g2_buf_4 missed setup by 0.078 ns in lane run 14), and hold
# repaired with the common margin of 0.05 ns on every path but the SRAMs'
# inputs, which get 0.15 ns of their own (flow/common/sram_hold.tcl). Lane run
# 15 passed every check but the record at 24.30 mW; the base flow does not use it.
ifeq ($(FLOW_VARIANT),recovery)
export POST_DETAIL_PLACE_TCL = $(TEP_ROOT)/flow/common/place_finish.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.05
export TEP_SRAM_HOLD_MARGIN = 0.15
endif

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TEP_ROOT)/flow/tep_lane/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TEP_ROOT)/flow/tep_lane/route_antennas.tcl
