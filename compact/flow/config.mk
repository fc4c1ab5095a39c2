# The compact derivative starts from the 1 GHz grade's settings, which start
# from release 1.0's: the same grid, scan, clock tree, repair and routing.
# What differs is below: the outline, the macro and pin plan, the spare set,
# and the MMU clock branch, which 850 MHz does not need.
include $(dir $(lastword $(MAKEFILE_LIST)))../../grade_1ghz/flow/config.mk

export COMPACT_FLOW_DIR = $(PROJECT_DIR)/compact/flow

# outline: derived by compact/flow/floorplan.tcl at 60% of cells, spare
# cells and macros, 1.5:1 (KLADNO-CES floorplan, Compact derivative), and
# written here from that derivation on the netlist of revision C at 850 MHz
# (7,721.6 um2 of standard cells, 76.8 um2 of spare cells, 17,224.0 um2 of
# macros): a 250.128 x 166.860 um core at 59.95%
export CORE_AREA = 2.052 2.160 252.180 169.020
export DIE_AREA = 0 0 254.232 171.180
export FLOORPLAN_UTILISATION = 60

# macro and pin plan; the semaphore pair's channel takes what the aligned
# queue rows leave, at least COMPACT_SEM_CHANNEL_MIN um
export COMPACT_SEM_CHANNEL_MIN = 5.0
export PRE_FLOORPLAN_TCL = $(COMPACT_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(COMPACT_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_FLOW_DIR)/macros.tcl
COMPACT_GEOMETRY = $(COMPACT_FLOW_DIR)/geometry.tcl $(COMPACT_FLOW_DIR)/spare_set.tcl $(FLOW_DIR)/geometry.tcl \
  $(COMPACT_FLOW_DIR)/config.mk
$(STAGE_RESULTS)/2_1_floorplan.odb: $(COMPACT_FLOW_DIR)/floorplan.tcl $(COMPACT_FLOW_DIR)/pins.tcl $(COMPACT_GEOMETRY)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(COMPACT_FLOW_DIR)/macros.tcl $(COMPACT_GEOMETRY)

# power grid: release 1.0's, with the macro grid's halo 1 um inside the
# rows' halo, so that the core's straps reach the lowest rail above a macro
export COMPACT_MACRO_GRID_HALO = 1.5
export PDN_TCL = $(COMPACT_FLOW_DIR)/pdn.tcl
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(COMPACT_FLOW_DIR)/pdn.tcl $(COMPACT_GEOMETRY)

# spare-cell islands after global placement
export POST_GLOBAL_PLACE_TCL = $(COMPACT_FLOW_DIR)/global_place.tcl
export COMPACT_SPARE_FLOPS = 2
$(STAGE_RESULTS)/3_3_place_gp.odb: $(COMPACT_FLOW_DIR)/global_place.tcl $(COMPACT_FLOW_DIR)/spare_cells.tcl \
  $(COMPACT_FLOW_DIR)/spare_set.tcl

# after the tree: scan chains by clock leaf, no MMU branch
export MMU_CLOCK_LEAD = 0
export POST_CTS_TCL = $(COMPACT_FLOW_DIR)/post_cts.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(COMPACT_FLOW_DIR)/post_cts.tcl

# the held fault queue registers are released before the scan swap
export POST_FLOORPLAN_TCL = $(COMPACT_FLOW_DIR)/scan_swap.tcl
$(STAGE_RESULTS)/2_1_floorplan.odb: $(COMPACT_FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_swap.tcl
