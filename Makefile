# ------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of lbp_tracker
# ------------------------------------------------------------------

DESIGN   := lbp_tracker
COLUMNS  ?= 12
THREADS  ?= 4
BUILD    := build/$(DESIGN)
PYTHON   ?= python3

RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := $(wildcard constraints/*.sdc)
FLOW_ENV := DESIGN=$(DESIGN) BUILD=$(BUILD) COLUMNS=$(COLUMNS) THREADS=$(THREADS)

export PDK_ROOT FLOW_HOME

.PHONY: all synth floorplan pdn place cases model-test test ci FORCE

all: place

# ------------------------------------------------------------------
# Content stamps: a stage reruns when its inputs change, not their dates
# ------------------------------------------------------------------

$(BUILD)/stamp/synth: FORCE
	@scripts/stamp.sh $@ $(RTL) flow/synth.tcl flow/config.tcl COLUMNS=$(COLUMNS)

$(BUILD)/stamp/floorplan: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/floorplan.tcl flow/sta_report.tcl $(SDC)

$(BUILD)/stamp/pdn: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/pdn.tcl

$(BUILD)/stamp/global_place: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/global_place.tcl flow/sram_registers.tcl \
	    flow/tie_share.tcl $(SDC)

$(BUILD)/stamp/place: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/sta_report.tcl $(SDC)

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

$(BUILD)/1_synth.v: $(BUILD)/stamp/synth
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) TMPDIR=/tmp yosys -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null

# A failing openroad fails its pipe, and a stage that fails after writing
# its database loses it, so that the next make runs the stage again.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamp/floorplan
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log > /dev/null
	test -f $@

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamp/pdn
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log > /dev/null
	test -f $@

$(BUILD)/4_global.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamp/global_place
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/4_global.log > /dev/null
	test -f $@

$(BUILD)/4_place.odb: $(BUILD)/4_global.odb $(BUILD)/stamp/place
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log > /dev/null
	test -f $@

# ------------------------------------------------------------------
# Clock tree, routing, finish and GDS
# ------------------------------------------------------------------

ROUTE_THREADS  ?= 8
ROUTE_END_ITER ?=

.PHONY: cts route finish gds views picture signoff

$(BUILD)/stamp/cts: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/cts.tcl flow/hold_cells.tcl \
	    scripts/clock_report.tcl flow/sta_report.tcl $(SDC)

$(BUILD)/stamp/route: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/route.tcl flow/hold_cells.tcl $(SDC) \
	    ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER)

$(BUILD)/stamp/route_repair: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/route_repair.tcl flow/route_eco.tcl \
	    flow/extract.tcl flow/hold_cells.tcl $(SDC) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER)

$(BUILD)/stamp/eco: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/eco.tcl flow/route_eco.tcl flow/extract.tcl \
	    $(SDC) ROUTE_THREADS=$(ROUTE_THREADS)

$(BUILD)/stamp/finish: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/finish.tcl scripts/clock_report.tcl flow/sta_report.tcl $(SDC)

$(BUILD)/stamp/gds: FORCE
	@scripts/stamp.sh $@ flow/gds.py

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/stamp/cts
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log > /dev/null
	test -f $@

$(BUILD)/6_detail.odb: $(BUILD)/5_cts.odb $(BUILD)/stamp/route
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) openroad -exit -no_init -threads $(THREADS) flow/route.tcl 2>&1 | tee $(BUILD)/logs/6_route.log > /dev/null
	test -f $@

$(BUILD)/6_route.odb: $(BUILD)/6_detail.odb $(BUILD)/stamp/route_repair
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) openroad -exit -no_init -threads $(THREADS) flow/route_repair.tcl 2>&1 | tee $(BUILD)/logs/6_route_repair.log > /dev/null
	test -f $@

# The last fixes on the routed database, as an ECO of their own
$(BUILD)/6_eco.odb: $(BUILD)/6_route.odb $(BUILD)/stamp/eco
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) ROUTE_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(THREADS) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/6_eco.log > /dev/null
	test -f $@

# final.def and final.v are written with final.odb
$(BUILD)/final.odb: $(BUILD)/6_eco.odb $(BUILD)/stamp/finish
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/7_finish.log > /dev/null
	test -f $@

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/stamp/gds
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) klayout -b -r flow/gds.py 2>&1 | tee $(BUILD)/logs/8_gds.log > /dev/null
	test -f $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

$(BUILD)/stamp/views: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/extract.tcl flow/views.tcl \
	    flow/views_corner.tcl $(SDC)

views: $(BUILD)/views/$(DESIGN).lef

# The SPEF, both netlists, the SDC and a Liberty model for each corner
# are written with the abstract into $(BUILD)/views.
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/final.odb $(BUILD)/stamp/views
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/views.tcl 2>&1 | tee $(BUILD)/logs/9_views.log > /dev/null
	test -f $@

# The README's picture: the routed layout, 600 pixels wide in 32 colours
picture: $(BUILD)/final.odb
	ODB=$(BUILD)/final.odb PNG=$(BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -gui -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/reports/final.png -resize 600x -colors 32 -strip PNG8:runs/layout.png

# ------------------------------------------------------------------
# Model and tests
# ------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

test:
	scripts/test.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The whole sign-off run on the routed database, then the project's own
# checks of what the command does not measure. Every step runs, and the
# target fails if any of them failed.

SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

signoff: $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).lef
	status=0; \
	signoff run signoff/$(DESIGN).toml --record --out build/signoff/$(DESIGN) || status=1; \
	tests/scan/run.sh $(BUILD)/final.v || status=1; \
	$(PYTHON) scripts/hold_share.py $(BUILD)/final.odb || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/4_place.odb --require-chains --require-density || status=1; \
	ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef LIBS="$(SLOW_LIBS)" SDC=constraints/$(DESIGN)_func.sdc \
	    openroad -exit -no_init -threads $(THREADS) scripts/sram_pins.tcl || status=1; \
	tests/xprop/run.sh || status=1; \
	scripts/update_bound.sh || status=1; \
	exit $$status
include flow/kit.mk
