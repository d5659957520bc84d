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
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/place.tcl flow/spares.tcl scripts/spare_sites.py \
	    flow/scan_stitch.tcl flow/sta_report.tcl $(SDC)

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
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/cts.tcl flow/hold_cells.tcl flow/spares.tcl \
	    scripts/clock_report.tcl flow/sta_report.tcl $(SDC)

$(BUILD)/stamp/route: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/route.tcl flow/hold_cells.tcl $(SDC) \
	    ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER)

$(BUILD)/stamp/route_repair: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/route_repair.tcl flow/route_eco.tcl \
	    flow/extract.tcl flow/hold_cells.tcl $(SDC) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER)

$(BUILD)/stamp/eco: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/eco.tcl flow/route_eco.tcl flow/sram_drivers.tcl flow/extract.tcl \
	    $(SDC) ROUTE_THREADS=$(ROUTE_THREADS)

$(BUILD)/stamp/finish: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/finish.tcl scripts/wire_order.py scripts/clock_report.tcl flow/sta_report.tcl $(SDC)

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

VIEW_SCRIPTS := flow/config.tcl flow/common.tcl flow/extract.tcl flow/views.tcl flow/views_corner.tcl \
                flow/views_sdc.tcl flow/views_slews.tcl scripts/check_views.py scripts/port_timing.tcl $(SDC)

$(BUILD)/stamp/views: FORCE
	@scripts/stamp.sh $@ $(VIEW_SCRIPTS)

views: $(BUILD)/views/$(DESIGN).lef

# A SPEF for each extraction corner, both netlists, an SDC for each mode
# and a Liberty model for each mode and corner are written with the
# abstract into $(BUILD)/views, and the models' port timing is checked
# against the full timing of the database.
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
# Kit-update ECO
# ------------------------------------------------------------------

# The late kit update is built from the installed kit (flow/kit.mk), and
# the ECO runs on a copy of the frozen routed database in a folder of its
# own. The frozen RTL and flow scripts are not patched: eco/ would hold
# any change to them as a patch, and holds none.

include flow/kit.mk

ECO_BUILD := build/$(DESIGN)_eco
ECO_ENV   := DESIGN=$(DESIGN) BUILD=$(ECO_BUILD) COLUMNS=$(COLUMNS) THREADS=$(THREADS) KIT=$(KIT)

.PHONY: eco eco-views

$(ECO_BUILD)/stamp/kit_eco: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/kit_eco.tcl flow/route_eco.tcl flow/sram_drivers.tcl flow/hold_cells.tcl \
	    flow/extract.tcl $(SDC) ROUTE_THREADS=$(ROUTE_THREADS)

$(ECO_BUILD)/stamp/finish: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/finish.tcl scripts/wire_order.py scripts/clock_report.tcl flow/sta_report.tcl $(SDC)

$(ECO_BUILD)/stamp/gds: FORCE
	@scripts/stamp.sh $@ flow/gds.py

$(ECO_BUILD)/6_eco.odb: $(BUILD)/final.odb $(KIT)/banned_cells.txt $(ECO_BUILD)/stamp/kit_eco
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) FROZEN=$(BUILD)/final.odb ROUTE_THREADS=$(ROUTE_THREADS) \
	    openroad -exit -no_init -threads $(THREADS) flow/kit_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_kit_eco.log > /dev/null
	test -f $@

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/stamp/finish
	$(ECO_ENV) openroad -exit -no_init -threads $(THREADS) flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/7_finish.log > /dev/null
	test -f $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/stamp/gds
	$(ECO_ENV) klayout -b -r flow/gds.py 2>&1 | tee $(ECO_BUILD)/logs/8_gds.log > /dev/null
	test -f $@

$(ECO_BUILD)/stamp/views: FORCE
	@scripts/stamp.sh $@ $(VIEW_SCRIPTS)

$(ECO_BUILD)/views/$(DESIGN).lef: $(ECO_BUILD)/final.odb $(ECO_BUILD)/stamp/views
	$(ECO_ENV) openroad -exit -no_init -threads $(THREADS) flow/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/9_views.log > /dev/null
	test -f $@

eco: $(ECO_BUILD)/final.gds
eco-views: $(ECO_BUILD)/views/$(DESIGN).lef

# The frozen database timed under the updated kit, before the ECO
.PHONY: kit-dry-run
kit-dry-run: $(BUILD)/final.odb $(KIT)/banned_cells.txt
	scripts/kit_dry_run.sh $(BUILD)/final.odb $(KIT) $(BUILD)/kit_dry_run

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

# The two whole sign-off runs go one after the other, each with
# SIGNOFF_CORES jobs, because side by side their DRC and timing jobs hold
# over 23 GiB. The project's own checks of what the command does not
# measure run beside the first. Every step runs. As with the command, a
# failed own check that signoff/pending lists is open, and the target
# fails on any other.

SIGNOFF_CORES ?= 5

signoff: $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/$(DESIGN).lef kit-dry-run
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --record --out build/signoff/$(DESIGN) \
	    > $(BUILD)/logs/signoff.log 2>&1 & frozen=$$!; \
	PYTHON=$(PYTHON) scripts/own_checks.sh $(BUILD) $(ECO_BUILD) $(KIT) || status=1; \
	wait $$frozen || status=1; \
	tail -1 $(BUILD)/logs/signoff.log; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/$(DESIGN)_eco \
	    > $(ECO_BUILD)/logs/signoff.log 2>&1 || status=1; \
	tail -1 $(ECO_BUILD)/logs/signoff.log; \
	exit $$status
