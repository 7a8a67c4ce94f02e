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

# $(call sim_activity,FILE,SCOPE,FROM_PS): options of a run that writes the
# switching activity of the instance SCOPE (dotted path), arrays included,
# as SAIF from FROM_PS picoseconds to the end of the run
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3) +vcd_arrays
