# TESTS
# make test runs what CI runs, in four lanes side by side. The layout lane builds the slice's three revisions
# through detailed routing and GDS, then runs the floorplan check, the early sign-off on each placed DEF, the gate,
# the comparison of the revisions' macros and grid, and the project's own checks. The logic lane runs the model, the
# unit benches and the sign-off command's function checks of the three revisions. The third lane does both for the
# three-engine slice and the fourth for its final and metal revisions. THREADS and SIGNOFF_JOBS share the machine
# between the lanes.
SIGNOFF_JOBS ?= 8

.PHONY: test test-layout test-logic test-model test-unit test-function test-flow test-checks test-final \
    test-final-layout test-final-function flows test-slice3 test-slice3-final

test:
	$(MAKE) final-source metal-source slice3-source slice3-final-source slice3-metal-source
	$(MAKE) -j 4 test-layout test-logic test-slice3 test-slice3-final
	@echo "4 passed, 0 failed"

test-layout:
	$(MAKE) flows
	$(MAKE) test-flow
	$(MAKE) test-checks
	$(MAKE) test-final-layout
	$(MAKE) test-metal-layout

test-logic:
	$(MAKE) test-model
	$(MAKE) test-unit
	$(MAKE) test-function
	$(MAKE) test-final-function
	$(MAKE) test-metal-function

# Both revisions' layouts run side by side once the base floorplan stands.
flows:
	$(MAKE) floorplan
	$(MAKE) -j 2 gds final

test-model:
	python3 model/test_model.py
	python3 model/test_estimator.py
	python3 model/gen_cases.py --check
	python3 model/snr.py --blocks 60

test-unit:
	sh tests/unit/run_transforms.sh
	sh tests/unit/run_engine.sh
	sh tests/unit/run_infrastructure.sh

test-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

test-flow: gds
	$(MAKE) check-floorplan
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early
	python3 checks/flow_gate.py $(LOG_DIR)/4_place.log $(LOG_DIR)/7_route.log $(LOG_DIR)/8_final.log \
	    $(BUILD_DIR)/reports/route_wiring.rpt

# PROJECT CHECKS
# Scan shift through every chain, four-state outputs after reset, and equivalence of the synthesized and the last
# netlist with the RTL. NETLIST_FINAL can name another netlist, such as the placed one.
CHECK_DIR := $(BUILD_DIR)/checks
PLACED_NETLIST := $(CHECK_DIR)/netlist/4_place.v
NETLIST_FINAL ?= $(BUILD_DIR)/final.v
# The three-engine slice runs the benches of its patched copy, named by TEST_ROOT.
TEST_ROOT ?= .
XCHECK_FILES = $(TEST_ROOT)/tests/xcheck/xcheck_tb.sv $(RTL_FILES) $(TEST_ROOT)/tests/unit/sram_clock_gate_cell.v \
    $(sort $(wildcard $(TEST_ROOT)/tb/models/*.v))

.PHONY: check-scan check-x equiv equiv-synth equiv-final check-clocks

test-checks: check-scan check-x equiv check-clocks

$(BUILD_DIR)/final.v: $(BUILD_DIR)/8_final.odb ;

$(PLACED_NETLIST): $(BUILD_DIR)/4_place.odb checks/write_netlist.tcl
	@mkdir -p $(dir $@)
	$(call write_netlist,$<,$@)

# The chains are read from the tree stage's log. The metal revision keeps the final revision's chains.
STITCH_LOG ?= $(LOG_DIR)/5_cts.log
check-scan: $(NETLIST_FINAL) $(TEST_ROOT)/tests/scan/prepare.py $(TEST_ROOT)/tests/scan/scan_tb.sv
	python3 $(TEST_ROOT)/tests/scan/prepare.py $(NETLIST_FINAL) $(STITCH_LOG) $(CHECK_DIR)/scan
	$(call simulate,scan_tb,-f $(CHECK_DIR)/scan/scan.f,$(CHECK_DIR)/scan/scan.log)
	@grep -E '(PASS|FAIL) chain' $(CHECK_DIR)/scan/scan.log
	@grep -qx '16 passed, 0 failed' $(CHECK_DIR)/scan/scan.log

check-x: $(XCHECK_FILES)
	@mkdir -p $(CHECK_DIR)/xcheck
	$(call simulate,xcheck_tb,$(XCHECK_FILES),$(CHECK_DIR)/xcheck/xcheck.log)
	@grep '^xcheck: ' $(CHECK_DIR)/xcheck/xcheck.log
	@grep -qx 'xcheck: passed' $(CHECK_DIR)/xcheck/xcheck.log

equiv: equiv-synth equiv-final

equiv-synth: $(BUILD_DIR)/synth.v
	$(call prove_equivalence,$(CHECK_DIR)/equiv/synth,$(BUILD_DIR)/synth.v)

# A metal fix's spare flops take the names of the registers they implement in a copy of the netlist, so that the
# proof pairs them with the RTL's.
NAMED_NETLIST := $(CHECK_DIR)/netlist/final_named.v
$(NAMED_NETLIST): $(BUILD_DIR)/final.v checks/register_names.py
	@mkdir -p $(dir $@)
	python3 checks/register_names.py $< $(LOG_DIR)/8_final.log $@

EQUIV_NETLIST ?= $(NETLIST_FINAL)
equiv-final: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	$(call prove_equivalence,$(CHECK_DIR)/equiv/final,$(EQUIV_NETLIST),scan)

# CLOCK TREES
check-clocks: $(BUILD_DIR)/8_final.odb checks/clock_report.tcl
	$(call run_layout,clock_report,checks/clock_report.tcl)
	@grep -E "^clock |^FAIL|^CLOCK REPORT" $(LOG_DIR)/clock_report.log

# FINAL REVISION
# The final revision's bench, its early sign-off, the gate, the comparison of its macros and grid with the
# base's, the estimator's unit bench and equivalence of its last netlist. Its coverage, mutants and the rest of the
# own checks run in make signoff.
test-final: test-final-layout test-final-function

test-final-layout: final
	$(FINAL_MAKE) check-floorplan
	signoff run signoff/$(FINAL_DESIGN).toml --early $(FINAL_DIR)/4_place.def -j $(SIGNOFF_JOBS) \
	    --out build/signoff/final_early
	python3 checks/flow_gate.py $(FINAL_DIR)/logs/4_place.log $(FINAL_DIR)/logs/7_route.log $(FINAL_DIR)/logs/8_final.log \
	    $(FINAL_DIR)/reports/route_wiring.rpt
	python3 checks/same_grid.py $(BUILD_DIR)/8_final.def $(FINAL_DIR)/8_final.def
	$(FINAL_MAKE) equiv-final

test-final-function: final-source
	signoff run signoff/$(FINAL_DESIGN).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/final_function
	sh $(FINAL_SOURCE)/tests/unit/run_estimator.sh

# METAL REVISION
# CI runs the ECO stage on the final revision's routed database, the gate on its log, its scan chains, the
# comparison of its macros and grid with the final revision's, and the sign-off command's function checks.
.PHONY: test-metal-layout test-metal-function
test-metal-layout: metal-layout
	$(METAL_MAKE) check-chains
	python3 checks/flow_gate.py $(METAL_DIR)/logs/8_final.log $(METAL_DIR)/reports/metal_wiring.rpt
	python3 checks/same_grid.py $(FINAL_DIR)/8_final.def $(METAL_DIR)/8_final.def

test-metal-function: metal-source
	signoff run signoff/$(METAL_DESIGN).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/metal_function
	sh $(METAL_SOURCE)/tests/unit/run_infrastructure.sh

# THREE-ENGINE SLICE
# Its layout through detailed routing and GDS, the floorplan check, the early sign-off on its placed DEF, the gate,
# the sign-off command's function checks and equivalence of its routed netlist.
test-slice3: slice3
	$(SLICE3_MAKE) check-floorplan
	signoff run signoff/$(SLICE3_DESIGN).toml --early $(SLICE3_DIR)/4_place.def -j $(SIGNOFF_JOBS) \
	    --out build/signoff/slice3_early
	python3 checks/flow_gate.py --design $(SLICE3_DESIGN) $(SLICE3_DIR)/logs/4_place.log $(SLICE3_DIR)/logs/7_route.log \
	    $(SLICE3_DIR)/logs/8_final.log $(SLICE3_DIR)/reports/route_wiring.rpt
	signoff run signoff/$(SLICE3_DESIGN).toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out build/signoff/slice3_function
	$(SLICE3_MAKE) equiv-final

# FINAL REVISION OF THE THREE-ENGINE SLICE
# Its layout through detailed routing and GDS inside the three-engine slice's floorplan, the floorplan check, the
# early sign-off on its placed DEF, the gate, the comparison of its macros and grid with the slice's, the sign-off
# command's function checks and equivalence of its routed netlist. The estimator's unit bench runs in the logic lane
# on the final revision's copy, whose estimator module is the same file.
test-slice3-final: slice3-final slice3
	$(SLICE3_FINAL_MAKE) check-floorplan
	signoff run signoff/$(SLICE3_FINAL_DESIGN).toml --early $(SLICE3_FINAL_DIR)/4_place.def -j $(SIGNOFF_JOBS) \
	    --out build/signoff/slice3_final_early
	python3 checks/flow_gate.py --design $(SLICE3_FINAL_DESIGN) $(SLICE3_FINAL_DIR)/logs/4_place.log \
	    $(SLICE3_FINAL_DIR)/logs/7_route.log $(SLICE3_FINAL_DIR)/logs/8_final.log $(SLICE3_FINAL_DIR)/reports/route_wiring.rpt \
	    $(SLICE3_FINAL_DIR)/reports/port_eco_wiring.rpt
	python3 checks/same_grid.py $(SLICE3_DIR)/8_final.def $(SLICE3_FINAL_DIR)/8_final.def
	signoff run signoff/$(SLICE3_FINAL_DESIGN).toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out build/signoff/slice3_final_function
	$(SLICE3_FINAL_MAKE) equiv-final
	$(MAKE) test-slice3-metal

# METAL REVISION OF THE THREE-ENGINE SLICE
# Its layout through detailed routing and GDS inside the three-engine slice's floorplan, its scan chains, the gate,
# the comparison of its macros and grid with the slice's, the sign-off command's function checks and the copy's
# infrastructure unit benches, SIDEBAND among them. Equivalence of its routed netlist runs in make signoff, to keep CI
# near half an hour.
.PHONY: test-slice3-metal
test-slice3-metal: slice3-metal-layout
	$(SLICE3_METAL_MAKE) check-chains
	python3 checks/flow_gate.py --design $(SLICE3_METAL_DESIGN) $(SLICE3_METAL_DIR)/logs/4_place.log \
	    $(SLICE3_METAL_DIR)/logs/7_route.log $(SLICE3_METAL_DIR)/logs/8_final.log $(SLICE3_METAL_DIR)/reports/route_wiring.rpt \
	    $(SLICE3_METAL_DIR)/reports/port_eco_wiring.rpt
	python3 checks/same_grid.py $(SLICE3_DIR)/8_final.def $(SLICE3_METAL_DIR)/8_final.def
	signoff run signoff/$(SLICE3_METAL_DESIGN).toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out build/signoff/slice3_metal_function
	sh $(SLICE3_METAL_SOURCE)/tests/unit/run_infrastructure.sh

# SIGN-OFF
# The whole sign-off of the six designs: the layouts to GDS from committed files, the comparison of the rebuilt
# layouts with the digests of the repaired layouts in runs/repair_layouts.txt, the sign-off command in full on each, then the project's own checks. It
# runs outside CI. Memory sets the schedule: a two-engine sign-off took up to 19.6 GB at 6 jobs and 18.4 GB at 4
# (runs mem-slice-6 and mem-slice-4), a three-engine one 31.9 to 34.3 GB at 6 (signoff-38 to signoff-40), and the
# machine has 50.7 GB (47.2 GiB). Two two-engine sign-offs side by side reached 47.9 GB in use in the release run
# release-1, too close to that, so every sign-off runs alone; only the base revision's overlaps the three-engine
# layouts, which end early in it. The three-engine sign-offs run last, one after the other, with
# the release bars, since nothing of those designs is pending. The release bars refuse any pending row, so the
# slice's revisions, whose mutant row is pending, keep the normal run. No run here writes runs/signoff.csv: the
# command takes a record only in a run of its own, and every sign-off below holds its design's figures to the
# committed file.
SIGNOFF_FULL_JOBS ?= 6
REPAIR_LAYOUTS := runs/repair_layouts.txt

.PHONY: signoff signoff-two-engines signoff-slice-base signoff-slice-final signoff-slice-metal slice3-layouts \
    signoff-three-engines
signoff:
	$(MAKE) -j 2 signoff-two-engines slice3-layouts
	$(MAKE) signoff-three-engines

slice3-layouts: slice3 slice3-final slice3-metal

# The base revision's sign-off runs beside the three-engine layouts, then the final and metal revisions' one after
# the other.
signoff-two-engines: gds final metal
	python3 checks/layout_digest.py check $(REPAIR_LAYOUTS) $(DESIGN)=$(BUILD_DIR)/8_final.def \
	    $(FINAL_DESIGN)=$(FINAL_DIR)/8_final.def $(METAL_DESIGN)=$(METAL_DIR)/8_final.def
	$(MAKE) signoff-slice-base
	$(MAKE) signoff-slice-final
	$(MAKE) signoff-slice-metal

signoff-slice-base:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_FULL_JOBS)
	$(MAKE) check-floorplan test-checks
	python3 checks/flow_gate.py $(LOG_DIR)/4_place.log $(LOG_DIR)/7_route.log $(LOG_DIR)/8_final.log \
	    $(BUILD_DIR)/reports/route_wiring.rpt

signoff-slice-final:
	signoff run signoff/$(FINAL_DESIGN).toml -j $(SIGNOFF_FULL_JOBS)
	$(FINAL_MAKE) check-floorplan test-checks
	python3 checks/flow_gate.py $(FINAL_DIR)/logs/4_place.log $(FINAL_DIR)/logs/7_route.log $(FINAL_DIR)/logs/8_final.log \
	    $(FINAL_DIR)/reports/route_wiring.rpt
	python3 checks/same_grid.py $(BUILD_DIR)/8_final.def $(FINAL_DIR)/8_final.def

signoff-slice-metal:
	signoff run signoff/$(METAL_DESIGN).toml -j $(SIGNOFF_FULL_JOBS)
	$(METAL_MAKE) check-chains test-checks
	python3 checks/flow_gate.py $(METAL_DIR)/logs/8_final.log $(METAL_DIR)/reports/metal_wiring.rpt
	python3 checks/same_grid.py $(FINAL_DIR)/8_final.def $(METAL_DIR)/8_final.def

signoff-three-engines: slice3-layouts
	python3 checks/layout_digest.py check $(REPAIR_LAYOUTS) $(SLICE3_DESIGN)=$(SLICE3_DIR)/8_final.def \
	    $(SLICE3_FINAL_DESIGN)=$(SLICE3_FINAL_DIR)/8_final.def $(SLICE3_METAL_DESIGN)=$(SLICE3_METAL_DIR)/8_final.def
	signoff run signoff/$(SLICE3_DESIGN).toml -j $(SIGNOFF_FULL_JOBS) --release
	$(SLICE3_MAKE) check-floorplan test-checks
	python3 checks/flow_gate.py --design $(SLICE3_DESIGN) $(SLICE3_DIR)/logs/4_place.log $(SLICE3_DIR)/logs/7_route.log \
	    $(SLICE3_DIR)/logs/8_final.log $(SLICE3_DIR)/reports/route_wiring.rpt
	signoff run signoff/$(SLICE3_FINAL_DESIGN).toml -j $(SIGNOFF_FULL_JOBS) --release
	$(SLICE3_FINAL_MAKE) check-floorplan test-checks
	python3 checks/flow_gate.py --design $(SLICE3_FINAL_DESIGN) $(SLICE3_FINAL_DIR)/logs/4_place.log \
	    $(SLICE3_FINAL_DIR)/logs/7_route.log $(SLICE3_FINAL_DIR)/logs/8_final.log $(SLICE3_FINAL_DIR)/reports/route_wiring.rpt \
	    $(SLICE3_FINAL_DIR)/reports/port_eco_wiring.rpt
	python3 checks/same_grid.py $(SLICE3_DIR)/8_final.def $(SLICE3_FINAL_DIR)/8_final.def
	signoff run signoff/$(SLICE3_METAL_DESIGN).toml -j $(SIGNOFF_FULL_JOBS) --release
	$(SLICE3_METAL_MAKE) check-floorplan test-checks
	python3 checks/flow_gate.py --design $(SLICE3_METAL_DESIGN) $(SLICE3_METAL_DIR)/logs/4_place.log \
	    $(SLICE3_METAL_DIR)/logs/7_route.log $(SLICE3_METAL_DIR)/logs/8_final.log $(SLICE3_METAL_DIR)/reports/route_wiring.rpt \
	    $(SLICE3_METAL_DIR)/reports/port_eco_wiring.rpt
	python3 checks/same_grid.py $(SLICE3_DIR)/8_final.def $(SLICE3_METAL_DIR)/8_final.def
