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

# Opens and unrouted pieces on the routed database, by laypnr's own check.
export WIRING_CHECK_SCRIPT := tools/wiring_check.tcl

# CHECKS
# $(1) is a layout database and $(2) the netlist written from it.
define write_netlist
	NETLIST_DB=$(1) NETLIST_OUT=$(2) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2).log \
	    checks/write_netlist.tcl > /dev/null
endef

# $(1) is the bench's top, $(2) its files and plusargs and $(3) the log. Poppy runs in four states and exits 1
# on an error of the bench.
define simulate
	poppy sim --top $(1) --seed 1 --threads $(THREADS) -nospecify $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

# $(1) is the working folder and $(2) the netlist; $(3) is "scan" for a netlist with stitched chains.
define prove_equivalence
	sh tools/equiv.sh $(1) $(2) $(BUILD_DIR)/synth_stages $(3)
endef
