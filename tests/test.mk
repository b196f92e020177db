# TESTS
# make test runs what CI runs: model, unit benches, the sign-off command's function checks, the flow through
# detailed routing and GDS, the project's own checks on the layout, and the early sign-off on the placed DEF.
SIGNOFF_JOBS ?= 8

.PHONY: test test-model test-unit test-function test-flow

test: test-model test-unit test-function test-flow
	@echo "4 passed, 0 failed"

test-model:
	python3 model/test_model.py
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
	python3 checks/flow_gate.py $(LOG_DIR)/4_place.log $(LOG_DIR)/7_route.log $(LOG_DIR)/8_final.log
