# Runs one openroad stage with a level's config.mk in its environment.
include $(DESIGN_CONFIG)

export FLOW_DIR := $(dir $(DESIGN_CONFIG))
export PLATFORM_DIR ?= $(ORFS_HOME)/platforms/$(PLATFORM)
export PYTHON_EXE ?= python3

.PHONY: stage
stage:
	mkdir -p $(BUILD_DIR)/logs
	openroad -no_splash -exit -threads $(NUM_CORES) -log $(BUILD_DIR)/logs/$(LOG).log $(SCRIPT)
