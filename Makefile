SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# PART
# The five-engine part is built by default. The eight-engine derivative takes
# the same rules with its own description, flow settings and build folders
# (make TARGET-8e).
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk
BUILD ?= build/flow

include $(FLOW_CONFIG)
include tools/tools.mk

# SPEED GRADES
# One layout is signed off under the configuration of each grade.
GRADES ?= tranas_u3a_1500mhz tranas_u3a
ENGINES ?= 5

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
RESULTS = $(abspath $(BUILD))/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS = $(abspath $(BUILD))/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS = $(abspath $(BUILD))/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PLACED_DEF = $(RESULTS)/3_place.def
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/place_finish.tcl
CTS_SCRIPTS = flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_order.tcl flow/clock_report.tcl
ROUTE_SCRIPTS = flow/global_route_finish.tcl flow/clock_report.tcl flow/congestion_picture.py
ECO_SCRIPTS = flow/eco.tcl flow/clock_report.tcl flow/port_clocks.tcl flow/extract.tcl flow/via_resistance.tcl
FINAL_SCRIPTS = flow/final_prepare.tcl flow/final_finish.tcl flow/clock_report.tcl flow/extract.tcl flow/via_resistance.tcl
OPENROAD ?= openroad

# The flow's synthesis step only copies the netlist, and make is told that
# its outputs are old, so that a call does not redo every stage.
FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(FLOW_TOOLS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route eco final flow picture routed-picture check-floorplan clean-flow

# FLOW STAGES
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
flow: place

$(NETLIST): $(RTL_FILES) tools/synth.tcl $(SDC_FILE) flow/config.mk $(FLOW_CONFIG)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_DIR=/opt/signoff \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC_FILE)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) flow/config.mk $(FLOW_CONFIG)
	$(FLOW) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) flow/config.mk $(FLOW_CONFIG)
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) flow/config.mk $(FLOW_CONFIG) tools/tools.mk
	$(FLOW) do-cts

# Detailed routing starts only from a global route with no gcell edge short
# of tracks and with setup slack above GLOBAL_ROUTE_SETUP_FLOOR.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) flow/config.mk $(FLOW_CONFIG) tools/tools.mk
	$(FLOW) do-5_1_grt
	PICTURE_DEF=$(RESULTS)/5_1_grt.def CONGESTION_REPORT=$(REPORTS)/congestion.rpt \
	PICTURE=$(REPORTS)/congestion.png MACRO_LEFS="$(ADDITIONAL_LEFS)" python3 flow/congestion_picture.py
	$(GLOBAL_ROUTE_CHECK) --floor $(GLOBAL_ROUTE_SETUP_FLOOR) $(LOGS)/5_1_grt.log $(REPORTS)/5_global_route.txt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The last setup, hold and slew misses are mended on the routed database.
# The ECO reads the port budgets again at the mean arrival of its own tree,
# so the final report takes its constraints, not those written before it.
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS)
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_4_eco.odb $@

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(FLOW) do-finish
	$(FLOW) do-gds

# FUNCTIONAL ECO
# A change to a released layout is made in place. Its RTL and testbench
# changes stand as patches in eco/ (rtl.patch, tb.patch), applied to a copy,
# with the registers that they change in eco/registers.txt. The changed RTL is
# synthesized with the operator choices of the release's synthesis, the listed
# registers take their new cones, built from the layout's own nets where
# these compute the same, and only new cells move or are routed again. The
# release layout below then names the patched one, and the checks take the
# patched RTL and netlist. Release 1.3 was made so, at commit c67adb3.
ECO = build/eco
ECO_SOURCES = $(ECO)/src
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
ECO_BASE_SYNTH_DIR = $(ECO)/base_synth
ECO_SYNTH_DIR = $(ECO)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_EDITS = $(ECO)/edits.tcl
ECO_RESULTS = $(abspath $(BUILD))/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_REPORTS = $(abspath $(BUILD))/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_LOGS = $(abspath $(BUILD))/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) FLOW_VARIANT=eco \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(FLOW_TOOLS) \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
ECO_SYNTH_ENV = SYNTH_SDC=$(SDC_FILE) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_DIR=/opt/signoff PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco-sources eco-synth eco-final
eco-sources: $(ECO_SOURCES)/patched
eco-synth: $(ECO_NETLIST)
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_SOURCES)/patched: eco/rtl.patch eco/tb.patch $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < eco/tb.patch
	touch $@

# The released RTL is synthesized again for its operator choices, and its
# netlist must be the layout's own.
$(ECO_BASE_SYNTH_DIR)/choices.txt: $(NETLIST) tools/synth_eco.tcl
	mkdir -p $(ECO_BASE_SYNTH_DIR)
	SYNTH_DIR=$(ECO_BASE_SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" $(ECO_SYNTH_ENV) \
	$(ECO_SYNTH) > $(ECO_BASE_SYNTH_DIR)/synth.log 2>&1
	cmp $(ECO_BASE_SYNTH_DIR)/$(DESIGN_NAME).v $(NETLIST)

$(ECO_NETLIST): $(ECO_SOURCES)/patched $(ECO_BASE_SYNTH_DIR)/choices.txt tools/synth_eco.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_LIKE=$(ECO_BASE_SYNTH_DIR)/choices.txt \
	$(ECO_SYNTH_ENV) $(ECO_SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1

$(ECO_EDITS): $(ECO_NETLIST) $(RESULTS)/6_final.gds eco/registers.txt scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(RESULTS)/6_final.v --new $(ECO_NETLIST) \
		--lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef" $(addprefix --lef ,$(ADDITIONAL_LEFS)) \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" \
		--registers eco/registers.txt --tcl $@ --report $(ECO)/edits.txt

$(ECO_RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_route.odb $(ECO_EDITS) flow/functional_eco.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_EDITS=$(abspath $(ECO_EDITS)) $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) \
		RUN_LOG_NAME_STEM=5_3_functional_eco

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_3_fillcell.odb flow/functional_eco_repair.tcl \
		flow/clock_report.tcl flow/port_clocks.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/functional_eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(ECO_RESULTS)/5_4_eco.odb $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds

# RELEASE LAYOUT
# Pictures, views and checks judge the layout of the flow.
FINAL_RESULTS = $(RESULTS)
FINAL_REPORTS = $(REPORTS)

# CHECKS AND PICTURES
check-floorplan: $(RESULTS)/3_place.odb
	$(FLOORPLAN_CHECK)

# The synthesized netlist in the frozen core, read from the floorplan, which
# holds the same cells before scan, buffering and repair. The DEF is written
# by the flow's own rule for any result database.
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.odb.def
CELL_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)

.PHONY: utilization
utilization: $(FLOORPLAN_DEF)
	python3 scripts/utilization.py --density $(PLACE_DENSITY) $(FLOORPLAN_DEF) $(CELL_LEFS) $(ADDITIONAL_LEFS)

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb
	$(FLOW) 2_floorplan.odb.def

picture: runs/placed$(PART_SUFFIX).png
routed-picture: runs/routed$(PART_SUFFIX).png

runs/placed$(PART_SUFFIX).png: $(RESULTS)/3_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl

runs/routed$(PART_SUFFIX).png: $(FINAL_RESULTS)/6_final.gds flow/routed_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/routed_picture.tcl

# HOLD CELLS
# Hold cells of the routed layout by path class, stage and unit, with the
# clock figures that explain them.
HOLD_CELLS = $(FINAL_REPORTS)/hold_cells.txt
HOLD_STAGES = 3_place 4_cts 5_1_grt 5_4_eco
HOLD_ENV = HOLD_RESULTS=$(FINAL_RESULTS) HOLD_STAGES="$(HOLD_STAGES)" HOLD_FINAL=6_final HOLD_LOGS=$(LOGS) \
	HOLD_SPEF=$(FINAL_RESULTS)/6_final.spef HOLD_SDC=$(FINAL_RESULTS)/6_final.sdc \
	HOLD_SLOW_LIBS="$(call corner_libs,SS)" HOLD_FAST_LIBS="$(call corner_libs,FF)"

.PHONY: hold-cells
hold-cells: $(HOLD_CELLS)

$(HOLD_CELLS): $(FINAL_RESULTS)/6_final.gds tools/hold_cells.tcl
	$(HOLD_ENV) HOLD_REPORT=$@ $(HOLD_COUNT) > $(FINAL_REPORTS)/hold_cells.log

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF over the modes, from
# sign-off's own per-endpoint tables, with the clock arrivals and hold cells
# of each on the routed layout and sign-off's parasitics.
WORST_PATHS = $(SIGNOFF_OUT)/worst_paths.txt

.PHONY: worst-paths
worst-paths:
	WORST_SIGNOFF=$(SIGNOFF_OUT) WORST_ODB=$(FINAL_RESULTS)/6_final.odb WORST_MODES="$(MODES)" WORST_SDC_DIR=constraints \
	WORST_SLOW_LIBS="$(call corner_libs,SS)" WORST_FAST_LIBS="$(call corner_libs,FF)" WORST_REPORT=$(WORST_PATHS) \
	$(LAYOUT_SCRIPT) scripts/worst_paths.tcl > $(SIGNOFF_OUT)/worst_paths.log

# PATH CLASSES
# Worst setup slack and failing endpoints of each path class of the plan
# (ports, header bound, acknowledge loop, macro reads and writes, ring
# crossings), in each mode at the slow corner, on a placed database.
CLASS_STAGE ?= 3_place
CLASS_REPORTS = $(foreach mode,func bist,$(REPORTS)/path_classes_$(CLASS_STAGE)_$(mode).txt)

.PHONY: path-classes
path-classes: $(CLASS_REPORTS)

$(REPORTS)/path_classes_$(CLASS_STAGE)_%.txt: $(RESULTS)/$(CLASS_STAGE).odb scripts/path_classes.tcl $(wildcard constraints/*.sdc)
	CLASS_ODB=$< CLASS_MODE=$* CLASS_RC=$(PLATFORM_DIR)/setRC.tcl CLASS_SDC_DIR=constraints CLASS_LIBS="$(call corner_libs,SS)" CLASS_REPORT=$@ \
	$(LAYOUT_SCRIPT) scripts/path_classes.tcl > $(REPORTS)/path_classes_$(CLASS_STAGE)_$*.log

# HAND-OFF VIEWS
# GDS, abstract, timing views at the slow and fast corners, netlist, SPEF
# and the constraints of each mode, all from the routed layout.
VIEWS ?= build/views
VIEWS_WORK = $(BUILD)/views
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
MODES = func bist shift
corner_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))) $(ADDITIONAL_LIBS)
# The constraints of each mode are written once for each grade, named after
# the grade's sign-off configuration.
GRADE_VARS_tranas_u3a = CORE_PERIOD=709 HUB_DELAY=285 TUNNEL_DELAY=355
GRADE_VARS_tranas_u3a_1500mhz = CORE_PERIOD=667 HUB_DELAY=266.8 TUNNEL_DELAY=333.5
GRADE_VARS_tranas_u3a_8e = $(GRADE_VARS_tranas_u3a)
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef .v .spef _slow.lib _fast.lib) \
	$(foreach grade,$(GRADES),$(MODES:%=$(VIEWS)/$(grade)_%.sdc))
VIEWS_ENV = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(FINAL_ODB) \
	VIEWS_SPEF=$(FINAL_RESULTS)/6_final.spef VIEWS_SDC_DIR=constraints

.PHONY: views
views: $(VIEW_FILES)
	$(OWN_CHECK) views$(PART_SUFFIX) -- python3 scripts/check_views.py --engines $(ENGINES) \
		--def $(FINAL_RESULTS)/6_final.def --lef $(VIEWS)/$(DESIGN_NAME).lef \
		--liberty $(VIEWS)/$(DESIGN_NAME)_slow.lib --liberty $(VIEWS)/$(DESIGN_NAME)_fast.lib $(VIEW_FILES)

$(VIEW_FILES) &: $(FINAL_RESULTS)/6_final.gds flow/views.tcl flow/views_mode.tcl $(wildcard constraints/*.sdc)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN_NAME).spef
	$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_LIBS="$(call corner_libs,SS)" \
		$(VIEWS_WRITER) flow/views.tcl > $(VIEWS_WORK)/slow.log
	$(VIEWS_ENV) VIEWS_CORNER=fast VIEWS_LIBS="$(call corner_libs,FF)" \
		$(VIEWS_WRITER) flow/views.tcl > $(VIEWS_WORK)/fast.log
	$(foreach grade,$(GRADES),for mode in $(MODES); do \
		$(VIEWS_ENV) $(GRADE_VARS_$(grade)) VIEWS_GRADE=$(grade) VIEWS_MODE=$$mode \
			VIEWS_SLOW_LIBS="$(call corner_libs,SS)" VIEWS_FAST_LIBS="$(call corner_libs,FF)" \
			$(VIEWS_WRITER) flow/views_mode.tcl > $(VIEWS_WORK)/$(grade)_$$mode.log || exit 1; \
	done;)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# EQUIVALENCE, FOUR-STATE AND SCAN SHIFT CHECKS
include tools/checks.mk

CHECKS ?= build/checks
NETLIST_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(CHECKS)/netlist/final.v
EQUIV_NETLIST = $(CHECKS)/netlist/final_no_scan_out.v
CHAIN_REPORT = $(abspath $(BUILD))/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/scan_chains.txt
CELL_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))
MACRO_MODELS = $(wildcard rtl/macros/*.sv)
CELL_MODELS = $(CHECKS)/models/cells.v
GATE_MODELS = $(CHECKS)/models/gates.v

.PHONY: equiv fourstate scanshift repair-bench
equiv: $(CHECKS)/equiv/passed
fourstate: $(CHECKS)/fourstate/passed
scanshift: $(CHECKS)/scanshift/passed

$(FINAL_NETLIST) $(EQUIV_NETLIST) &: $(NETLIST_ODB) scripts/write_netlists.tcl
	mkdir -p $(CHECKS)/netlist
	NETLIST_ODB=$(NETLIST_ODB) FINAL_NETLIST=$(FINAL_NETLIST) EQUIV_NETLIST=$(EQUIV_NETLIST) \
	$(NETLIST_WRITER) scripts/write_netlists.tcl > $(CHECKS)/netlist/write.log

$(CELL_MODELS) $(GATE_MODELS) &: scripts/cell_models.py
	mkdir -p $(CHECKS)/models
	$(CHECK_PIN) python3 scripts/cell_models.py --cells $(CELL_MODELS) --gates $(GATE_MODELS) $(CELL_LIBS)

$(CHECKS)/equiv/passed: $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.sh
	rm -f $@
	EQUIV_DIR=$(CHECKS)/equiv NETLIST=$(EQUIV_NETLIST) HINTS=$(SYNTH_DIR)/hints RTL="$(RTL_FILES)" \
	LIBERTY="$(CELL_LIBS) $(ADDITIONAL_LIBS)" $(EQUIV_CHECK)
	touch $@

$(CHECKS)/fourstate/passed: $(RTL_FILES) $(MACRO_MODELS) $(NETLIST) $(CELL_MODELS) $(GATE_MODELS) \
		$(wildcard tests/fourstate/*.sv) scripts/gated_flops.py tools/fourstate.sh
	rm -f $@
	FOURSTATE_DIR=$(CHECKS)/fourstate NETLIST=$(NETLIST) RTL="$(RTL_FILES)" MACROS="$(MACRO_MODELS)" \
	CELLS=$(CELL_MODELS) GATES=$(GATE_MODELS) $(FOURSTATE_SIM)
	touch $@

# REPAIR BENCH
# The sign-off counts the repair testbench only in coverage and mutants, so
# its runs, listed once in signoff/common.toml, also run here as a test.
REPAIR_TESTS = $(shell python3 -c 'import tomllib; config = tomllib.load(open("signoff/common.toml", "rb")); \
	print(" ".join(run.removeprefix("+test=") for bench in config["extra_bench"] \
	if bench["top"] == "u3a_repair_tb" for run in bench["plusargs"]))')
REPAIR_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

repair-bench: $(CELL_MODELS) $(GATE_MODELS)
	REPAIR_DIR=$(CHECKS)/repair RTL="$(RTL_FILES)" MACROS="$(MACRO_MODELS)" CELLS=$(CELL_MODELS) \
	GATES=$(GATE_MODELS) BENCH="tb/u3a_tb_pkg.sv tb/u3a_repair_tb.sv" TESTS="$(REPAIR_TESTS)" \
	PERIOD_NS=$(REPAIR_PERIOD_NS) $(REPAIR_SIM)

$(CHECKS)/scanshift/passed: $(FINAL_NETLIST) $(MACRO_MODELS) $(CELL_MODELS) $(GATE_MODELS) \
		tests/scanshift/u3a_scan_shift_tb.sv scripts/scan_summary.py tools/scanshift.sh
	rm -f $@
	SCANSHIFT_DIR=$(CHECKS)/scanshift NETLIST=$(FINAL_NETLIST) CHAIN_REPORT=$(CHAIN_REPORT) \
	MACROS="$(MACRO_MODELS)" CELLS=$(CELL_MODELS) GATES=$(GATE_MODELS) $(SCANSHIFT_SIM)
	touch $@

# CONTINUOUS INTEGRATION
# The test command: the model's and scripts' tests, the testbench with its
# coverage and mutants, the flow at full size to GDS, the early sign-off runs
# on the placed layout, and the project's own checks on the placed and routed
# layouts. A miss of an own check passes only while signoff/pending lists it.
# The layout is built at the 1.5 GHz grade and serves both grades, so the
# testbench's coverage and mutants run once, at that grade's period.
SIGNOFF_RUN = signoff run signoff/tranas_u3a_1500mhz.toml
SIGNOFF_RUN_1410 = signoff run signoff/tranas_u3a.toml
OWN_CHECK = python3 scripts/own_check.py
PLACED_ODB = $(RESULTS)/3_place.odb

.PHONY: ci model place-gate place-setup
ci:
	python3 -m pytest -q model tests/scripts
	$(MAKE) -C formal proofs
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(SIGNOFF_RUN_1410) --only lock,design,bench --out build/signoff/ci_function_1410
	$(SIGNOFF_RUN_8E) --only lock,design,bench --out build/signoff/ci_function_8e
	$(OWN_CHECK) repair_bench -- $(MAKE) repair-bench
	$(OWN_CHECK) repair_bench_8e -- $(MAKE) repair-bench-8e
	$(MAKE) ci-layout
	$(MAKE) ci-layout-8e
	@echo "CI PASS"

# The layout of one part: the flow to GDS, the early sign-off of each grade on
# the placed DEF, and the own checks. Keys of the derivative end in _8e.
ci-layout:
	$(MAKE) place
	$(OWN_CHECK) place_gate$(PART_SUFFIX) -- $(MAKE) place-gate
	$(OWN_CHECK) place_setup$(PART_SUFFIX) -- $(MAKE) place-setup
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml --early $(PLACED_DEF) --out build/signoff/ci_early_$$grade || exit 1; \
	done
	$(OWN_CHECK) floorplan$(PART_SUFFIX) -- $(FLOORPLAN_CHECK)
	$(OWN_CHECK) pins$(PART_SUFFIX) -- $(PIN_CHECK)
	$(OWN_CHECK) utilization$(PART_SUFFIX) -- $(MAKE) utilization
	$(MAKE) final
	$(OWN_CHECK) route_gate$(PART_SUFFIX) -- $(ROUTE_GATE)
	$(OWN_CHECK) slvt$(PART_SUFFIX) -- python3 scripts/vt_share.py $(FINAL_RESULTS)/6_final.def
	$(OWN_CHECK) equivalence$(PART_SUFFIX) -- $(MAKE) equiv
	$(OWN_CHECK) fourstate$(PART_SUFFIX) -- $(MAKE) fourstate
	$(OWN_CHECK) scanshift$(PART_SUFFIX) -- $(MAKE) scanshift

SIGNOFF_RUN_8E = signoff run signoff/tranas_u3a_8e.toml
OUTLINE ?= five
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(PLACED_DEF) --config $(FLOW_CONFIG) --outline $(OUTLINE)

# The five-engine part keeps the outline, pins and pin positions of release
# 1.3, so that it drops into the floorplan of the 1.41 GHz part. The
# derivative keeps those of its first layout.
PIN_LIST ?= tests/cases/pins_release_1_3.txt
PIN_CHECK = python3 scripts/pin_list.py $(PLACED_DEF) --compare $(PIN_LIST)

ROUTE_GATE = python3 scripts/route_gate.py --clocks $(FINAL_REPORTS)/6_final_clocks.txt \
	--drc $(FINAL_REPORTS)/5_route_drc.rpt \
	$$(test -f $(FINAL_REPORTS)/5_4_eco_drc.rpt && echo --drc $(FINAL_REPORTS)/5_4_eco_drc.rpt)

place-gate: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) $(LAYOUT_GATE) flow/place_gate.tcl

place-setup: $(PLACED_ODB)
	PLACED_TIMING=$(REPORTS)/3_place_timing.txt $(LAYOUT_GATE) flow/place_setup.tcl

# SIGN-OFF
# Rebuilds the block to GDS and its views, runs the whole sign-off of each
# grade on the one layout and then the project's own checks, and fails at the
# end if any of them failed. It runs outside CI, and records its figures in
# runs/signoff.csv.
SIGNOFF_OUT = build/signoff/$(firstword $(GRADES))
SIGNOFF_JOBS ?= 6
# The specification's full-access power of each macro at 709 ps, and the
# same scaled to 667 ps
SPEC_MACRO_MW_tranas_u3a = fakeram_256x64=4.0 fakeram7_128x64=2.5
SPEC_MACRO_MW_tranas_u3a_1500mhz = fakeram_256x64=4.25 fakeram7_128x64=2.66
SPEC_MACRO_MW_tranas_u3a_8e = $(SPEC_MACRO_MW_tranas_u3a)
# Workload power by cell group and engine, held to the release's target,
# which for the derivative is the five-engine one scaled by 8/5
POWER_LIMIT_MW ?= 100
POWER_GROUPS = python3 scripts/power_groups.py --def $(FINAL_RESULTS)/6_final.def --limit-mw $(POWER_LIMIT_MW) \
	$(addprefix --liberty ,$(CELL_LIBS)) $(addprefix --macro-liberty ,$(ADDITIONAL_LIBS))

.PHONY: signoff
signoff: views
	failed=0; \
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$$grade || failed=1; \
	done; \
	$(OWN_CHECK) route_gate$(PART_SUFFIX) -- $(ROUTE_GATE) || failed=1; \
	$(OWN_CHECK) slvt$(PART_SUFFIX) -- python3 scripts/vt_share.py $(FINAL_RESULTS)/6_final.def || failed=1; \
	$(OWN_CHECK) floorplan$(PART_SUFFIX) -- $(FLOORPLAN_CHECK) || failed=1; \
	$(OWN_CHECK) pins$(PART_SUFFIX) -- $(PIN_CHECK) || failed=1; \
	$(foreach grade,$(GRADES),$(OWN_CHECK) macro_power_$(grade) -- python3 scripts/macro_power.py --config signoff/$(grade).toml \
		--instances build/signoff/$(grade)/power/instances.tsv $(SPEC_MACRO_MW_$(grade)) || failed=1; ) \
	$(OWN_CHECK) power_groups$(PART_SUFFIX) -- $(POWER_GROUPS) $(SIGNOFF_OUT)/power/instances.tsv || failed=1; \
	$(OWN_CHECK) equivalence$(PART_SUFFIX) -- $(MAKE) equiv || failed=1; \
	$(OWN_CHECK) fourstate$(PART_SUFFIX) -- $(MAKE) fourstate || failed=1; \
	$(OWN_CHECK) scanshift$(PART_SUFFIX) -- $(MAKE) scanshift || failed=1; \
	$(OWN_CHECK) repair_bench$(PART_SUFFIX) -- $(MAKE) repair-bench || failed=1; \
	$(OWN_CHECK) hold_cells$(PART_SUFFIX) -- $(MAKE) hold-cells || failed=1; \
	exit $$failed

# The protocol models run outside CI.
model:
	$(MAKE) -C formal

# EIGHT-ENGINE DERIVATIVE
# Every target of the five-engine part has a twin with the suffix -8e, which
# builds the derivative at 709 ps in folders of its own.
PART_8E = DESIGN_JSON=design_8e.json FLOW_CONFIG=flow/config_8e.mk BUILD=build/flow_8e \
	VIEWS=build/views_8e CHECKS=build/checks_8e GRADES=tranas_u3a_8e PART_SUFFIX=_8e \
	OUTLINE=eight PIN_LIST=tests/cases/pins_8e.txt POWER_LIMIT_MW=160 SIGNOFF_JOBS=3 ENGINES=8

%-8e:
	$(MAKE) --no-print-directory $* $(PART_8E)
