ifndef SCAN_SIM_MK
SCAN_SIM_MK := 1

# SCAN SHIFT SIMULATION
# Kit models without their specify blocks, since the shift needs no timing.
SCAN_SIMULATOR ?= poppy
SCAN_SIM_THREADS ?= 4

# $(call scan_simulate,FILE LIST,PLUSARG FILE,DESIGN,CACHE,LOG)
scan_simulate = $(SCAN_SIMULATOR) sim -f $(1) -f $(2) --top scan_tb +define+SCAN_DUT=$(3) -nospecify \
  --threads $(SCAN_SIM_THREADS) --cache $(4) > $(5) 2>&1

endif
