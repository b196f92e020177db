# SYNTHESIS
define run_synthesis
	gatesyn tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1
endef

# LAYOUT
# $(1) is the stage's name and $(2) its script.
define run_layout
	laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(LOG_DIR)/$(1).log $(2) > /dev/null
endef

# Repair on extracted wires after detailed routing, with laypnr's own command.
export ROUTE_REPAIR_SCRIPT := tools/route_repair.tcl
