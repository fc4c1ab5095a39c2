# The deep-queue derivative starts from the low-power derivative's settings,
# which start from the compact derivative's: the same power grid, spare
# set, scan, clock tree, repair and macro clock gates. What differs is
# below: the queue macro, the outline and the macro and pin plan.
include $(dir $(lastword $(MAKEFILE_LIST)))../../lp/flow/config.mk

export DEEP_FLOW_DIR = $(PROJECT_DIR)/deep/flow

# the queues in fakeram7_256x256 macros
export MACRO_MASTERS = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeram_256x64

# outline: derived by the compact derivative's floorplan step at 52% of
# cells, spare cells and macros, 1.5:1 (KLADNO-CES floorplan, Deep-queue
# derivative), and written here from that derivation on the derivative's
# netlist (7,753.3 um2 of standard cells, 76.8 um2 of spare cells,
# 27,119.2 um2 of macros): a 317.520 x 211.680 um core at 52.00%
export CORE_AREA = 2.052 2.160 319.572 213.840
export DIE_AREA = 0 0 321.624 216.000
export FLOORPLAN_UTILISATION = 52

# macro and pin plan: the TLB macros at the two ends of the west edge, the
# queue rows DEEP_WEST_LOGIC um east of them, the semaphore and count pairs
# flush east
export DEEP_WEST_LOGIC = 30.0
export IO_CONSTRAINTS = $(DEEP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DEEP_FLOW_DIR)/macros.tcl
DEEP_GEOMETRY = $(DEEP_FLOW_DIR)/geometry.tcl $(DEEP_FLOW_DIR)/config.mk $(COMPACT_GEOMETRY)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(DEEP_FLOW_DIR)/pins.tcl $(DEEP_GEOMETRY)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(DEEP_FLOW_DIR)/macros.tcl $(DEEP_GEOMETRY)

# Clock tree: a skew bound of 35 ps in place of 25. With 25 the tree builder
# took the register gates' branches down to leaves of 13 registers (the
# low-power derivative: 1,320 clock buffers, 1,073 of them behind the 112
# register gates, against the compact's 799 and 562 with the same settings;
# scripts/clock_tree_report.py). On this placement the builder made 1,351
# clock buffers and 941 hold buffers at 25, and 835 and 791 at 35, with
# 22.3 against 15.8 ps of setup slack and 27.4 against 24.3 ps of register
# skew at SS after the post-tree repair (KLADNO-CES floorplan, Deep-queue
# derivative, Clock tree).
export CTS_ARGS = -buf_list $(CLOCK_TREE_BUFFER) -root_buf $(CLOCK_TREE_BUFFER) -max_skew 35 -latency_as_skew
$(STAGE_RESULTS)/4_1_cts.odb: $(DEEP_FLOW_DIR)/config.mk
