# The grade starts from the frozen design's settings: the same outline, pins,
# grid, scan and clock tree.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export GRADE_FLOW_DIR = $(PROJECT_DIR)/grade_1ghz/flow
