# sgm_engine ORFS configuration, 125 MHz speed grade (flow variant g125)

# The grade starts from the 117.5 MHz configuration and its hooks, which it
# never edits, and replaces by stage what differs.
G125_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(G125_DIR)/../../flow/config.mk

G125_CONSTRAINTS := $(PROJECT_DIR)/g125/constraints

# Sources from the grade's own design description
G125_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/designs/sgm_engine_125.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(G125_FILES))
export SDC_FILE = $(G125_CONSTRAINTS)/sgm_engine_impl.sdc
export SGM_SDC = $(G125_CONSTRAINTS)/sgm_engine_impl.sdc

include $(G125_DIR)/synth.mk
include $(G125_DIR)/floorplan.mk
include $(G125_DIR)/place.mk
include $(G125_DIR)/cts.mk
include $(G125_DIR)/route.mk
