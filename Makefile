# polecat-acq build

LEVELS  := acq_slice polecat_acq
THREADS ?= 4
SHELL   := /bin/bash

include tools/tools.mk
include flow/settings.mk

# Sample clock grades. Every layout is built at the fast grade, and both grades are signed off
# on it. The constraints read the grade's period from the design description in GRADE_DESIGN.
GRADE       ?= fast
grade_design = designs/$(1)$(if $(filter fast,$(2)),_175).json
grade_names  = $(1) $(1)_175
GRADE_DESIGN = $(call grade_design,$(or $(LEVEL),polecat_acq),$(GRADE))
export GRADE_DESIGN

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place cts route eco antenna final gds abstract images check-floorplan equivalence equivalence-final early ci clean \
  trigger-units FORCE

all: place

# Run a target at every level in turn
synth floorplan pdn scan place cts route eco antenna final gds images:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level level-$@ || exit 1; done

# Check every level, then see the clock gate check fail on a slice whose first trigger unit gate
# has its test input on scan_en, and fail at the end if anything failed
check-floorplan:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level level-$@ || status=1; done; \
	$(MAKE) --no-print-directory check-floorplan-case || status=1; exit $$status

.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p build/checks
	@python3 tests/cases/def_gate_test_input.py build/acq_slice/3_place.def build/checks/gate_test_input.def \
	  'g_unit*.u_gate.u_cell' scan_en > build/checks/gate_test_input.log 2>&1 || { cat build/checks/gate_test_input.log; exit 1; }
	@if $(MAKE) --no-print-directory LEVEL=acq_slice level-check-floorplan CHECK_DEF=build/checks/gate_test_input.def \
	    >> build/checks/gate_test_input.log 2>&1; then \
	  echo "check-floorplan: the clock gate check passed a gate on the wrong test input"; exit 1; \
	fi
	@grep -E '^def_gate_test_input|FAIL' build/checks/gate_test_input.log
	@grep -q 'FAIL  gate .* test input (port scan_en, expected port test_mode)' build/checks/gate_test_input.log
	@echo "check-floorplan: the clock gate check fails on a gate tied to the wrong test input, as it must"

abstract:
	@$(MAKE) --no-print-directory LEVEL=acq_slice level-abstract

# Synthesize the slice alone at each trigger unit count
trigger-units:
	@$(MAKE) --no-print-directory LEVEL=acq_slice level-trigger-units

equivalence:
	@for level in $(or $(EQUIV_LEVEL),$(LEVELS)); do $(MAKE) --no-print-directory LEVEL=$$level level-equivalence || exit 1; done

equivalence-final:
	@for level in $(or $(EQUIV_LEVEL),$(LEVELS)); do $(MAKE) --no-print-directory LEVEL=$$level level-equivalence-final || exit 1; done

# Hold each placed level's constraints and taps to the sign-off limits
early: place
	@for level in $(LEVELS); do signoff run -j $(THREADS) signoff/$$level.toml --early build/$$level/3_place.def || exit 1; done

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Build the testbench with the simulator and run every bench run, then the fault runs and the
# clock gating bench, at the sample period of the grade (fast unless GRADE=standard)
.PHONY: bench bench-long bench-gating bench-gating-faults
bench:
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) bash tests/run_bench.sh
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) OUT=build/tb_faults RUNS=tests/cases/bench_faults.runs BENCH_EXTRA=tb/step_fault.sv bash tests/run_bench.sh
	@$(MAKE) --no-print-directory bench-gating

# ABORT, invalid clocks and a unit turned on by APPLY around the clock gates, in a bench of
# their own on the locked bench's drivers, monitors, model and scoreboard
bench-gating:
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) bash tests/gating/run.sh

# The clock gating bench on RTL copies with each gating fault of tests/cases/gating_faults.txt
bench-gating-faults:
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) bash tests/gating/faults.sh

# The bench on RTL copies with each assertion fault of tests/cases/assertion_faults.txt, each of
# which must make its own assertion fire
.PHONY: assertion-faults
assertion-faults:
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) bash tests/assertion_faults.sh

# Long records, outside CI
bench-long:
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) OUT=build/tb_long RUNS=tests/cases/bench_long.runs bash tests/run_bench.sh

# Every level from the sources to GDS, then the sign-off command on each level at both grades,
# which records its figures in runs/signoff.csv, and the project's own checks. The sign-off runs
# go one after another in the background while the own checks run, since those read only the
# build; the power breakdown and windows read the sign-off runs and come after both.
.PHONY: signoff
SIGNOFF_FLAGS ?= --record
SIGNOFF_LEVELS := acq_slice acq_slice_175 polecat_acq polecat_acq_175
OWN_CHECKS := check-floorplan fourstate scan-sim check-trunks check-skew flat-timing bench bench-long equivalence \
  equivalence-final proof-output assertion-faults bench-gating-faults power-states
signoff: gds
	@mkdir -p build/signoff_runs; status=0; \
	( for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff_runs/$$level > build/signoff_runs/$$level.log 2>&1; \
	  done ) & runs=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory SCAN_NETLIST=6_final $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	wait $$runs; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' build/signoff_runs/$$level.log; \
	  grep -q '^SIGNOFF PASS' build/signoff_runs/$$level.log || { status=1; failed="$$failed sign-off:$$level"; }; \
	done; \
	for grade in fast standard; do \
	  $(MAKE) --no-print-directory GRADE=$$grade power-breakdown || { status=1; failed="$$failed power-breakdown:$$grade"; }; \
	  $(MAKE) --no-print-directory GRADE=$$grade power-windows || { status=1; failed="$$failed power-windows:$$grade"; }; \
	done; \
	python3 scripts/check_flow.py || { status=1; failed="$$failed flow-results"; }; \
	if [ $$status -eq 0 ]; then echo "make signoff: every level and check passed"; else echo "make signoff: failed:$$failed"; fi; \
	exit $$status

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# Long-life grade from the kit
$(GRADE_SDC) $(GRADE_TCL) &: flow/grade.tcl
	tclsh flow/grade.tcl

ifdef LEVEL
include flow/$(LEVEL).mk

B           := build/$(LEVEL)
DESIGNS_DIR ?= designs
DESIGN_JSON := $(DESIGNS_DIR)/$(LEVEL).json
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing)
endif
json_list    = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d$(2) or []))' $(1))
RTL_FILES   := $(call json_list,$(DESIGN_JSON),["files"])
RTL_INCLUDE := $(call json_list,$(DESIGN_JSON),.get("inc"))
FLOW_SDC    := $(call json_list,$(DESIGN_JSON),["flow"]["sdc"])

# Views of each corner, with the slice's own at the top
ifeq ($(LEVEL),polecat_acq)
SLICE_VIEWS := build/acq_slice/abstract
MACRO_LEFS  := $(SRAM_LEF) $(SLICE_VIEWS)/acq_slice.lef
LIBS_SLOW   := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(SLICE_VIEWS)/acq_slice_slow.lib
LIBS_TYP    := $(CELL_LIB_TYP) $(SRAM_LIB_TYP) $(SLICE_VIEWS)/acq_slice_typ.lib
LIBS_FAST   := $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(SLICE_VIEWS)/acq_slice_fast.lib
SYNTH_BLACKBOXES := acq_slice
SLICE_INPUTS := $(SLICE_VIEWS)/acq_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/acq_slice_$(corner).lib)
BLOCK_GDS    := build/acq_slice/6_final.gds

$(SLICE_INPUTS): FORCE
	@$(MAKE) --no-print-directory LEVEL=acq_slice level-abstract

$(BLOCK_GDS): FORCE
	@$(MAKE) --no-print-directory LEVEL=acq_slice level-gds
else
MACRO_LEFS  := $(SRAM_LEF)
LIBS_SLOW   := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
LIBS_TYP    := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
LIBS_FAST   := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
SYNTH_BLACKBOXES :=
SLICE_INPUTS :=
BLOCK_GDS    :=
endif

CONSTRAINTS := $(wildcard constraints/$(LEVEL)/*.sdc) constraints/sample_grade.sdc $(GRADE_DESIGN) $(GRADE_SDC)

export LEVEL THREADS SDC_READ_DIRS TECH_LEF CELL_LEF MACRO_LEFS LIBS_SLOW LIBS_TYP LIBS_FAST PLATFORM_DIR FLOW_SDC
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_MASTER
export BUILD_DIR := $(B)

# Write a corner's copy of a SPEF with its capacitance unit scaled as WIRE_CAP_SCALE gives
define scale_wire_cap
	@scale="$(patsubst $(2):%,%,$(filter $(2):%,$(WIRE_CAP_SCALE)))"; test -n "$$scale" || { echo "no WIRE_CAP_SCALE for $(2)"; exit 1; }; \
	awk -v scale="$$scale" '/^\*C_UNIT/ && !done {if ($$2 != 1 || $$3 != "PF") exit 1; $$0 = "*C_UNIT " scale " PF"; done = 1} {print}' \
	  $(1) > $(3).partial && mv $(3).partial $(3) || { echo "$(1) has no *C_UNIT 1 PF"; exit 1; }

endef

# Rewrite a stage's stamp only when the content of its inputs or settings changes
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(1)); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(LEVEL): $(basename $(notdir $@)) inputs changed"; fi
endef

# Run one stage script and keep its log
define run_stage
	@mkdir -p $(B)/logs
	@echo "$(LEVEL): $(1) started"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/$(1).tcl > $(B)/logs/$(2).log 2>&1 || { tail -20 $(B)/logs/$(2).log; exit 1; }; \
	echo "$(LEVEL): $(1) done in $$(( $$(date +%s) - start )) s"
endef

COMMON_INPUTS := Makefile tools/tools.mk $(ROUTE_HOOKS) flow/settings.mk flow/$(LEVEL).mk flow/common.tcl $(FLOW_SDC) $(CONSTRAINTS)

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) $(CONSTRAINTS) tools/synth.tcl $(COMMON_INPUTS)
$(B)/stamps/synth.md5: FORCE $(GRADE_SDC)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES) $(RTL_INCLUDE) $(SYNTH_PARAMETERS))

$(B)/1_synth.v: $(B)/stamps/synth.md5
	@mkdir -p $(B)/logs
	@echo "$(LEVEL): synthesis started"
	@start=$$(date +%s); \
	SYNTH_TOP=$(LEVEL) SYNTH_NETLIST=$@ SYNTH_STAGES=$(B)/1_synth.stages \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC="$(FLOW_SDC)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_RUN) > $(B)/logs/1_synth.log 2>&1 || { tail -20 $(B)/logs/1_synth.log; exit 1; }; \
	echo "$(LEVEL): synthesis done in $$(( $$(date +%s) - start )) s"

# Floorplan
FLOORPLAN_VARS := CORE_UTILIZATION REPAIR_ALLOWANCE DIE_SIZE CORE_MARGIN MACRO_HALO MACRO_HALO_Y SRAM_PIN_CHANNEL \
  SRAM_PAIR_GAP SRAM_EDGE_CLEARANCE SRAM_CHANNEL_DENSITY PINS_SOUTH PINS_NORTH PIN_LAYERS_HORIZONTAL \
  PIN_LAYERS_VERTICAL SOUTH_BAND SLICE_CHANNEL SLICE_SIDE SLICE_MASTER SEGMENT_SRAM_SLICES PINS_WEST PINS_EAST \
  DIE_ASPECT_RATIO PINS_SOUTH_CENTRE PIN_PITCH PIN_EDGE_GAP SCAN_CELL_MAP \
  EAST_CROSSINGS EAST_CROSSING_FILL NORTH_BAND SOUTH_BAND_CELLS BAND_UTILIZATION BAND_CROSSINGS ROUTE_ADJUSTMENTS
export $(FLOORPLAN_VARS)
$(B)/stamps/floorplan.md5: FORCE $(B)/1_synth.v $(SLICE_INPUTS) $(GRADE_TCL)
	$(call stamp,$(B)/1_synth.v $(SLICE_INPUTS) $(GRADE_TCL) flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl flow/outline_slice.tcl flow/outline_top.tcl $(COMMON_INPUTS),$(foreach v,$(FLOORPLAN_VARS),$($(v))))

$(B)/2_floorplan.odb: $(B)/stamps/floorplan.md5
	$(call run_stage,floorplan,2_floorplan)

# Power grid
PDN_VARS := PDN_STRAP_PITCH
export $(PDN_VARS)
$(B)/stamps/pdn.md5: FORCE $(B)/2_floorplan.odb
	$(call stamp,$(B)/2_floorplan.odb flow/pdn.tcl $(COMMON_INPUTS),$(foreach v,$(PDN_VARS),$($(v))))

$(B)/2_pdn.odb: $(B)/stamps/pdn.md5
	$(call run_stage,pdn,2_pdn)

# Scan
SCAN_VARS := SCAN_CELL_MAP SCAN_CHAINS SCAN_EXCLUDE SCAN_OUT_BUFFER SCAN_RING
export $(SCAN_VARS)
$(B)/stamps/scan.md5: FORCE $(B)/2_pdn.odb
	$(call stamp,$(B)/2_pdn.odb flow/scan.tcl $(COMMON_INPUTS),$(foreach v,$(SCAN_VARS),$($(v))))

$(B)/3_scan.odb: $(B)/stamps/scan.md5
	$(call run_stage,scan,3_scan)

# Placement
PLACE_VARS := PLACE_DENSITY DONT_USE_CELLS SPARE_CELLS SPARE_TIE SPARE_PITCH SPARE_GROUPS
export $(PLACE_VARS) PLACED_UTILIZATION_TOLERANCE DIE_AREA_MAX SCAN_ENABLE_FANOUT_MAX TEST_MODE_GATES
$(B)/stamps/place.md5: FORCE $(B)/3_scan.odb
	$(call stamp,$(B)/3_scan.odb flow/place.tcl $(COMMON_INPUTS),$(foreach v,$(PLACE_VARS),$($(v))))

$(B)/3_place.odb: $(B)/stamps/place.md5
	$(call run_stage,place,3_place)

$(B)/3_place.def: $(B)/3_place.odb
	@test -f $@ && touch $@

# Clock tree
CTS_VARS := CLOCK_PORTS CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_SINK_SLEW CTS_ARGS HOLD_MARGIN HOLD_CELLS SETUP_MARGIN SLEW_MARGIN \
  CLOCK_GATE_CELL CLOCK_GATE_BUFFER
export $(CTS_VARS) GRADE_TCL
$(B)/stamps/cts.md5: FORCE $(B)/3_place.odb $(GRADE_TCL)
	$(call stamp,$(B)/3_place.odb $(GRADE_TCL) flow/cts.tcl $(COMMON_INPUTS),$(foreach v,$(CTS_VARS),$($(v))))

$(B)/4_cts.odb: $(B)/stamps/cts.md5
	$(call run_stage,cts,4_cts)

$(B)/4_cts.def: $(B)/4_cts.odb
	@test -f $@ && touch $@

# Routing
ROUTE_VARS := ROUTE_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN EXTRACTION_RULES
export $(ROUTE_VARS)
$(B)/stamps/route.md5: FORCE $(B)/4_cts.odb
	$(call stamp,$(B)/4_cts.odb $(GRADE_TCL) flow/route.tcl $(COMMON_INPUTS),$(foreach v,$(ROUTE_VARS) $(CTS_VARS),$($(v))))

$(B)/5_route.odb: $(B)/stamps/route.md5
	$(call run_stage,route,5_route)

$(B)/5_route.def: $(B)/5_route.odb
	@test -f $@ && touch $@

# Post-route repair
export WIRE_CAP_SCALE
$(B)/stamps/eco.md5: FORCE $(B)/5_route.odb
	$(call stamp,$(B)/5_route.odb flow/eco.tcl $(COMMON_INPUTS),$(foreach v,$(ROUTE_VARS) $(CTS_VARS) DONT_USE_CELLS WIRE_CAP_SCALE,$($(v))))

# Repeat the ECO on its own result, at most twice, while the extracted wires still break the slew
# or capacitance limit: the router's detours on rewired nets can exceed the estimate that repair used
$(B)/5_eco.odb: $(B)/stamps/eco.md5
	$(call run_stage,eco,5_eco)
	@rm -f $(B)/logs/5_eco_2.log $(B)/logs/5_eco_3.log; \
	log=$(B)/logs/5_eco.log; \
	for round in 2 3; do \
	  grep -q '^5_eco: after: .* 0 slew, 0 capacitance' $$log && break; \
	  grep '^5_eco: after:' $$log; \
	  echo "$(LEVEL): eco round $$round started"; \
	  log=$(B)/logs/5_eco_$$round.log; \
	  ECO_INPUT=5_eco $(PNR_RUN) flow/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; \
	grep '^5_eco: after:' $$log

$(B)/5_eco.def: $(B)/5_eco.odb
	@test -f $@ && touch $@

# Antenna check of the routed level with OpenROAD's rule, which reads the antenna figures of the
# blocks' pins (the router's own check missed a fault at a slice pin), and repair of each net it
# names; the level fails where a net still breaks the rule after the repair
define antenna_check
	@ANTENNA_DEF=$(B)/$(1).def ANTENNA_REPORT=$(B)/reports/antenna_$(1).rpt ANTENNA_NETS=$(B)/reports/antenna_$(1)_nets.txt \
	  openroad -threads $(THREADS) -no_splash -exit flow/antenna_check.tcl > $(B)/logs/antenna_$(1).log 2>&1 \
	  || { tail -20 $(B)/logs/antenna_$(1).log; exit 1; }; \
	grep '^antenna check:' $(B)/logs/antenna_$(1).log
endef

$(B)/stamps/antenna.md5: FORCE $(B)/5_eco.odb
	$(call stamp,$(B)/5_eco.odb flow/antenna.tcl flow/antenna_check.tcl $(COMMON_INPUTS),$(foreach v,$(ROUTE_VARS) DONT_USE_CELLS WIRE_CAP_SCALE,$($(v))))

$(B)/5_antenna.odb: $(B)/stamps/antenna.md5 | $(B)/5_eco.def
	@mkdir -p $(B)/reports $(B)/logs
	$(call antenna_check,5_eco)
	$(call run_stage,antenna,5_antenna)
	$(call antenna_check,5_antenna)
	@if [ -s $(B)/reports/antenna_5_antenna_nets.txt ]; then \
	  echo "$(LEVEL): nets still break the antenna rule after the repair:"; cat $(B)/reports/antenna_5_antenna_nets.txt; \
	  rm -f $@; exit 1; fi
	@touch $@

$(B)/5_antenna.def: $(B)/5_antenna.odb
	@test -f $@ && touch $@

# Fill and final netlist
FINAL_VARS := FILL_CELLS
export $(FINAL_VARS)
$(B)/stamps/final.md5: FORCE $(B)/5_antenna.odb
	$(call stamp,$(B)/5_antenna.odb flow/final.tcl $(COMMON_INPUTS),$(foreach v,$(FINAL_VARS) $(ROUTE_VARS),$($(v))))

$(B)/6_final.odb: $(B)/stamps/final.md5
	$(call run_stage,final,6_final)

$(B)/6_final.def $(B)/6_final.v: $(B)/6_final.odb
	@test -f $@ && touch $@

# Layout of the level, with the kit's cells and memories and, at the top, the slice's own
GDS_INPUTS := $(B)/6_final.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS) $(BLOCK_GDS)
$(B)/stamps/gds.md5: FORCE $(B)/6_final.def $(BLOCK_GDS)
	$(call stamp,$(GDS_INPUTS) flow/gds_merge.py,)

$(B)/6_final.gds: $(B)/stamps/gds.md5
	@echo "$(LEVEL): layout merge started"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds_merge.py -rd def_file=$(B)/6_final.def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS) $(SRAM_GDS)" -rd blocks="$(BLOCK_GDS)" -rd layer_map=$(LAYER_MAP) -rd out=$@ \
	  > $(B)/logs/6_gds.log 2>&1 || { tail -20 $(B)/logs/6_gds.log; exit 1; }; \
	echo "$(LEVEL): layout merge done in $$(( $$(date +%s) - start )) s"

# Wires of the routed level, extracted from the DEF as sign-off extracts them
$(B)/6_final.spef: $(B)/6_final.def scripts/extract_level.tcl
	@echo "$(LEVEL): extraction of the routed level"
	@EXTRACT_SPEF=$@ openroad -threads $(THREADS) -no_splash -exit scripts/extract_level.tcl > $(B)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(B)/logs/6_extract.log; exit 1; }

# Wires of one corner, with the capacitance unit scaled
$(B)/6_final_%.spef: $(B)/6_final.spef
	$(call scale_wire_cap,$<,$*,$@)

CORNER_SPEFS := $(foreach corner,$(CORNERS),$(B)/6_final_$(corner).spef)

# Slice views for the top from the routed slice, one session a corner
$(B)/stamps/abstract.md5: FORCE $(B)/6_final.odb $(CORNER_SPEFS)
	$(call stamp,$(B)/6_final.odb $(CORNER_SPEFS) flow/abstract.tcl $(COMMON_INPUTS),$(EXTRACTION_RULES))

$(B)/abstract/acq_slice.lef: $(B)/stamps/abstract.md5
	@mkdir -p $(B)/abstract
	$(foreach corner,$(CORNERS),$(call run_abstract,$(corner)))

define run_abstract
	@echo "$(LEVEL): views at the $(1) corner"
	@ABSTRACT_CORNER=$(1) $(PNR_RUN) flow/abstract.tcl > $(B)/logs/abstract_$(1).log 2>&1 || { tail -20 $(B)/logs/abstract_$(1).log; exit 1; }

endef

$(foreach corner,$(CORNERS),$(B)/abstract/acq_slice_$(corner).lib): $(B)/abstract/acq_slice.lef

# Hand-off views of the level, each timing view in a session of its own
HANDOFF := build/handoff/$(LEVEL)
level-handoff: $(B)/6_final.gds $(B)/6_final.odb $(B)/6_final.v $(CORNER_SPEFS) $(SLICE_INPUTS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) build/handoff_logs
	@echo "$(LEVEL): hand-off views in $(HANDOFF)"
	@cp $(B)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	@cp $(B)/6_final.v $(HANDOFF)/$(LEVEL).v
	@for corner in $(CORNERS); do cp $(B)/6_final_$$corner.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; done
	@for corner in $(CORNERS); do \
	  log=build/handoff_logs/$(LEVEL)_views_$$corner.log; \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF) $(PNR_RUN) flow/abstract.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@POWER_NETLIST=$(HANDOFF)/$(LEVEL)_pg.v $(PNR_RUN) flow/power_netlist.tcl > build/handoff_logs/$(LEVEL)_pg.log 2>&1 \
	  || { tail -20 build/handoff_logs/$(LEVEL)_pg.log; exit 1; }
	@for name in $(call grade_names,$(LEVEL)); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=build/handoff_logs/$${name}_sdc_$$mode.log; \
	    GRADE_DESIGN=designs/$$name.json HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$${name}_$$mode.sdc \
	      sta -threads $(THREADS) -no_splash -exit scripts/handoff_sdc.tcl \
	      > $$log 2>&1 && grep -q '^handoff_sdc: wrote' $$log || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	@python3 scripts/handoff_manifest.py $(HANDOFF)

# Picture of the placed level
doc/images/$(LEVEL)_placed.png: $(B)/3_place.def flow/image.tcl flow/$(LEVEL).mk
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(B)/logs/image.log 2>&1

# Picture of the routed level
doc/images/$(LEVEL)_routed.png: $(B)/6_final.def flow/image.tcl flow/$(LEVEL).mk
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(B)/logs/image_routed.log 2>&1

# Level targets
level-synth: $(B)/1_synth.v
level-floorplan: $(B)/2_floorplan.odb
level-pdn: $(B)/2_pdn.odb
level-scan: $(B)/3_scan.odb
level-place: $(B)/3_place.odb $(B)/3_place.def
level-cts: $(B)/4_cts.odb $(B)/4_cts.def
level-route: $(B)/5_route.odb $(B)/5_route.def
level-eco: $(B)/5_eco.odb $(B)/5_eco.def
level-antenna: $(B)/5_antenna.odb $(B)/5_antenna.def
level-final: $(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v
level-gds: $(B)/6_final.gds
level-abstract: $(B)/abstract/acq_slice.lef
level-images: doc/images/$(LEVEL)_placed.png doc/images/$(LEVEL)_routed.png
level-check-floorplan: $(B)/3_place.def
	@CHECK_DEF=$(or $(CHECK_DEF),$<) LEVEL_LIMITS=signoff/$(LEVEL).limits.toml PIN_PLACES=$(PIN_PLACES) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# Write the list of the level's pin places from a routed database, by default the last built
level-pin-places:
	@PIN_DEF=$(or $(PIN_DEF),$(B)/6_final.def) PIN_PLACES=$(PIN_PLACES) PIN_SOURCE="$(PIN_SOURCE)" \
	  openroad -threads $(THREADS) -no_splash -exit scripts/pin_places.tcl

# Nets across the cut lines of a placed level, against the router's capacity there
CUT_STAGE ?= 3_place
level-cut-lines: $(B)/$(CUT_STAGE).odb
	@CUT_STAGE=$(CUT_STAGE) $(PNR_RUN) flow/cut_lines.tcl > $(B)/logs/cut_lines_$(CUT_STAGE).log 2>&1 \
	  || { tail -20 $(B)/logs/cut_lines_$(CUT_STAGE).log; exit 1; }
	@grep ': cut ' $(B)/logs/cut_lines_$(CUT_STAGE).log

# Synthesize and count the level at each trigger unit count, in folders of its own
TRIGGER_SWEEP ?= 1 2 3 4 5
level-trigger-units: $(GRADE_SDC)
	@for units in $(TRIGGER_SWEEP); do \
	  folder=build/trigger_units/$$units; mkdir -p $$folder; \
	  echo "trigger units $$units: synthesis in $$folder"; \
	  SYNTH_TOP=$(LEVEL) SYNTH_NETLIST=$$folder/1_synth.v SYNTH_STAGES=$$folder/1_synth.stages \
	  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_BLACKBOXES="" SYNTH_SDC="$(FLOW_SDC)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="TRIGGER_UNITS=$$units" \
	  $(SYNTH_RUN) > $$folder/1_synth.log 2>&1 || { tail -20 $$folder/1_synth.log; exit 1; }; \
	  COUNT_NETLIST=$$folder/1_synth.v COUNT_LABEL="trigger units $$units" BUILD_DIR=$$folder \
	  $(PNR_RUN) flow/count.tcl > $$folder/count.log 2>&1 || { tail -20 $$folder/count.log; exit 1; }; \
	  grep '^trigger units' $$folder/count.log; \
	done

level-equivalence: $(B)/1_synth.v
	@RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	$(EQUIV_RUN) $(LEVEL) $(B)/1_synth.v $(B)/1_synth.stages $(B)/equivalence

# Prove the routed netlist, in functional mode with the scan outputs left out
level-equivalence-final: $(B)/6_final.v
	@RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" \
	$(EQUIV_RUN) $(LEVEL) $(B)/6_final.v $(B)/1_synth.stages $(B)/equivalence_final

endif

# Four-state reset simulation of both levels' RTL
.PHONY: fourstate scan-sim
fourstate:
	@THREADS=$(THREADS) bash tools/fourstate.sh

# Shift a pattern through every scan chain of both levels' netlists, those of the stage SCAN_NETLIST
SCAN_NETLIST ?= 3_place
scan-sim:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level build/$$level/$(SCAN_NETLIST).v || exit 1; done
	@THREADS=$(THREADS) bash tools/scan_sim.sh build/acq_slice/$(SCAN_NETLIST).v build/polecat_acq/$(SCAN_NETLIST).v

# Induction proof of the readout output stage, on a copy of the RTL patched with PROOF_PATCH if
# that names a patch
.PHONY: proof-output
PROOF_PATCH ?=
proof-output:
	@bash tests/proof/prove_output.sh $(PROOF_PATCH)

# Each fault patch of the proof must end in a counterexample on the rule it names
.PHONY: proof-output-faults
proof-output-faults:
	@bash tests/proof/prove_faults.sh

ifdef LEVEL
# Verilog netlist of the placed level, scan chains included
$(B)/3_place.v: $(B)/3_place.odb flow/netlist.tcl
	@NETLIST_STAGE=3_place $(PNR_RUN) flow/netlist.tcl > $(B)/logs/3_place_netlist.log 2>&1 || { tail -20 $(B)/logs/3_place_netlist.log; exit 1; }
endif

# Hand-off views of every level, then each level timed from them alone in a fresh session at
# the slow and fast corners in every mode
.PHONY: handoff
HANDOFF_MODES := func shift capture
handoff: gds abstract
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level level-handoff || exit 1; done
	@$(MAKE) --no-print-directory handoff-timing
	@$(MAKE) --no-print-directory handoff-places

# The top's LEF against the die and pin places of release 1.1, then the same comparison seen to
# fail on a copy with one pin moved
.PHONY: handoff-places
handoff-places:
	@mkdir -p build/checks
	@python3 scripts/compare_lef_places.py build/handoff/polecat_acq/polecat_acq.lef flow/polecat_acq_pins.txt \
	  2>&1 | tee build/checks/handoff_places.log; test $${PIPESTATUS[0]} -eq 0
	@python3 tests/cases/lef_moved_pin.py build/handoff/polecat_acq/polecat_acq.lef build/checks/pin_moved.lef \
	  > build/checks/handoff_places_bad.log 2>&1
	@if python3 scripts/compare_lef_places.py build/checks/pin_moved.lef flow/polecat_acq_pins.txt \
	    >> build/checks/handoff_places_bad.log 2>&1; then \
	  echo "handoff-places: the comparison passed a LEF with a moved pin"; exit 1; \
	fi
	@grep '^compare_lef_places: FAIL' build/checks/handoff_places_bad.log
	@echo "handoff-places: the comparison fails on a moved pin, as it must"

.PHONY: handoff-timing
handoff-timing:
	@status=0; \
	for level in $(LEVELS); do \
	  for name in $$level $${level}_175; do \
	    for corner in slow fast; do \
	      libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	      test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	      for mode in $(HANDOFF_MODES); do \
	        log=build/handoff_logs/timing_$${name}_$${mode}_$$corner.log; \
	        LEVEL=$$level HANDOFF_GRADE=$$name HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_KIT_LIBS="$$libs" \
	          sta -threads $(THREADS) -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
	        grep '^handoff_timing' $$log || { echo "handoff_timing: $$name $$mode $$corner gave no figures, see $$log"; status=1; }; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$status

# Design checks that sign-off does not make: clock trunks, skew and flat timing
.PHONY: check-trunks check-skew flat-timing flat-parasitics
FLAT_TOP_SPEF ?=

# Count the results of every session, with one failure for a session that ended early
define tally
	awk '/^[0-9]+ passed, [0-9]+ failed$$/ {passed += $$1; failed += $$3} END {print passed " passed, " failed " failed"}' $(1)
endef

check-trunks:
	@mkdir -p build/checks; status=0; \
	for level in $(LEVELS); do \
	  log=build/checks/trunks_$$level.log; \
	  $(MAKE) --no-print-directory LEVEL=$$level level-check-trunks 2>&1 | tee $$log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "0 passed, 1 failed" >> $$log; \
	done; \
	$(MAKE) --no-print-directory check-trunks-case || status=1; \
	$(call tally,$(LEVELS:%=build/checks/trunks_%.log)); exit $$status

# See the trunk check fail on a routed slice whose first gate's output net has lost its rule and
# whose second gate's output net lies on Metal2 and Metal3
.PHONY: check-trunks-case
check-trunks-case:
	@mkdir -p build/checks
	@python3 tests/cases/def_gate_trunk.py build/acq_slice/6_final.def build/checks/gate_trunk.def \
	  > build/checks/gate_trunk.log 2>&1 || { cat build/checks/gate_trunk.log; exit 1; }
	@if $(MAKE) --no-print-directory LEVEL=acq_slice level-check-trunks TRUNK_DEF=build/checks/gate_trunk.def \
	    >> build/checks/gate_trunk.log 2>&1; then \
	  echo "check-trunks: the trunk check passed gate output nets off the rule"; exit 1; \
	fi
	@grep -E '^def_gate_trunk|FAIL  gate' build/checks/gate_trunk.log
	@grep -q 'FAIL  gate .* as a trunk .*rule none' build/checks/gate_trunk.log
	@echo "check-trunks: the trunk check fails on gate output nets off the trunk rule, as it must"

# Measure the skew of both levels flat, one session a corner
check-skew: flat-parasitics
	@mkdir -p build/checks; status=0; \
	for corner in slow fast; do \
	  log=build/checks/$(subst -,_,$@)_$$corner.log; \
	  libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	  test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" \
	    sta -threads $(THREADS) -no_splash -exit scripts/$(subst -,_,$@).tcl 2>&1 | tee $$log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "0 passed, 1 failed" >> $$log; \
	done; \
	$(call tally,build/checks/$(subst -,_,$@)_slow.log build/checks/$(subst -,_,$@)_fast.log); exit $$status

# Time both levels flat in every mode at both grades, one session a grade, corner and mode, each
# after a session that times the top on the slice's views
FLAT_MODES  := func shift capture
FLAT_GRADES ?= standard fast
flat-timing: flat-parasitics
	@mkdir -p build/checks build/flat_timing; status=0; \
	for grade in $(FLAT_GRADES); do \
	  design=$(call grade_design,polecat_acq,standard); \
	  test $$grade = fast && design=$(call grade_design,polecat_acq,fast); \
	  for corner in slow fast; do \
	    libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	    test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	    for mode in $(FLAT_MODES); do \
	      export GRADE_DESIGN=$$design FLAT_GRADE=$$grade FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" \
	        FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL); \
	      rm -f build/flat_timing/hier_$${grade}_$${mode}_$$corner.tcl; \
	      sta -threads $(THREADS) -no_splash -exit scripts/hier_timing.tcl > build/flat_timing/hier_$${grade}_$${mode}_$$corner.log 2>&1; \
	      grep '^hier_timing' build/flat_timing/hier_$${grade}_$${mode}_$$corner.log; \
	      log=build/checks/flat_timing_$${grade}_$${mode}_$$corner.log; \
	      sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $$log; \
	      test $${PIPESTATUS[0]} -eq 0 || status=1; \
	      grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "0 passed, 1 failed" >> $$log; \
	    done; \
	  done; \
	done; \
	$(call tally,$(foreach grade,$(FLAT_GRADES),$(foreach corner,slow fast,$(FLAT_MODES:%=build/checks/flat_timing_$(grade)_%_$(corner).log)))); \
	exit $$status

flat-parasitics:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level level-flat-parasitics || exit 1; done

ifdef LEVEL
level-check-trunks:
	@TRUNK_DEF=$(or $(TRUNK_DEF),$(B)/6_final.def) openroad -threads $(THREADS) -no_splash -exit scripts/check_clock_trunks.tcl

# Extract the routed level again whenever it is newer than the last extraction
level-flat-parasitics:
	@mkdir -p build/flat_timing
	@if [ ! build/flat_timing/$(LEVEL).spef -nt $(B)/6_final.def ]; then \
	  echo "$(LEVEL): extraction for flat timing"; \
	  EXTRACT_SPEF=build/flat_timing/$(LEVEL).spef openroad -threads $(THREADS) -no_splash -exit scripts/extract_level.tcl \
	    > build/flat_timing/$(LEVEL)_extract.log 2>&1 || { tail -20 build/flat_timing/$(LEVEL)_extract.log; exit 1; }; \
	fi
	$(foreach corner,$(CORNERS),$(call scale_wire_cap,build/flat_timing/$(LEVEL).spef,$(corner),build/flat_timing/$(LEVEL)_$(corner).spef))
endif


# Critical paths of one placed or routed level at the grade GRADE, in func mode at the slow
# corner. PATH_BUILD holds the level's layout, by default this build's, and PATH_STAGE picks
# 3_place or 6_final. The top reads the slice's views from PATH_SLICE.
.PHONY: path-report
PATH_STAGE     ?= 6_final
PATH_THRESHOLD ?= 0.0
PATH_GROUPS    ?= 30
export PATH_THRESHOLD PATH_GROUPS

ifdef LEVEL
PATH_BUILD ?= $(B)
PATH_SLICE ?= $(PATH_BUILD)/../acq_slice/abstract
PATH_OUT   := build/path_report/$(notdir $(patsubst %/,%,$(dir $(abspath $(PATH_BUILD)))))/$(LEVEL)
ifeq ($(LEVEL),polecat_acq)
PATH_LIBS   = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(PATH_SLICE)/acq_slice_slow.lib
PATH_LEFS   = $(SRAM_LEF) $(PATH_SLICE)/acq_slice.lef
else
PATH_LIBS   = $(LIBS_SLOW)
PATH_LEFS   = $(MACRO_LEFS)
endif

# Take the netlist and wires of the stage. A routed build of this tree has its own rule for
# the slow corner's wires, another build may hold them, and otherwise they are extracted here.
ifeq ($(PATH_STAGE),3_place)
PATH_NETLIST = $(PATH_OUT)/3_place.v
PATH_SPEF    = $(PATH_OUT)/3_place.spef
PATH_CLOCKS  = ideal
else ifeq ($(PATH_STAGE),6_final)
PATH_NETLIST = $(PATH_BUILD)/6_final.v
PATH_SPEF    = $(if $(filter $(B),$(PATH_BUILD))$(wildcard $(PATH_BUILD)/6_final_slow.spef),$(PATH_BUILD)/6_final_slow.spef,$(PATH_OUT)/6_final_slow.spef)
PATH_CLOCKS  = propagated
else
$(error PATH_STAGE is $(PATH_STAGE), not 3_place or 6_final)
endif

# Estimate the placed level's wires. They keep the platform's wire values without the slow
# corner's capacitance scale, as placement's own timing does, so that the two compare.
$(PATH_OUT)/3_place.spef $(PATH_OUT)/3_place.v &: $(PATH_BUILD)/3_place.def scripts/estimate_level.tcl
	@mkdir -p $(PATH_OUT)
	@echo "$(LEVEL): wire estimate of $<"
	@LIBS_SLOW="$(PATH_LIBS)" MACRO_LEFS="$(PATH_LEFS)" ESTIMATE_DEF=$< ESTIMATE_SPEF=$(PATH_OUT)/3_place.spef \
	  ESTIMATE_NETLIST=$(PATH_OUT)/3_place.v openroad -threads $(THREADS) -no_splash -exit scripts/estimate_level.tcl \
	  > $(PATH_OUT)/3_place_estimate.log 2>&1 || { tail -20 $(PATH_OUT)/3_place_estimate.log; exit 1; }
	@grep '^estimate:' $(PATH_OUT)/3_place_estimate.log

# Extract the routed level of another build and scale the wires to the slow corner
$(PATH_OUT)/6_final.spef: $(PATH_BUILD)/6_final.def scripts/extract_level.tcl
	@mkdir -p $(PATH_OUT)
	@echo "$(LEVEL): extraction of $<"
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@ MACRO_LEFS="$(PATH_LEFS)" openroad -threads $(THREADS) -no_splash -exit \
	  scripts/extract_level.tcl > $(PATH_OUT)/6_final_extract.log 2>&1 || { tail -20 $(PATH_OUT)/6_final_extract.log; exit 1; }

$(PATH_OUT)/6_final_slow.spef: $(PATH_OUT)/6_final.spef
	$(call scale_wire_cap,$<,slow,$@)

path-report: $(PATH_NETLIST) $(PATH_SPEF) $(PATH_LIBS) $(GRADE_SDC)
	@mkdir -p $(PATH_OUT)
	@echo "$(LEVEL): path report of $(PATH_BUILD)/$(PATH_STAGE) at the $(GRADE) grade"
	@start=$$(date +%s); \
	PATH_NETLIST=$(PATH_NETLIST) PATH_SPEF=$(PATH_SPEF) PATH_LIBS="$(PATH_LIBS)" PATH_CLOCKS=$(PATH_CLOCKS) \
	  sta -threads $(THREADS) -no_splash -exit scripts/path_report.tcl 2>&1 | tee $(PATH_OUT)/$(PATH_STAGE)_$(GRADE).log; \
	status=$${PIPESTATUS[0]}; \
	echo "$(LEVEL): path report done in $$(( $$(date +%s) - start )) s, see $(PATH_OUT)/$(PATH_STAGE)_$(GRADE).log"; \
	exit $$status
else
path-report:
	@echo "path-report: name the level in LEVEL"; exit 1
endif

# Power of each level's signed-off layout by group, kind and unit, at the grade (fast unless
# GRADE=standard), from the sign-off runs and netlists under POWER_BUILD
.PHONY: power-breakdown power-states power-windows power-cases
POWER_BUILD  ?= build
POWER_SUFFIX  = $(if $(filter fast,$(GRADE)),_175)
POWER_SCRIPT  = python3 scripts/power_breakdown.py $(POWER_FLAGS) --liberty $(CELL_LIB_TYP) --liberty $(SRAM_LIB_TYP)

power-breakdown:
	$(POWER_SCRIPT) $(POWER_BUILD)/signoff_runs/acq_slice$(POWER_SUFFIX) $(POWER_BUILD)/acq_slice/6_final.v
	$(POWER_SCRIPT) --liberty $(POWER_BUILD)/acq_slice/abstract/acq_slice_typ.lib \
	  --block acq_slice=$(POWER_BUILD)/signoff_runs/acq_slice$(POWER_SUFFIX) \
	  $(POWER_BUILD)/signoff_runs/polecat_acq$(POWER_SUFFIX) $(POWER_BUILD)/polecat_acq/6_final.v

# Workload clocks by sequencer state and clock gate, from the bench with the counters bound in
power-states:
	BENCH_BUILD="$(BENCH_BUILD)" DESIGN=$(GRADE_DESIGN) JOBS=$(THREADS) OUT=build/tb_power RUNS=tests/power/workload.runs \
	  BENCH_EXTRA=tests/power/state_monitor.sv bash tests/run_bench.sh
	python3 tests/power/state_table.py "build/tb_power/logs/test=workload.log" $(GRADE_DESIGN) \
	  --windows build/tb_power/windows_$(GRADE).json

# Power of the workload's first acquisition in each sequencer state, by the sign-off's power check
# with a window, on the layouts of POWER_ROOT's build folder (this tree by default)
POWER_ROOT ?= .
POWER_JOBS ?= 4
power-windows: power-states
	python3 scripts/power_windows.py --windows build/tb_power/windows_$(GRADE).json --root $(POWER_ROOT) \
	  --slice signoff/acq_slice$(POWER_SUFFIX).toml --top signoff/polecat_acq$(POWER_SUFFIX).toml \
	  --jobs $(POWER_JOBS) --out build/power_windows/$(notdir $(abspath $(POWER_ROOT)))_$(GRADE) \
	  --json build/power_windows/$(notdir $(abspath $(POWER_ROOT)))_$(GRADE).json

# The breakdown on a small sound case, which must pass, and on one case for each fault, which must fail
POWER_FAULTS = column field instance file total clock
power-cases:
	@passed=0; failed=0; \
	for fault in none $(POWER_FAULTS); do \
	  rm -rf build/power_cases/$$fault; \
	  python3 tests/cases/power_case.py build/power_cases/$$fault --fault $$fault > /dev/null || exit 1; \
	  $(POWER_SCRIPT) build/power_cases/$$fault/run build/power_cases/$$fault/netlist.v > build/power_cases/$$fault.log 2>&1; \
	  code=$$?; expected=fail; test $$fault = none && expected=pass; \
	  if { test $$expected = pass && test $$code -eq 0; } || { test $$expected = fail && test $$code -ne 0; }; then \
	    passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "$$verdict $$fault (exit $$code, expected $$expected): $$(grep 'power_breakdown: \(ERROR\|FAIL\|PASS\)' build/power_cases/$$fault.log | head -1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
