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
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ*

NETLIST := $(BUILD_DIR)/synth.v
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fake.*
PYTHON_EXE ?= python3

export DESIGN BUILD_DIR THREADS PLATFORM_DIR RTL_FILES CELL_LEFS DONT_USE NETLIST SRAM_MASTERS CELL_GDS GDS_ALLOW_EMPTY
export LIBERTY_SLOW = $(CELL_LIBS) $(SRAM_VIEWS)
export LIBERTY_FAST = $(CELL_LIBS_FAST) $(SRAM_VIEWS)

include tools/flow.mk

.PHONY: feed-points all synth floorplan scan pdn place cts global-route route finish gds ir early image check-floorplan clean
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
STAGE_INPUTS := flow/settings.tcl flow/setup.tcl constraints/$(DESIGN)_func.sdc

floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(STAGE_INPUTS)
	$(call run_layout,1_floorplan,flow/floorplan.tcl)

scan: $(BUILD_DIR)/2_scan.odb
$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_floorplan.odb flow/scan_swap.tcl $(STAGE_INPUTS)
	$(call run_layout,2_scan,flow/scan_swap.tcl)

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_scan.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call run_layout,3_pdn,flow/pdn.tcl)

place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl $(STAGE_INPUTS)
	$(call run_layout,4_place,flow/place.tcl)

# Stages behind the tree time both modes at the slow and fast corners.
CORNER_INPUTS := flow/settings.tcl flow/corners.tcl flow/timing_reports.tcl constraints/$(DESIGN)_func.sdc \
    constraints/$(DESIGN)_shift.sdc

cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb flow/cts.tcl $(CORNER_INPUTS)
	$(call run_layout,5_cts,flow/cts.tcl)

global-route: $(BUILD_DIR)/6_global_route.odb
$(BUILD_DIR)/6_global_route.odb: $(BUILD_DIR)/5_cts.odb flow/global_route.tcl $(CORNER_INPUTS)
	$(call run_layout,6_global_route,flow/global_route.tcl)

route: $(BUILD_DIR)/7_route.odb
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/6_global_route.odb flow/route.tcl $(ROUTE_REPAIR_SCRIPT) $(CORNER_INPUTS)
	$(call run_layout,7_route,flow/route.tcl)

finish: $(BUILD_DIR)/8_final.odb
$(BUILD_DIR)/8_final.odb: $(BUILD_DIR)/7_route.odb flow/finish.tcl $(CORNER_INPUTS)
	$(call run_layout,8_final,flow/finish.tcl)

# The SRAM models have no layout, so their cells stay empty in the GDS.
gds: $(BUILD_DIR)/$(DESIGN).gds
$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/8_final.def $@ > $(LOG_DIR)/gds.log 2>&1

# HAND-OFF
# Each corner's timing model is written in a session that holds that corner alone.
HANDOFF_DIR := $(BUILD_DIR)/handoff
.PHONY: handoff
handoff: $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/$(DESIGN).gds flow/handoff.tcl flow/pin_order.py \
    flow/settings.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=slow $(call run_layout,handoff_slow,flow/handoff.tcl)
	HANDOFF_CORNER=fast $(call run_layout,handoff_fast,flow/handoff.tcl)
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(BUILD_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	$(PYTHON_EXE) flow/pin_order.py $(BUILD_DIR)/8_final.def $(HANDOFF_DIR)/$(DESIGN)_pins.csv

ir: $(BUILD_DIR)/4_place.odb flow/ir.tcl
	$(call run_layout,ir,flow/ir.tcl)

# FEED POINTS
# The sign-off command's power sources are the feed points that the drop analysis places on the M9 straps.
feed-points: $(BUILD_DIR)/4_place.odb flow/ir.tcl flow/feed_points.py
	$(call run_layout,ir,flow/ir.tcl)
	python3 flow/feed_points.py $(BUILD_DIR)/reports signoff/feed_points.toml

# CHECKS
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.def

check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_DEF=$(BUILD_DIR)/4_place.def openroad -exit -no_init -no_splash -threads $(THREADS) checks/floorplan_check.tcl

image: doc/images/placement.png
doc/images/placement.png: $(BUILD_DIR)/4_place.odb flow/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl
	magick $(BUILD_DIR)/placement_full.png -resize 800x -colors 32 doc/images/placement.png

clean:
	rm -rf $(BUILD_DIR)

include tests/test.mk
