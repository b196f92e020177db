DESIGN := cde_slice
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
RTL_FILES ?= rtl/cde_pkg.sv $(filter-out rtl/cde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# LIBRARIES
SRAM_MASTERS := fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(BUILD_DIR)/views/$(master).lib)
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
    $(LIB_DIR)/asap7sc7p5t_$(group)))
CELL_LIBS_FAST = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib SIMPLE_$(vt)_FF_nldm_211120.lib.gz, \
    $(LIB_DIR)/asap7sc7p5t_$(group)))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

NETLIST := $(BUILD_DIR)/synth.v
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fake.*
PYTHON_EXE ?= python3
SETTINGS ?= flow/settings.tcl

export DESIGN BUILD_DIR THREADS SETTINGS PLATFORM_DIR RTL_FILES CELL_LEFS DONT_USE NETLIST SRAM_MASTERS CELL_GDS GDS_ALLOW_EMPTY
export LIBERTY_SLOW = $(CELL_LIBS) $(SRAM_VIEWS)
export LIBERTY_FAST = $(CELL_LIBS_FAST) $(SRAM_VIEWS)

include tools/flow.mk

.PHONY: pin-order feed-points all synth floorplan scan pdn place cts global-route route finish gds ir early image check-floorplan clean
all: gds

$(BUILD_DIR)/views/%.lib: $(LIB_DIR)/%.lib flow/sram_views.tcl
	@mkdir -p $(dir $@)
	tclsh flow/sram_views.tcl $(dir $@) $<

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(RTL_FILES) constraints/$(DESIGN)_func.sdc tools/synth.tcl $(SRAM_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(run_synthesis)

# LAYOUT
STAGE_INPUTS := $(SETTINGS) flow/setup.tcl constraints/$(DESIGN)_func.sdc

# The final revision's floorplan stage takes the base revision's floorplan instead.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) $(STAGE_INPUTS)
	$(call run_layout,1_floorplan,$(FLOORPLAN_SCRIPT))

scan: $(BUILD_DIR)/2_scan.odb
$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb flow/scan_swap.tcl $(STAGE_INPUTS)
	$(call run_layout,2_scan,flow/scan_swap.tcl)

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_scan.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call run_layout,3_pdn,flow/pdn.tcl)

# The final revision also places spare cells.
PLACE_INPUTS ?=
SPARE_CELLS ?= 0
export SPARE_CELLS
place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl $(PLACE_INPUTS) \
    $(STAGE_INPUTS)
	$(call run_layout,4_place,flow/place.tcl)

# Stages behind the tree time both modes at the slow and fast corners.
CORNER_INPUTS := $(SETTINGS) flow/corners.tcl flow/timing_reports.tcl constraints/$(DESIGN)_func.sdc \
    constraints/$(DESIGN)_shift.sdc

cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/scan_order.tcl flow/scan_trace.tcl $(CORNER_INPUTS)
	$(call run_layout,5_cts,flow/cts.tcl)

global-route: $(BUILD_DIR)/6_global_route.odb
$(BUILD_DIR)/6_global_route.odb: $(BUILD_DIR)/5_cts.odb flow/global_route.tcl $(CORNER_INPUTS)
	$(call run_layout,6_global_route,flow/global_route.tcl)

route: $(BUILD_DIR)/7_route.odb
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/6_global_route.odb flow/route.tcl $(ROUTE_REPAIR_SCRIPT) $(CORNER_INPUTS)
	$(call run_layout,7_route,flow/route.tcl)

# The metal revision's last stage is its ECO on the final revision's routed database.
FINISH_SCRIPT ?= flow/finish.tcl
FINISH_START ?= $(BUILD_DIR)/7_route.odb
finish: $(BUILD_DIR)/8_final.odb
$(BUILD_DIR)/8_final.odb: $(FINISH_START) $(FINISH_SCRIPT) $(SRAM_VIEWS) $(CORNER_INPUTS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	ECO_START=$(FINISH_START) $(call run_layout,8_final,$(FINISH_SCRIPT))

# The SRAM models have no layout, so their cells stay empty in the GDS.
gds: $(BUILD_DIR)/$(DESIGN).gds
$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/8_final.def $@ > $(LOG_DIR)/gds.log 2>&1

# HAND-OFF
# Each corner's timing model is written in a session that holds that corner alone, and each mode is reported in a
# session of its own. The drop report is the sign-off command's, on the workload's activity, so the hand-off
# follows make signoff.
HANDOFF_DIR := $(BUILD_DIR)/handoff
SIGNOFF_DROP := build/signoff/$(notdir $(BUILD_DIR))/ir
.PHONY: handoff handoff-views
handoff: handoff-views final-handoff-views metal-handoff-views slice3-handoff-views slice3-final-handoff-views \
    slice3-metal-handoff-views

handoff-views: $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/$(DESIGN).gds flow/handoff.tcl \
    flow/pin_order.py $(SETTINGS) constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do for mode in func shift; do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(call run_layout,handoff_$${corner}_$$mode,flow/handoff.tcl) || exit 1; \
	done; done
	@test -f $(SIGNOFF_DROP)/VDD.log -a -f $(SIGNOFF_DROP)/VSS.log || { echo "no drop report in $(SIGNOFF_DROP)"; exit 1; }
	sed -n '/IR report/,/^#*$$/p' $(SIGNOFF_DROP)/VDD.log $(SIGNOFF_DROP)/VSS.log > $(HANDOFF_DIR)/$(DESIGN)_ir.rpt
	@grep -q 'Percentage drop' $(HANDOFF_DIR)/$(DESIGN)_ir.rpt || { echo "no drop figure in $(SIGNOFF_DROP)"; exit 1; }
	cp $(BUILD_DIR)/8_final.odb $(HANDOFF_DIR)/$(DESIGN).odb
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(BUILD_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	$(PYTHON_EXE) flow/pin_order.py $(BUILD_DIR)/8_final.def $(HANDOFF_DIR)/$(DESIGN)_pins.csv
	cmp doc/$(DESIGN)_pins.csv $(HANDOFF_DIR)/$(DESIGN)_pins.csv
	ls $(HANDOFF_DIR)

ir: $(BUILD_DIR)/4_place.odb flow/ir.tcl
	IR_STAGE=4_place $(call run_layout,ir,flow/ir.tcl)

# FEED POINTS
# The sign-off command's power sources are the feed points that the drop analysis places on the M9 straps.
FEED_POINTS ?= signoff/feed_points.toml
feed-points: $(BUILD_DIR)/4_place.odb flow/ir.tcl flow/feed_points.py
	IR_STAGE=4_place $(call run_layout,ir,flow/ir.tcl)
	python3 flow/feed_points.py $(BUILD_DIR)/reports $(FEED_POINTS)

# CHECKS
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.def

# The floorplan is judged as placed, before repair, and the scan chains as routed.
check-floorplan: $(BUILD_DIR)/4_place.odb check-chains
	CHECK_DEF=$(BUILD_DIR)/4_place.def openroad -exit -no_init -no_splash -threads $(THREADS) checks/floorplan_check.tcl

.PHONY: check-chains
check-chains: $(BUILD_DIR)/8_final.odb
	CHECK_DEF=$(BUILD_DIR)/8_final.def openroad -exit -no_init -no_splash -threads $(THREADS) checks/scan_chains.tcl

# The pin order for the neighbours is committed. Both revisions must give the same file.
pin-order: $(BUILD_DIR)/8_final.odb flow/pin_order.py
	$(PYTHON_EXE) flow/pin_order.py build/$(DESIGN)/8_final.def doc/$(DESIGN)_pins.csv

IMAGE ?= doc/images/placement.png
image: $(IMAGE)
$(IMAGE): $(BUILD_DIR)/4_place.odb flow/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl
	magick $(BUILD_DIR)/placement_full.png -resize 800x -colors 32 $(IMAGE)

# The final revision's spare clusters over its flops and macros, as placed.
.PHONY: spare-image
spare-image: final flow/spare_picture.py
	python3 flow/spare_picture.py $(FINAL_DIR)/4_place.def $(FINAL_DIR)/spares.svg
	magick $(FINAL_DIR)/spares.svg -resize 800x -colors 16 doc/images/spares.png

# FINAL REVISION
# The frozen base's RTL and bench are copied, the patches of eco/ are applied to the copy, and the copy's netlist
# is laid out by the base's stages in the base's outline, pins, macro placement and power grid.
FINAL_DESIGN := cde_slice_final
FINAL_DIR := build/$(FINAL_DESIGN)
FINAL_SOURCE := $(FINAL_DIR)/source
ECO_PATCHES := eco/estimator.patch eco/bench.patch
BASE_FLOORPLAN := $(FINAL_DIR)/base_floorplan.def
FINAL_MAKE = $(MAKE) BUILD_DIR=$(FINAL_DIR) FLOORPLAN_SCRIPT=flow/final_floorplan.tcl \
    FLOORPLAN_INPUTS=$(BASE_FLOORPLAN) BASE_FLOORPLAN=$(BASE_FLOORPLAN) PLACE_INPUTS=flow/spares.tcl SPARE_CELLS=1 \
    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(FINAL_SOURCE)/design.json'))['files']))")"
export BASE_FLOORPLAN

.PHONY: final-source final final-%
final-source: $(FINAL_SOURCE)/design.json
$(FINAL_SOURCE)/design.json: $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tests/unit/* model/*.py)
	rm -rf $(FINAL_SOURCE)
	mkdir -p $(FINAL_SOURCE)
	cp -r rtl tb model tests design.json $(FINAL_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(FINAL_SOURCE) < $$patch || exit 1; done
	python3 flow/final_design.py $(FINAL_SOURCE)

$(BASE_FLOORPLAN): build/$(DESIGN)/1_floorplan.odb flow/base_floorplan.py
	@mkdir -p $(dir $@)
	python3 flow/base_floorplan.py build/$(DESIGN)/1_floorplan.def $@ $(SRAM_MASTERS)

final: final-source $(BASE_FLOORPLAN)
	$(FINAL_MAKE) gds

# Any stage or check of the final revision, such as final-cts or final-check-floorplan.
final-%: final-source $(BASE_FLOORPLAN)
	$(FINAL_MAKE) $*

# METAL REVISION
# The final revision's sources take the register-map change of eco/ as a copy, synthesized for the equivalence
# checks. The layout is the final revision's routed database changed in the metal layers only.
METAL_DESIGN := cde_slice_metal
METAL_DIR := build/$(METAL_DESIGN)
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := $(ECO_PATCHES) eco/status.patch eco/status_bench.patch
METAL_MAKE = $(MAKE) BUILD_DIR=$(METAL_DIR) FINISH_SCRIPT=flow/metal_eco.tcl FINISH_START=$(FINAL_DIR)/8_final.odb \
    STITCH_LOG=$(FINAL_DIR)/logs/5_cts.log \
    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_SOURCE)/design.json'))['files']))")"

.PHONY: metal-source metal metal-layout metal-%
metal-source: $(METAL_SOURCE)/design.json
$(METAL_SOURCE)/design.json: $(METAL_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tests/unit/* model/*.py)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model tests design.json $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	python3 flow/final_design.py $(METAL_SOURCE)

# The ECO stage and the GDS, which is all that CI builds of the metal revision.
metal-layout: final metal-source
	$(METAL_MAKE) gds

metal: metal-layout
	$(METAL_MAKE) synth

# Any target of the metal revision, such as metal-equiv-final.
metal-%: metal-source
	$(METAL_MAKE) $*

# THREE-ENGINE SLICE
# The derivative for the 64-slice chip. The frozen RTL and bench are copied and patched to three engines and the
# top name cde_slice3, and the copy is laid out by the base's stages with settings of its own, in an outline of its
# own, with spare cells as in the final revision.
SLICE3_DESIGN := cde_slice3
SLICE3_DIR := build/$(SLICE3_DESIGN)
SLICE3_SOURCE := $(SLICE3_DIR)/source
SLICE3_PATCHES := derivative/cde_slice3.patch derivative/cde_slice3_bench.patch
SLICE3_MAKE = $(MAKE) DESIGN=$(SLICE3_DESIGN) BUILD_DIR=$(SLICE3_DIR) SETTINGS=flow/cde_slice3_settings.tcl \
    PLACE_INPUTS=flow/spares.tcl SPARE_CELLS=1 TEST_ROOT=$(SLICE3_SOURCE) FEED_POINTS=signoff/cde_slice3_feed_points.toml \
    IMAGE=doc/images/cde_slice3_placement.png \
    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(SLICE3_SOURCE)/design.json'))['files']))")"

.PHONY: slice3-source slice3 slice3-%
slice3-source: $(SLICE3_SOURCE)/design.json
$(SLICE3_SOURCE)/design.json: $(SLICE3_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tests/unit/* model/*.py) \
    tests/scan/scan_tb.sv tests/xcheck/xcheck_tb.sv
	rm -rf $(SLICE3_SOURCE)
	mkdir -p $(SLICE3_SOURCE)
	cp -r rtl tb model tests design.json $(SLICE3_SOURCE)/
	for patch in $(SLICE3_PATCHES); do patch -s -p1 -d $(SLICE3_SOURCE) < $$patch || exit 1; done
	python3 flow/final_design.py $(SLICE3_SOURCE)

# The final revision reads this floorplan, so it is built here once for both. Only the slice's own make has this
# rule, because a make of the derivative passes its variables on to any make that it starts.
ifeq ($(DESIGN),cde_slice)
$(SLICE3_DIR)/1_floorplan.odb: slice3-source
	$(SLICE3_MAKE) floorplan
endif

slice3: slice3-source $(SLICE3_DIR)/1_floorplan.odb
	$(SLICE3_MAKE) gds

# Any stage or check of the three-engine slice, such as slice3-place or slice3-check-floorplan.
slice3-%: slice3-source
	$(SLICE3_MAKE) $*

# FINAL REVISION OF THE THREE-ENGINE SLICE
# The final drop at three engines. The frozen RTL and bench are copied and take the estimator's patches and the
# derivative's, the estimator's first, because the derivative's patch renames the top file that the estimator's
# patch edits. The copy's netlist is laid out by the base's stages with the derivative's settings, inside the
# derivative's floorplan, with spares placed again. Its last stage gives a buffer back to any port that the tree
# stage's repair left wired straight to logic, on the routed database, then fills and writes the final views.
SLICE3_FINAL_DESIGN := cde_slice3_final
SLICE3_FINAL_DIR := build/$(SLICE3_FINAL_DESIGN)
SLICE3_FINAL_SOURCE := $(SLICE3_FINAL_DIR)/source
SLICE3_FINAL_PATCHES := eco/estimator.patch derivative/cde_slice3.patch eco/bench.patch derivative/cde_slice3_bench.patch
SLICE3_FLOORPLAN := $(SLICE3_FINAL_DIR)/base_floorplan.def
SLICE3_FINAL_MAKE = $(MAKE) DESIGN=$(SLICE3_DESIGN) BUILD_DIR=$(SLICE3_FINAL_DIR) SETTINGS=flow/cde_slice3_settings.tcl \
    FLOORPLAN_SCRIPT=flow/final_floorplan.tcl FLOORPLAN_INPUTS=$(SLICE3_FLOORPLAN) BASE_FLOORPLAN=$(SLICE3_FLOORPLAN) \
    PLACE_INPUTS=flow/spares.tcl SPARE_CELLS=1 FINISH_SCRIPT=flow/port_eco.tcl TEST_ROOT=$(SLICE3_FINAL_SOURCE) \
    FEED_POINTS=signoff/cde_slice3_feed_points.toml IMAGE=doc/images/cde_slice3_final_placement.png \
    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(SLICE3_FINAL_SOURCE)/design.json'))['files']))")"

.PHONY: slice3-final-source slice3-final slice3-final-%
slice3-final-source: $(SLICE3_FINAL_SOURCE)/design.json
$(SLICE3_FINAL_SOURCE)/design.json: $(SLICE3_FINAL_PATCHES) design.json $(RTL_FILES) \
    $(wildcard tb/*.sv tests/unit/* model/*.py) tests/scan/scan_tb.sv tests/xcheck/xcheck_tb.sv
	rm -rf $(SLICE3_FINAL_SOURCE)
	mkdir -p $(SLICE3_FINAL_SOURCE)
	cp -r rtl tb model tests design.json $(SLICE3_FINAL_SOURCE)/
	for patch in $(SLICE3_FINAL_PATCHES); do patch -s -p1 -d $(SLICE3_FINAL_SOURCE) < $$patch || exit 1; done
	python3 flow/final_design.py $(SLICE3_FINAL_SOURCE)

# Inside the final revision's own make, the slice's rule for the base floorplan makes the same file.
ifeq ($(DESIGN),cde_slice)
$(SLICE3_FLOORPLAN): $(SLICE3_DIR)/1_floorplan.odb flow/base_floorplan.py
	@mkdir -p $(dir $@)
	python3 flow/base_floorplan.py $(SLICE3_DIR)/1_floorplan.def $@ $(SRAM_MASTERS)
endif

slice3-final: slice3-final-source $(SLICE3_FLOORPLAN)
	$(SLICE3_FINAL_MAKE) gds

# Any stage or check of the three-engine slice's final revision, such as slice3-final-cts.
slice3-final-%: slice3-final-source $(SLICE3_FLOORPLAN)
	$(SLICE3_FINAL_MAKE) $*

# METAL REVISION OF THE THREE-ENGINE SLICE
# The sideband enable. The final revision's sources take the patches of eco/ for the change on a copy, which is laid
# out anew as the final revision is, inside the three-engine slice's floorplan with spares. The metal-only ECO of
# flow/metal3_eco.tcl ran on the final revision's routed database of release 1.4 and is not part of this build.
SLICE3_METAL_DESIGN := cde_slice3_metal
SLICE3_METAL_DIR := build/$(SLICE3_METAL_DESIGN)
SLICE3_METAL_SOURCE := $(SLICE3_METAL_DIR)/source
SLICE3_METAL_PATCHES := $(SLICE3_FINAL_PATCHES) eco/sideband.patch eco/sideband_bench.patch eco/sideband_unit.patch
SLICE3_METAL_MAKE = $(MAKE) DESIGN=$(SLICE3_DESIGN) BUILD_DIR=$(SLICE3_METAL_DIR) SETTINGS=flow/cde_slice3_settings.tcl \
    FLOORPLAN_SCRIPT=flow/final_floorplan.tcl FLOORPLAN_INPUTS=$(SLICE3_FLOORPLAN) BASE_FLOORPLAN=$(SLICE3_FLOORPLAN) \
    PLACE_INPUTS=flow/spares.tcl SPARE_CELLS=1 FINISH_SCRIPT=flow/port_eco.tcl TEST_ROOT=$(SLICE3_METAL_SOURCE) \
    FEED_POINTS=signoff/cde_slice3_feed_points.toml IMAGE=$(SLICE3_METAL_DIR)/placement.png \
    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(SLICE3_METAL_SOURCE)/design.json'))['files']))")"

.PHONY: slice3-metal-source slice3-metal slice3-metal-layout slice3-metal-%
slice3-metal-source: $(SLICE3_METAL_SOURCE)/design.json
$(SLICE3_METAL_SOURCE)/design.json: $(SLICE3_METAL_PATCHES) design.json $(RTL_FILES) \
    $(wildcard tb/*.sv tests/unit/* model/*.py) tests/scan/scan_tb.sv tests/xcheck/xcheck_tb.sv
	rm -rf $(SLICE3_METAL_SOURCE)
	mkdir -p $(SLICE3_METAL_SOURCE)
	cp -r rtl tb model tests design.json $(SLICE3_METAL_SOURCE)/
	for patch in $(SLICE3_METAL_PATCHES); do patch -s -p1 -d $(SLICE3_METAL_SOURCE) < $$patch || exit 1; done
	python3 flow/final_design.py $(SLICE3_METAL_SOURCE)

# The layout to GDS.
slice3-metal-layout: slice3-metal-source $(SLICE3_FLOORPLAN)
	$(SLICE3_METAL_MAKE) gds

slice3-metal: slice3-metal-layout

# Any stage or check of the metal revision, such as slice3-metal-equiv-final.
slice3-metal-%: slice3-metal-source $(SLICE3_FLOORPLAN)
	$(SLICE3_METAL_MAKE) $*

clean:
	rm -rf $(BUILD_DIR) $(FINAL_DIR) $(METAL_DIR) $(SLICE3_DIR) $(SLICE3_FINAL_DIR) $(SLICE3_METAL_DIR)

include tests/test.mk
