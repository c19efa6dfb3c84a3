# tre_engine: technology set-up, synthesis, floorplan, power grid, scan swap, placement, routing, the ECO and the views
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/tre_engine
STAGE := python3 flow/run_stage.py
OPENROAD := openroad -no_init -exit
RTL := rtl/tre_pkg.sv $(filter-out rtl/tre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/tre_engine.func.sdc
SDC := $(FUNC_SDC) constraints/tre_engine.shift.sdc
FLOW_SDC := constraints/tre_engine.flow.sdc constraints/tre_engine.func.sdc
TECH := build/tech/manifest.sha256
COMMON := flow/settings.tcl flow/read_libs.tcl flow/checks.tcl $(TECH)
BACKEND := $(COMMON) flow/settings_backend.tcl

.PHONY: test-rtl all tech synth floorplan pdn scan gplace stitch place cts grt route eco vt eco-dry-run eco-spare test-eco-spare test-eco-cells final gds views check-views power-sources ir signoff scan-structure place-report early test-flow flow-ci ci signoff-function model-check

all: gds

tech:
	$(STAGE) tech --log build/tech.log --inputs flow/tech_setup.py --outputs $(TECH) \
	  -- python3 flow/tech_setup.py --out build/tech

synth: tech
	$(STAGE) synth --log $(BUILD)/synth.log --env TRE_RTL \
	  --inputs $(if $(TRE_RTL),$(TRE_RTL),$(RTL)) $(FUNC_SDC) flow/synth.mk flow/synth.sh flow/synth_names.tcl flow/vt_report.py $(TECH) \
	  --outputs $(BUILD)/synth.v -- flow/synth.sh

floorplan: synth
	$(STAGE) floorplan --log $(BUILD)/floorplan.log \
	  --inputs flow/floorplan.tcl $(COMMON) $(BUILD)/synth.v $(FUNC_SDC) \
	  --outputs $(BUILD)/1_floorplan.odb -- $(OPENROAD) -threads 4 flow/floorplan.tcl
	python3 flow/check_floorplan.py $(BUILD)/1_floorplan.def --floorplan --netlist $(BUILD)/synth.v

pdn: floorplan
	$(STAGE) pdn --log $(BUILD)/pdn.log \
	  --inputs flow/pdn.tcl $(COMMON) $(BUILD)/1_floorplan.odb \
	  --outputs $(BUILD)/2_pdn.odb -- $(OPENROAD) -threads 4 flow/pdn.tcl

scan: pdn
	$(STAGE) scan --log $(BUILD)/scan.log \
	  --inputs flow/scan_swap.tcl $(COMMON) $(BUILD)/2_pdn.odb \
	  --outputs $(BUILD)/3_scan.odb $(BUILD)/3_scan.v -- $(OPENROAD) -threads 4 flow/scan_swap.tcl

gplace: scan
	$(STAGE) gplace --log $(BUILD)/gplace.log \
	  --inputs flow/global_place.tcl $(COMMON) $(BUILD)/3_scan.odb $(FUNC_SDC) \
	  --outputs $(BUILD)/4a_gplace.odb -- $(OPENROAD) -threads 8 flow/global_place.tcl
	python3 flow/check_floorplan.py $(BUILD)/4a_gplace.def --netlist $(BUILD)/synth.v --report $(BUILD)/gplace_floorplan.txt

stitch: gplace
	$(STAGE) stitch --log $(BUILD)/stitch.log \
	  --inputs flow/scan_stitch.tcl $(COMMON) $(BUILD)/4a_gplace.odb \
	  --outputs $(BUILD)/4b_stitch.odb -- $(OPENROAD) -threads 4 flow/scan_stitch.tcl

place: stitch
	$(STAGE) place --log $(BUILD)/place.log \
	  --inputs flow/place.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl $(COMMON) $(BUILD)/4b_stitch.odb $(FLOW_SDC) \
	  --outputs $(BUILD)/4_place.odb -- $(OPENROAD) -threads 8 flow/place.tcl
	python3 flow/vt_report.py $(BUILD)/4_place.v | tee $(BUILD)/place_vt.txt
	python3 flow/check_floorplan.py $(BUILD)/4_place.def --netlist $(BUILD)/synth.v --report $(BUILD)/place_floorplan.txt

cts: place
	$(STAGE) cts --log $(BUILD)/cts.log \
	  --inputs flow/cts.tcl $(BACKEND) $(BUILD)/4_place.odb $(FLOW_SDC) \
	  --outputs $(BUILD)/5_cts.odb -- $(OPENROAD) -threads 8 flow/cts.tcl
	python3 flow/vt_report.py $(BUILD)/5_cts.v | tee $(BUILD)/cts_vt.txt

grt: cts
	$(STAGE) grt --log $(BUILD)/grt.log \
	  --inputs flow/grt.tcl $(BACKEND) $(BUILD)/5_cts.odb $(FLOW_SDC) \
	  --outputs $(BUILD)/6a_grt.odb -- $(OPENROAD) -threads 8 flow/grt.tcl

route: grt
	$(STAGE) route --log $(BUILD)/route.log \
	  --inputs flow/route.tcl flow/settings_route.tcl $(BACKEND) $(BUILD)/6a_grt.odb \
	  --outputs $(BUILD)/6b_route.odb $(BUILD)/6b_route.v -- $(OPENROAD) -threads 8 flow/route.tcl

# Sizing and buffering on the routed database, then a reroute of what changed. The time limit stops a
# setup repair that makes no progress, as one after the tree did for 40 minutes in run R07.
ECO_TIME_LIMIT := 3h
eco: route
	$(STAGE) eco --log $(BUILD)/eco.log \
	  --inputs flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/extract_spef.tcl flow/settings_route.tcl \
	    $(BACKEND) $(BUILD)/6b_route.odb $(FLOW_SDC) \
	  --outputs $(BUILD)/6c_eco.odb $(BUILD)/6c_eco.v -- timeout $(ECO_TIME_LIMIT) flow/eco.sh

# The ECO's reading and analysis on the global route, without changes
eco-dry-run: grt
	env TRE_ECO_SOURCE=6a_grt TRE_ECO_DRY_RUN=1 $(OPENROAD) -threads 4 flow/eco.tcl 2>&1 | tee $(BUILD)/eco_dry_run.log

# Metal-only ECO on the spare cells, run on request into a folder of its own, for the patch that
# ECO_SPARE_PATCH names. ECO_SPARE_DETAILED=0 stops after the incremental global route, for a start
# database that has no detailed routing.
ECO_SPARE_PATCH ?=
ECO_SPARE_START ?= $(BUILD)/final.odb
ECO_SPARE_OUT ?= build/eco_spare
ECO_SPARE_DETAILED ?= 1
eco-spare:
	test -n "$(ECO_SPARE_PATCH)" || { echo "eco-spare: name the patch with ECO_SPARE_PATCH=FILE" >&2; exit 1; }
	mkdir -p $(ECO_SPARE_OUT)
	set -e -o pipefail; out=$(ECO_SPARE_OUT); spare="TRE_SPARE_PATCH=$(ECO_SPARE_PATCH) TRE_SPARE_START=$(ECO_SPARE_START) TRE_SPARE_OUT=$$out"; \
	if [ "$(ECO_SPARE_DETAILED)" = 0 ]; then \
	  env $$spare TRE_SPARE_DETAILED=0 $(OPENROAD) -threads 4 flow/eco_spare.tcl 2>&1 | tee $$out/eco_spare.log; \
	  exit 0; \
	fi; \
	env $$spare TRE_SPARE_TIMING=start $(OPENROAD) -threads 4 flow/eco_spare_finish.tcl 2>&1 | tee $$out/eco_spare_start.log; \
	env $$spare $(OPENROAD) -threads 4 flow/eco_spare.tcl 2>&1 | tee $$out/eco_spare.log; \
	env TRE_SPARE_OUT=$$out $(OPENROAD) -threads 4 flow/eco_spare_route.tcl 2>&1 | tee $$out/eco_spare_route.log; \
	$(PYTHON_EXE) flow/eco_spare_splice.py splice --patched $$out/eco_spare_patched.def \
	  --scratch $$out/eco_spare_scratch.def --touched $$out/eco_spare_touched.txt --held $$out/eco_spare_near.txt \
	  --rerouted $$out/eco_spare_rerouted.txt --out $$out/eco_spare.def; \
	env $$spare $(OPENROAD) -threads 4 flow/eco_spare_finish.tcl 2>&1 | tee $$out/eco_spare_finish.log; \
	env TRE_SPARE_OUT=$$out $(OPENROAD) -threads 4 flow/eco_spare_drc.tcl 2>&1 | tee $$out/eco_spare_drc.log; \
	env TRE_GDS_DEF=$$out/eco_spare.def TRE_GDS_OUT=$$out/eco_spare.gds flow/gds.sh

# Patches that the spare ECO must refuse before it changes anything, each with the line it must print
ECO_SPARE_TEST_START ?= $(BUILD)/4_place.odb
test-eco-spare:
	status=0; \
	for entry in "missing_net:net merge.rel_valid_next does not exist" "far_nets:no free NAND2 spare within 40 um"; do \
	  name=$${entry%%:*}; expected=$${entry#*:}; out=build/tests/eco_spare_$$name; mkdir -p $$out; \
	  if env TRE_SPARE_PATCH=tests/cases/eco_spare_$$name.eco TRE_SPARE_START=$(ECO_SPARE_TEST_START) TRE_SPARE_OUT=$$out \
	    $(OPENROAD) -threads 4 flow/eco_spare.tcl > $$out/eco_spare.log 2>&1; then \
	    echo "FAIL eco_spare_$$name: the patch was taken"; status=1; \
	  elif ! grep -q "$$expected" $$out/eco_spare.log; then \
	    echo "FAIL eco_spare_$$name: no line '$$expected' in $$out/eco_spare.log"; status=1; \
	  else \
	    echo "PASS eco_spare_$$name: refused, $$(grep -m1 'ERROR TRE-0001' $$out/eco_spare.log)"; \
	  fi; \
	done; \
	exit $$status

# Patches that the all-layer ECO must refuse before it changes anything, each with the line it must print
test-eco-cells:
	status=0; \
	for entry in "missing_pin:BUFx2_ASAP7_75t_L needs exactly the pins A Y" "two_drivers:new net eco_test_flow has 2 drivers"; do \
	  name=$${entry%%:*}; expected=$${entry#*:}; out=build/tests/eco_cells_$$name; mkdir -p $$out; \
	  if env TRE_SPARE_PATCH=tests/cases/eco_cells_$$name.eco TRE_SPARE_START=$(ECO_SPARE_TEST_START) TRE_SPARE_OUT=$$out \
	    $(OPENROAD) -threads 4 flow/eco_cells.tcl > $$out/eco_cells.log 2>&1; then \
	    echo "FAIL eco_cells_$$name: the patch was taken"; status=1; \
	  elif ! grep -q "$$expected" $$out/eco_cells.log; then \
	    echo "FAIL eco_cells_$$name: no line '$$expected' in $$out/eco_cells.log"; status=1; \
	  else \
	    echo "PASS eco_cells_$$name: refused, $$(grep -m1 'ERROR TRE-0001' $$out/eco_cells.log)"; \
	  fi; \
	done; \
	exit $$status

# Vt ECO on the ECO's database: RVT cells on the last setup misses take the LVT cell of the same
# outline, so the routing and the ECO's extraction stand. A swap that would cut hold is not made.
vt: eco
	$(STAGE) vt --log $(BUILD)/vt.log \
	  --inputs flow/eco_vt.tcl flow/eco_common.tcl $(BACKEND) $(BUILD)/6c_eco.odb $(BUILD)/eco_end.spef $(FLOW_SDC) \
	  --outputs $(BUILD)/6d_vt.odb $(BUILD)/6d_vt.v -- $(OPENROAD) -threads 4 flow/eco_vt.tcl

# The final stage starts from the Vt ECO's database. FINAL_SOURCE=6c_eco leaves the Vt ECO out, and
# FINAL_SOURCE=6b_route both ECOs, as run R15 did after the ECO's reroute stopped on a pin without an
# access point (DRT-1231).
FINAL_SOURCE ?= 6d_vt
final: $(if $(filter 6b_route,$(FINAL_SOURCE)),route,$(if $(filter 6c_eco,$(FINAL_SOURCE)),eco,vt))
	$(STAGE) final --log $(BUILD)/final.log \
	  --inputs flow/final.tcl $(BACKEND) $(BUILD)/$(FINAL_SOURCE).odb $(FLOW_SDC) \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v \
	  -- env TRE_FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -threads 8 flow/final.tcl
	python3 flow/vt_report.py $(BUILD)/final.v | tee $(BUILD)/final_vt.txt

gds: final
	$(STAGE) gds --log $(BUILD)/gds.log \
	  --inputs flow/gds.sh $(BUILD)/final.def $(TECH) \
	  --outputs $(BUILD)/final.gds -- flow/gds.sh

# Hand-off views from one database of the flow, the final one unless VIEWS_SOURCE names another stage
# (5_cts, say, before the final database exists). VIEWS_STAGES are the netlists of the Vt report.
VIEWS_SOURCE ?= final
VIEWS_STAGES ?= synth 3_scan 4b_stitch 4_place 5_cts 6b_route 6c_eco 6d_vt final
VIEWS_MODELS := func:SS func:TT func:FF shift:SS
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_ENV := TRE_VIEWS_SOURCE=$(VIEWS_SOURCE) TRE_VIEWS=$(VIEWS) TRE_VIEWS_WORK=$(VIEWS_WORK)
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_LEFS := build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  build/tech/lef/fakeregfile_128x64.lef

views: $(if $(filter final,$(VIEWS_SOURCE)),gds,tech)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	env $(VIEWS_ENV) $(OPENROAD) -threads 4 flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/views.log
	python3 flow/check_views.py --views $(VIEWS) --def $(BUILD)/$(VIEWS_SOURCE).def --models
	$(if $(filter final,$(VIEWS_SOURCE)),,TRE_GDS_DEF=$(BUILD)/$(VIEWS_SOURCE).def TRE_GDS_OUT=$(BUILD)/$(VIEWS_SOURCE).gds flow/gds.sh)
	cp $(BUILD)/$(VIEWS_SOURCE).gds $(VIEWS)/tre_engine.gds
	$(PYTHON_EXE) flow/gds_cells.py $(VIEWS)/tre_engine.gds --report $(VIEWS)/tre_engine_gds_cells.txt
	for mode in func shift; do \
	  python3 flow/model_sdc.py constraints/tre_engine.$$mode.sdc --out $(VIEWS_WORK)/model.$$mode.sdc \
	    --drivers $(VIEWS_WORK)/model.$$mode.drivers.sdc || exit 1; \
	done
	for model in $(VIEWS_MODELS); do \
	  env $(VIEWS_ENV) TRE_VIEWS_MODE=$${model%:*} TRE_VIEWS_CORNER=$${model#*:} \
	    $(OPENROAD) -threads 4 flow/timing_model.tcl 2>&1 | tee $(VIEWS_WORK)/model.$${model/:/.}.log || exit 1; \
	done
	cp $(SDC) $(VIEWS)/
	python3 flow/vt_report.py $(patsubst %,$(BUILD)/%.v,$(VIEWS_STAGES)) $(addprefix --lef ,$(CELL_LEFS)) \
	  | tee $(VIEWS)/tre_engine_vt.txt
	ls -l $(VIEWS)

# The views read back: the abstract against the netlist and layout, each timing model against the
# block's own timing at its corner, and a wrapper that holds the block by its views alone
check-views:
	for model in $(VIEWS_MODELS); do \
	  mode=$${model%:*}; corner=$${model#*:}; \
	  env $(VIEWS_ENV) TRE_VIEWS_MODE=$$mode TRE_VIEWS_CORNER=$$corner TRE_VIEWS_REPORT=$(VIEWS_WORK)/block.$$mode.$$corner.txt \
	    $(OPENROAD) -threads 4 flow/check_views.tcl 2>&1 | tee $(VIEWS_WORK)/block.$$mode.$$corner.log || exit 1; \
	  env $(VIEWS_ENV) TRE_VIEWS_MODE=$$mode TRE_VIEWS_CORNER=$$corner \
	    TRE_VIEWS_REPORT=$(VIEWS_WORK)/chip.$$mode.$$corner.txt \
	    $(OPENROAD) -threads 4 flow/check_views_chip.tcl 2>&1 | tee $(VIEWS_WORK)/chip.$$mode.$$corner.log || exit 1; \
	done
	python3 flow/check_views.py --views $(VIEWS) --work $(VIEWS_WORK) --def $(BUILD)/$(VIEWS_SOURCE).def \
	  | tee $(VIEWS_WORK)/check_views.txt

power-sources: final
	python3 flow/power_sources.py $(BUILD)/final.def --out signoff/power_sources.toml --check

# Static drop with OpenROAD's solver on the placed design, before sign-off can judge it on the routed one
ir: place
	mkdir -p $(BUILD)/ir
	python3 flow/power_sources.py $(BUILD)/4_place.def --out $(BUILD)/ir/power_sources.toml
	TRE_GRID_DB=$(BUILD)/4_place.odb $(OPENROAD) flow/grid_tracks.tcl | tee $(BUILD)/ir/grid_tracks.log
	TRE_IR_DB=$(BUILD)/4_place.odb TRE_IR_OUT=$(BUILD)/ir TRE_IR_SOURCES=$(BUILD)/ir/power_sources.toml \
	  $(OPENROAD) -threads 4 flow/ir.tcl | tee $(BUILD)/ir/ir.log
	for net in VDD VSS; do \
	  python3 flow/ir_map.py $(BUILD)/ir/$$net.voltage.csv --net $$net --sources $(BUILD)/ir/$$net.vsrc \
	    --png $(BUILD)/ir/$$net.png || exit 1; \
	done

# Whole sign-off from a clean checkout: every stage to GDS, the project's own checks and the command
signoff: gds power-sources
	status=0; \
	python3 flow/own_checks.py || status=1; \
	signoff run signoff/tre_engine.toml -j 8 --out build/signoff/tre_engine || status=1; \
	exit $$status

place-report: place
	$(OPENROAD) -threads 4 flow/report_stages.tcl | tee $(BUILD)/place_report.log
	for corner in SS TT FF; do \
	  TRE_REPORT_CORNER=$$corner $(OPENROAD) -threads 4 flow/scan_enable_report.tcl | grep '^scan_enable_report' \
	    | tee $(BUILD)/scan_enable_$$corner.txt || exit 1; \
	done
	klayout -zz -r flow/place_image.py -rd def_file=$(BUILD)/4_place.def -rd png_file=$(BUILD)/place.png
	klayout -zz -r flow/unit_image.py -rd def_file=$(BUILD)/4_place.def -rd png_file=$(BUILD)/place_units.png \
	  -rd report=$(BUILD)/place_units.txt

early: gplace
	signoff run signoff/tre_engine.toml --early $(BUILD)/4a_gplace.odb --out build/signoff/early

test-flow:
	python3 tests/test_flow_checks.py

# RTL benches of their own beside the sign-off bench: ring node reset split and reset path delay, one-lane counters,
# calendar power-up
test-rtl:
	python3 tests/run_rtl_benches.py

# Chains traced from each scan input to its scan output, without simulation
scan-structure: stitch
	python3 flow/scan_shift_check.py $(BUILD)/4b_stitch.v --chains 8 --structure-only --report $(BUILD)/stitch_scan.txt

# The flow's share of CI: through global placement and stitching, the early sign-off, the chains and
# the checks' own tests
flow-ci: early scan-structure test-flow

model-check:
	python3 model/tre_model.py --check
	python3 model/tre_model.py --check-wrong

# Sign-off of the sources: lock, design.json, the bench on the RTL, its coverage and its mutants
signoff-function:
	signoff run signoff/tre_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Continuous integration, the README's test command
ci: model-check signoff-function flow-ci test-rtl
