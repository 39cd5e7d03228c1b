PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = tranas_u3a
export DESIGN_NICKNAME = tranas_u3a
export PLATFORM = asap7

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export SRAM_MACROS = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The platform
# assigns this variable, so the Makefile passes it on make's command line.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SPEED GRADE
# One layout serves both grades, so it is built at the faster one. The
# constraints read these values in ps.
export CORE_PERIOD = 667
export HUB_DELAY = 266.8
export TUNNEL_DELAY = 333.5

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/common.sdc

# FLOORPLAN
# The outline was frozen with the RTL and no longer follows the synthesized
# area. The core box is the one that 62% utilization, a 0.4 aspect ratio and a
# 2 um margin gave at the freeze, snapped to sites and rows, so that the macro,
# pin and fence scripts place as before.
export DIE_AREA = 0 0 379.885 154.354
export CORE_AREA = 2.052 2.160 377.838 152.280
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# The placer leaves most of a wide fence empty. With a 20 um link column and
# 10 um port strips the placed WNS was -149 ps, with 12 and 5 um it was -72 ps.
export LINK_COLUMN_WIDTH = 12
export PORT_FENCE_DEPTH = 5
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export RING_PIN_SPAN = 80
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl
export PLACE_DENSITY = 0.65
export SCAN_CHAIN_MAX = 900

# CLOCK TREE
# The tree is built on ideal port budgets. POST_CTS_TCL reads the
# constraints again once the tree stands, so that the budgets count from its
# mean arrival, and only then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
# LVT buffers keep the insertion near 320 ps at the slow corner, which bounds
# what the 5% derates add to skew. A leaf drives at most 24 sinks within
# 20 um, half the pin edge of a data macro.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
# Port registers must stay within 30 ps of the mean arrival. A slew of 70 ps
# at the slow corner keeps clock pins under 60 ps at the typical one.
export CLOCK_MAX_SKEW = 30
export CLOCK_MAX_SLEW = 70
export MACRO_CLOCK_LEAD = 40
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
# Sizes tried for each macro's clock gate when it is hung on the tree
export MACRO_CLOCK_GATES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# Hold repair cures violations only. With a margin of 0 or more it also pads
# ends that already meet hold, which at 667 ps took 1,773 of the 1,924 hold
# cells of the global-route stage. The routed ECO stage repairs to 3 ps on
# extracted parasitics, held by the specification's 8 ps of hold uncertainty
# plus the margin, because sign-off read hold at FF up to 2.2 ps under the
# flow's own figure on scan shift paths in the func mode.
export HOLD_SLACK_MARGIN = -0.1
export ECO_HOLD_SLACK_MARGIN = 3
export ECO_HOLD_UNCERTAINTY = 11
# Hold repair takes setup slack down to the setup margin, often on the shared
# start of a critical path, and sign-off must keep about 11 ps of setup.
export SETUP_SLACK_MARGIN = 15
# Sign-off's extraction read one hold buffer's edge 5% over the slow limit.
export SLEW_MARGIN = 10

# ROUTING
# The hook repairs after reading the constraints on the routed tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_finish.tcl
# Setup usually comes out 20 to 45 ps better after detailed routing than at
# global route, so a global route within 30 ps goes on.
GLOBAL_ROUTE_SETUP_FLOOR = -30

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_finish.tcl
export GDS_ALLOW_EMPTY = fakeram.*
