# Floorplan
# Frozen outline: 52% starting utilization of the synthesis at RTL freeze, width 1.5 times height
export TGR_UTILIZATION = 52
export TGR_DIE_WIDTH = 257.58
export TGR_DIE_HEIGHT = 171.72
# Core insets: 2.16 um is 8 rows and 45 M4 pitches, 0.54 um two rows
export TGR_CORE_INSET_SOUTH = 2.16
export TGR_CORE_INSET_NORTH = 0.54
export TGR_CHANNEL_WIDTH = 10
export TGR_CORRIDOR_WIDTH = 22
export PRE_FLOORPLAN_TCL = $(TGR_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TGR_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TGR_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAPCELL_TCL = $(TGR_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(TGR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(TGR_ROOT)/flow/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
