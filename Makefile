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

$(BUILD)/stamp/place: FORCE
	@scripts/stamp.sh $@ flow/config.tcl flow/common.tcl flow/place.tcl flow/sta_report.tcl $(SDC)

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

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamp/place
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log > /dev/null
	test -f $@

# ------------------------------------------------------------------
# Model and tests
# ------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
