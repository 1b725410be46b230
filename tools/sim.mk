POPPY ?= poppy
FOUR_STATE_DIR ?= build/tb/four-state
FOUR_STATE_THREADS ?= 4
PLUSARGS ?= +test=basic +period_ns=0.909
LOG ?= $(FOUR_STATE_DIR)/logs/run.log

.PHONY: four-state-run
four-state-run:
	@mkdir -p $(FOUR_STATE_DIR)/cache $(dir $(LOG))
	$(POPPY) sim -f tb/files.f --top mcr_tb --timescale 1ns/1ps --threads $(FOUR_STATE_THREADS) \
	  --cache $(FOUR_STATE_DIR)/cache $(PLUSARGS) > $(LOG) 2>&1
