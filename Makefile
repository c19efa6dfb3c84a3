# tre_engine: technology set-up, synthesis, floorplan, power grid, scan swap and placement
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/tre_engine
STAGE := python3 flow/run_stage.py
OPENROAD := openroad -no_init -exit
RTL := rtl/tre_pkg.sv $(filter-out rtl/tre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/tre_engine.func.sdc constraints/tre_engine.shift.sdc
TECH := build/tech/manifest.sha256
COMMON := flow/settings.tcl flow/read_libs.tcl flow/checks.tcl $(TECH)

.PHONY: all tech synth floorplan pdn scan gplace place place-report early test-flow flow-ci ci signoff-function model-check

all: place

tech:
	$(STAGE) tech --log build/tech.log --inputs flow/tech_setup.py --outputs $(TECH) \
	  -- python3 flow/tech_setup.py --out build/tech

synth: tech
	$(STAGE) synth --log $(BUILD)/synth.log --env TRE_RTL \
	  --inputs $(if $(TRE_RTL),$(TRE_RTL),$(RTL)) $(SDC) flow/synth.mk flow/synth.sh flow/vt_report.py $(TECH) \
	  --outputs $(BUILD)/synth.v -- flow/synth.sh

floorplan: synth
	$(STAGE) floorplan --log $(BUILD)/floorplan.log \
	  --inputs flow/floorplan.tcl $(COMMON) $(BUILD)/synth.v $(SDC) \
	  --outputs $(BUILD)/1_floorplan.odb -- $(OPENROAD) -threads 4 flow/floorplan.tcl
	python3 flow/check_floorplan.py $(BUILD)/1_floorplan.def --floorplan --netlist $(BUILD)/synth.v

pdn: floorplan
	$(STAGE) pdn --log $(BUILD)/pdn.log \
	  --inputs flow/pdn.tcl $(COMMON) $(BUILD)/1_floorplan.odb \
	  --outputs $(BUILD)/2_pdn.odb -- $(OPENROAD) -threads 4 flow/pdn.tcl

scan: pdn
	$(STAGE) scan --log $(BUILD)/scan.log \
	  --inputs flow/scan_swap.tcl $(COMMON) $(BUILD)/2_pdn.odb \
	  --outputs $(BUILD)/3_scan.odb -- $(OPENROAD) -threads 4 flow/scan_swap.tcl

gplace: scan
	$(STAGE) gplace --log $(BUILD)/gplace.log \
	  --inputs flow/global_place.tcl $(COMMON) $(BUILD)/3_scan.odb $(SDC) \
	  --outputs $(BUILD)/4a_gplace.odb -- $(OPENROAD) -threads 8 flow/global_place.tcl
	python3 flow/check_floorplan.py $(BUILD)/4a_gplace.def --netlist $(BUILD)/synth.v --report $(BUILD)/gplace_floorplan.txt

place: gplace
	$(STAGE) place --log $(BUILD)/place.log \
	  --inputs flow/place.tcl $(COMMON) $(BUILD)/4a_gplace.odb $(SDC) \
	  --outputs $(BUILD)/4_place.odb -- $(OPENROAD) -threads 8 flow/place.tcl
	python3 flow/vt_report.py $(BUILD)/4_place.v | tee $(BUILD)/place_vt.txt
	python3 flow/check_floorplan.py $(BUILD)/4_place.def --netlist $(BUILD)/synth.v --report $(BUILD)/place_floorplan.txt

place-report: place
	$(OPENROAD) -threads 4 flow/report_stages.tcl | tee $(BUILD)/place_report.log
	klayout -zz -r flow/place_image.py -rd def_file=$(BUILD)/4_place.def -rd png_file=$(BUILD)/place.png

early: gplace
	signoff run signoff/tre_engine.toml --early $(BUILD)/4a_gplace.odb --out build/signoff/early

test-flow:
	python3 tests/test_flow_checks.py

# The flow's share of CI: through global placement, the early sign-off and the checks' own tests
flow-ci: early test-flow

model-check:
	python3 model/tre_model.py --check
	python3 model/tre_model.py --check-wrong

# Sign-off of the sources: lock, design.json, the bench on the RTL and its mutants
signoff-function:
	signoff run signoff/tre_engine.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function

# Continuous integration, the README's test command
ci: model-check signoff-function flow-ci
