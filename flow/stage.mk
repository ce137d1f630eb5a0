# One openroad stage of a level, with that level's settings in the environment

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(CONFIG)
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

.PHONY: run
run:
	@mkdir -p $(dir $(LOG))
	openroad -exit -no_init -threads $(NUM_CORES) $(SCRIPT) 2>&1 | tee $(LOG).running
	@mv $(LOG).running $(LOG)
