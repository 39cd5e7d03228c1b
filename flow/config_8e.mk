include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# EIGHT-ENGINE DERIVATIVE
# The derivative is built and signed off at 709 ps alone, so the constraints
# take the 1.41 GHz budgets.
export CORE_PERIOD = 709
export HUB_DELAY = 285
export TUNNEL_DELAY = 355

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow_8e/synth/$(DESIGN_NAME).v

# FLOORPLAN
# The outline follows the derivative's own synthesis as the five-engine one
# did: the standard cells and the 48 macro footprints at 62% of the core, at
# 2.5:1, snapped to sites and rows, with the five-engine part's core corner
# and margins.
export DIE_AREA = 0 0 466.393 189.184
export CORE_AREA = 2.052 2.160 464.346 187.110
# The column holds the link units of eight engines on a core 23% taller
# than the five-engine one, so it is 2 um wider to keep about the same fill.
export LINK_COLUMN_WIDTH = 14
# The ring pins stand over the 26 um gap between the two middle tile
# columns, at about 0.17 um apart on M5, because the north macros of tiles 1
# and 2 take the rest of an 80 um span.
export RING_PIN_SPAN = 22

# ROUTED REPAIR
# The routed stage and the final report extract the layout from its DEF with
# via resistance, as sign-off does. With those parasitics, hold at FF read
# within 0.6 ps of sign-off on its 300 worst ends of the first layout, so the
# routed stage keeps 1 ps through a hold uncertainty of 9 ps.
export EXTRACT_FROM_DEF = 1
export ECO_HOLD_SLACK_MARGIN = 1
export ECO_HOLD_UNCERTAINTY = 9
