SIM_EXE ?= poppy
SIM_SEED ?= 1

# cells of a netlist run without their specify blocks, whose delays are all
# zero in the kit's models
SIM_NETLIST_OPTIONS := -nospecify

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS): one four-state run, compiled
# and run at once; the exit status is that of the run
define simulate
	$(SIM_EXE) sim -f $(1) --top $(2) --threads $(THREADS) --seed $(SIM_SEED) $(4) > $(3) 2>&1
endef
