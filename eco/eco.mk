# Release 1.2: the metal-only change at the top. Its RTL, bench, model, constraints and
# four-state bench are copies of the frozen sources with the patches of eco/ applied. The constraints find the
# grade two folders up, so the copies' folder holds a link back to build/.
ECO_SRC     := build/eco_src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-sources eco-bench
eco-sources: $(ECO_SRC)/stamp
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(shell find rtl tb model constraints tests/fourstate -type f)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model constraints $(ECO_SRC)/
	@mkdir -p $(ECO_SRC)/tests && cp -r tests/fourstate $(ECO_SRC)/tests/
	@ln -s .. $(ECO_SRC)/build
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Every bench run and the fault runs on the patched RTL
eco-bench: eco-sources
	DESIGN=designs/polecat_acq_eco.json SOURCE_ROOT=$(ECO_SRC) BENCH_BUILD="$(BENCH_BUILD)" JOBS=$(THREADS) \
	  OUT=build/tb_eco bash tests/run_bench.sh
	DESIGN=designs/polecat_acq_eco.json SOURCE_ROOT=$(ECO_SRC) BENCH_BUILD="$(BENCH_BUILD)" JOBS=$(THREADS) \
	  OUT=build/tb_eco_faults RUNS=tests/cases/bench_faults.runs BENCH_EXTRA=$(ECO_SRC)/tb/step_fault.sv \
	  bash tests/run_bench.sh

# The change on the top's final database of the frozen flow: the netlist edit on the spare
# cells, the new wiring routed up to Metal3 with every other wire held, the splice into the
# patched DEF, and the views that sign-off reads
ECO_B := build/polecat_acq_eco
.PHONY: eco-change
eco-change: eco-sources
	@$(MAKE) --no-print-directory LEVEL=polecat_acq $(ECO_B)/6_final.gds $(ECO_B)/6_final.v $(ECO_B)/1_synth.v \
	  $(foreach corner,$(CORNERS),$(ECO_B)/6_final_$(corner).spef)

ifeq ($(LEVEL),polecat_acq)
ECO_RTL := $(call json_list,designs/polecat_acq_eco.json,["files"])
ECO_FLOW_SDC := $(call json_list,designs/polecat_acq_eco.json,["flow"]["sdc"])

$(ECO_B)/stamps/netlist.md5: FORCE $(B)/6_final.odb
	$(call stamp,$(B)/6_final.odb eco/gap_flag.tcl,)

$(ECO_B)/7_eco_netlist.def: $(ECO_B)/stamps/netlist.md5
	@mkdir -p $(ECO_B)/logs
	@echo "eco: netlist change on the spare cells"
	@BUILD_DIR=$(ECO_B) ECO_BASE=$(B)/6_final.odb ECO_OUT=$(ECO_B)/7_eco_netlist ECO_PLAN=$(ECO_B)/eco_plan.txt \
	  $(PNR_RUN) eco/gap_flag.tcl > $(ECO_B)/logs/7_eco_netlist.log 2>&1 || { tail -20 $(ECO_B)/logs/7_eco_netlist.log; exit 1; }
	@grep '^eco: [0-9]* spare cells used' $(ECO_B)/logs/7_eco_netlist.log

$(ECO_B)/7_eco_routed.def: $(ECO_B)/7_eco_netlist.def eco/route_eco.tcl
	@echo "eco: routing the new wiring"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_B) ECO_DEF=$< ECO_PLAN=$(ECO_B)/eco_plan.txt ECO_DRC=$(ECO_B)/reports/7_eco_route_drc.rpt \
	  ECO_ROUTED=$@.partial $(PNR_RUN) eco/route_eco.tcl > $(ECO_B)/logs/7_eco_route.log 2>&1 \
	  || { tail -20 $(ECO_B)/logs/7_eco_route.log; exit 1; }; \
	mv $@.partial $@; grep "^eco_route: [0-9]* router" $(ECO_B)/logs/7_eco_route.log; \
	echo "eco: routed in $$(( $$(date +%s) - start )) s"

$(ECO_B)/6_final.def: $(ECO_B)/7_eco_routed.def eco/splice_def.py
	@python3 eco/splice_def.py $(ECO_B)/7_eco_netlist.def $(ECO_B)/7_eco_routed.def $(ECO_B)/eco_plan.txt $@

$(ECO_B)/6_final.v: $(ECO_B)/6_final.def eco/final_eco.tcl
	@BUILD_DIR=$(ECO_B) ECO_DEF=$< $(PNR_RUN) eco/final_eco.tcl > $(ECO_B)/logs/6_final.log 2>&1 \
	  || { tail -20 $(ECO_B)/logs/6_final.log; exit 1; }
	@grep '^eco_final' $(ECO_B)/logs/6_final.log

$(ECO_B)/6_final.gds: $(ECO_B)/6_final.def $(BLOCK_GDS) flow/gds_merge.py
	@echo "eco: layout merge"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS) $(SRAM_GDS)" -rd blocks="$(BLOCK_GDS)" -rd layer_map=$(LAYER_MAP) -rd out=$@ \
	  > $(ECO_B)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_B)/logs/6_gds.log; exit 1; }

$(ECO_B)/6_final.spef: $(ECO_B)/6_final.def scripts/extract_level.tcl
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -threads $(THREADS) -no_splash -exit scripts/extract_level.tcl \
	  > $(ECO_B)/logs/6_extract.log 2>&1 || { tail -20 $(ECO_B)/logs/6_extract.log; exit 1; }

$(ECO_B)/6_final_%.spef: $(ECO_B)/6_final.spef
	$(call scale_wire_cap,$<,$*,$@)

# The patched RTL, synthesized as the frozen flow synthesizes the top, for the equivalence proof
$(ECO_B)/stamps/synth.md5: FORCE $(GRADE_SDC)
	$(call stamp,$(ECO_RTL) $(ECO_FLOW_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES))

$(ECO_B)/1_synth.v: $(ECO_B)/stamps/synth.md5
	@mkdir -p $(ECO_B)/logs
	@echo "eco: synthesis of the patched RTL"
	@SYNTH_TOP=polecat_acq SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_B)/1_synth.stages \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SYNTH_FILES="$(ECO_RTL)" \
	SYNTH_INCLUDES="" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC="$(ECO_FLOW_SDC)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_RUN) > $(ECO_B)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_B)/logs/1_synth.log; exit 1; }
endif

# Via3 to TopMetal2 of the changed top against the release, and the same comparison seen to
# fail on a copy of the release with one Metal4 shape added; the splice seen to refuse a joined
# net that lost a released segment
.PHONY: eco-layers eco-equivalence
eco-layers: eco-change
	@mkdir -p build/checks
	@klayout -b -r eco/compare_layers.py -rd released=build/polecat_acq/6_final.gds \
	  -rd candidate=$(ECO_B)/6_final.gds 2>&1 | tee build/checks/eco_layers.log | grep -v ': same'
	@grep -q '^compare_layers: PASS' build/checks/eco_layers.log
	@klayout -b -r tests/cases/upper_layer_change.py -rd source=build/polecat_acq/6_final.gds \
	  -rd out=$(ECO_B)/upper_layer_change.gds > build/checks/eco_layers_bad.log 2>&1
	@klayout -b -r eco/compare_layers.py -rd released=build/polecat_acq/6_final.gds \
	  -rd candidate=$(ECO_B)/upper_layer_change.gds >> build/checks/eco_layers_bad.log 2>&1; \
	if grep -q '^compare_layers: FAIL' build/checks/eco_layers_bad.log; then \
	  echo "eco-layers: the comparison fails on a release copy with a Metal4 shape added, as it must"; \
	else \
	  echo "eco-layers: the comparison missed a Metal4 shape added to a release copy"; exit 1; \
	fi
	@python3 tests/cases/splice_lost_segment.py $(ECO_B)/7_eco_netlist.def $(ECO_B)/7_eco_routed.def \
	  $(ECO_B)/eco_plan.txt $(ECO_B)/lost_segment.def > build/checks/eco_splice_bad.log 2>&1
	@if python3 eco/splice_def.py $(ECO_B)/7_eco_netlist.def $(ECO_B)/lost_segment.def $(ECO_B)/eco_plan.txt \
	    $(ECO_B)/lost_segment_spliced.def >> build/checks/eco_splice_bad.log 2>&1; then \
	  echo "eco-layers: the splice kept a joined net that lost a released segment"; exit 1; \
	else \
	  echo "eco-layers: the splice refuses a joined net that lost a released segment, as it must"; \
	fi

# The changed top's routed netlist proved equal to the patched RTL, in functional mode
eco-equivalence: eco-change
	@$(MAKE) --no-print-directory LEVEL=polecat_acq level-eco-equivalence

ifeq ($(LEVEL),polecat_acq)
level-eco-equivalence:
	@RTL_FILES="$(ECO_RTL)" RTL_INCLUDE="" EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" \
	$(EQUIV_RUN) polecat_acq $(ECO_B)/6_final.v $(B)/1_synth.stages $(ECO_B)/equivalence_final
endif

# Four-state reset simulation of the changed top's routed netlist, with the slice's netlist
.PHONY: eco-fourstate eco-scan-sim
eco-fourstate: eco-change
	@FOURSTATE_LEVELS=polecat_acq TESTS_ROOT=$(ECO_SRC) OUT=build/fourstate_eco THREADS=$(THREADS) \
	  FOURSTATE_DEFINES=-DFOURSTATE_NETLIST \
	  FOURSTATE_FILES="$(ECO_SRC)/rtl/acq_pkg.sv build/acq_slice/6_final.v $(ECO_B)/6_final.v" \
	  bash tools/fourstate.sh

# Scan shift through every chain of the slice's and the changed top's routed netlists
eco-scan-sim: eco-change
	@OUT=build/scan_sim_eco TOP_SCAN_LOG=build/polecat_acq/logs/3_scan.log THREADS=$(THREADS) \
	  bash tools/scan_sim.sh build/acq_slice/6_final.v $(ECO_B)/6_final.v

# The release's design checks on the changed top: clock trunks, skew across the hierarchy and
# flat timing against the slice's views, each in its own folder
ECO_FLAT := FLAT_TOP_BUILD=$(ECO_B) FLAT_SDC_ROOT=$(ECO_SRC) FLAT_TOP_SIGNOFF=polecat_acq_eco FLAT_DIR=build/flat_timing_eco
.PHONY: eco-check-trunks eco-check-skew eco-flat-timing eco-flat-parasitics
eco-check-trunks: eco-change
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory LEVEL=polecat_acq TRUNK_DEF=$(ECO_B)/6_final.def level-check-trunks 2>&1 \
	  | tee build/checks/eco_trunks.log; test $${PIPESTATUS[0]} -eq 0

eco-flat-parasitics: eco-change
	@$(MAKE) --no-print-directory LEVEL=acq_slice level-flat-parasitics
	@mkdir -p build/flat_timing_eco
	@cp build/flat_timing/acq_slice_*.spef build/flat_timing_eco/
	@if [ ! build/flat_timing_eco/polecat_acq.spef -nt $(ECO_B)/6_final.def ]; then \
	  echo "eco: extraction for flat timing"; \
	  $(MAKE) --no-print-directory LEVEL=polecat_acq EXTRACT_DEF=$(ECO_B)/6_final.def \
	    EXTRACT_SPEF=build/flat_timing_eco/polecat_acq.spef level-eco-extract; \
	fi
	@$(MAKE) --no-print-directory LEVEL=polecat_acq level-eco-flat-corners

eco-check-skew: eco-flat-parasitics
	@$(MAKE) --no-print-directory level-eco-check-skew

eco-flat-timing: eco-flat-parasitics
	@mkdir -p build/checks; status=0; \
	for corner in slow fast; do \
	  libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	  test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	  for mode in $(FLAT_MODES); do \
	    export $(ECO_FLAT) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs"; \
	    rm -f build/flat_timing_eco/hier_$${mode}_$$corner.tcl; \
	    sta -threads $(THREADS) -no_splash -exit scripts/hier_timing.tcl > build/flat_timing_eco/hier_$${mode}_$$corner.log 2>&1; \
	    grep '^hier_timing' build/flat_timing_eco/hier_$${mode}_$$corner.log; \
	    log=build/checks/eco_flat_timing_$${mode}_$$corner.log; \
	    sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $$log; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	    grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "0 passed, 1 failed" >> $$log; \
	  done; \
	done; \
	$(call tally,$(foreach corner,slow fast,$(FLAT_MODES:%=build/checks/eco_flat_timing_%_$(corner).log))); exit $$status

level-eco-check-skew:
	@mkdir -p build/checks; status=0; \
	for corner in slow fast; do \
	  log=build/checks/eco_check_skew_$$corner.log; \
	  libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	  test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	  $(ECO_FLAT) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    sta -threads $(THREADS) -no_splash -exit scripts/check_skew.tcl 2>&1 | tee $$log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "0 passed, 1 failed" >> $$log; \
	done; \
	$(call tally,build/checks/eco_check_skew_slow.log build/checks/eco_check_skew_fast.log); exit $$status

ifeq ($(LEVEL),polecat_acq)
level-eco-extract:
	@EXTRACT_DEF=$(EXTRACT_DEF) EXTRACT_SPEF=$(EXTRACT_SPEF) openroad -threads $(THREADS) -no_splash -exit \
	  scripts/extract_level.tcl > build/flat_timing_eco/polecat_acq_extract.log 2>&1 \
	  || { tail -20 build/flat_timing_eco/polecat_acq_extract.log; exit 1; }

level-eco-flat-corners:
	$(foreach corner,$(CORNERS),$(call scale_wire_cap,build/flat_timing_eco/polecat_acq.spef,$(corner),build/flat_timing_eco/polecat_acq_$(corner).spef))
endif

# Picture of the change's new wires over the released wiring around them
.PHONY: eco-picture
eco-picture: eco-change
	@mkdir -p doc/images
	@klayout -b -r eco/picture.py -rd released=build/polecat_acq/6_final.gds -rd candidate=$(ECO_B)/6_final.gds \
	  -rd plan=$(ECO_B)/eco_plan.txt -rd out=doc/images/polecat_acq_eco_change.png

# Slack of the change's new paths and of the clock leaves it joined, on the release and on the
# changed top, one session a corner
.PHONY: eco-new-paths
eco-new-paths: eco-change
	@mkdir -p build/checks; status=0; \
	for corner in slow fast; do \
	  libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	  test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	  for build in release:build/polecat_acq:. change:$(ECO_B):$(ECO_SRC); do \
	    IFS=: read -r label top sdc <<< "$$build"; \
	    PATHS_CORNER=$$corner PATHS_TOP_BUILD=$$top PATHS_SDC_ROOT=$$sdc PATHS_PLAN=$(ECO_B)/eco_plan.txt \
	      PATHS_LABEL=$$label PATHS_LIBS="$$libs" sta -threads $(THREADS) -no_splash -exit eco/new_paths.tcl \
	      > build/checks/eco_new_paths_$${label}_$$corner.log 2>&1 || status=1; \
	    grep '^new_paths' build/checks/eco_new_paths_$${label}_$$corner.log || status=1; \

# Hand-off of the changed top beside the release's, with the slice's views as released, run by
# make handoff after the release's views. The changed top keeps the released name
# polecat_acq in its files, and its folder is polecat_acq_eco.
ECO_HANDOFF := build/handoff/polecat_acq_eco
ECO_HANDOFF_VIEWS := --lef build/handoff/polecat_acq/polecat_acq.lef $(ECO_HANDOFF)/polecat_acq.lef \
  $(foreach corner,$(CORNERS),--lib build/handoff/polecat_acq/polecat_acq_$(corner).lib $(ECO_HANDOFF)/polecat_acq_$(corner).lib)
.PHONY: eco-handoff eco-handoff-compare eco-handoff-timing
eco-handoff:
	@$(MAKE) --no-print-directory eco-change
	@$(MAKE) --no-print-directory LEVEL=polecat_acq level-eco-handoff
	@$(MAKE) --no-print-directory eco-handoff-compare
	@$(MAKE) --no-print-directory eco-handoff-timing

ifeq ($(LEVEL),polecat_acq)
level-eco-handoff: $(ECO_B)/6_final.gds $(ECO_B)/6_final.v $(foreach corner,$(CORNERS),$(ECO_B)/6_final_$(corner).spef) $(SLICE_INPUTS)
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF) build/handoff_logs
	@echo "eco: hand-off views in $(ECO_HANDOFF)"
	@cp $(ECO_B)/6_final.gds $(ECO_HANDOFF)/polecat_acq.gds
	@cp $(ECO_B)/6_final.v $(ECO_HANDOFF)/polecat_acq.v
	@for corner in $(CORNERS); do cp $(ECO_B)/6_final_$$corner.spef $(ECO_HANDOFF)/polecat_acq_$$corner.spef; done
	@for corner in $(CORNERS); do \
	  log=build/handoff_logs/polecat_acq_eco_views_$$corner.log; \
	  BUILD_DIR=$(ECO_B) FLOW_SDC="$(ECO_FLOW_SDC)" ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ECO_HANDOFF) \
	    $(PNR_RUN) flow/abstract.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@BUILD_DIR=$(ECO_B) POWER_NETLIST=$(ECO_HANDOFF)/polecat_acq_pg.v $(PNR_RUN) flow/power_netlist.tcl \
	  > build/handoff_logs/polecat_acq_eco_pg.log 2>&1 || { tail -20 build/handoff_logs/polecat_acq_eco_pg.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  log=build/handoff_logs/polecat_acq_eco_sdc_$$mode.log; \
	  HANDOFF_BUILD=$(ECO_B) HANDOFF_CONSTRAINTS=$(ECO_SRC)/constraints/polecat_acq HANDOFF_TARGET=eco-handoff \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(ECO_HANDOFF)/polecat_acq_$$mode.sdc \
	    sta -threads $(THREADS) -no_splash -exit scripts/handoff_sdc.tcl \
	    > $$log 2>&1 && grep -q '^handoff_sdc: wrote' $$log || { tail -20 $$log; exit 1; }; \
	done
	@python3 scripts/handoff_manifest.py $(ECO_HANDOFF)
endif

# The changed top's LEF and Liberty against the release's, where pins and outline are frozen,
# then the same comparison seen to fail on a copy with one pin moved and on one with a pin
# turned round
eco-handoff-compare:
	@mkdir -p build/checks
	@python3 eco/compare_views.py $(ECO_HANDOFF_VIEWS) 2>&1 | tee build/checks/eco_handoff_views.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@python3 tests/cases/view_pin_changes.py $(ECO_HANDOFF)/polecat_acq.lef $(ECO_B)/pin_moved.lef \
	  $(ECO_HANDOFF)/polecat_acq_slow.lib $(ECO_B)/pin_turned_slow.lib > build/checks/eco_handoff_views_bad.log 2>&1
	@for case in "--lef build/handoff/polecat_acq/polecat_acq.lef $(ECO_B)/pin_moved.lef:PIN .* differs" \
	    "--lib build/handoff/polecat_acq/polecat_acq_slow.lib $(ECO_B)/pin_turned_slow.lib:direction input became output"; do \
	  python3 eco/compare_views.py $${case%%:*} > $(ECO_B)/compare_bad.log 2>&1; result=$$?; \
	  cat $(ECO_B)/compare_bad.log >> build/checks/eco_handoff_views_bad.log; \
	  if [ $$result -eq 1 ] && grep -q "$${case#*:}" $(ECO_B)/compare_bad.log && grep -q '^compare_views: FAIL' $(ECO_B)/compare_bad.log; then \
	    grep -E "$${case#*:}|^compare_views: FAIL" $(ECO_B)/compare_bad.log; \
	  else \
	    echo "eco-handoff: the view comparison missed a change: $${case%%:*}"; exit 1; \
	  fi; \
	done
	@echo "eco-handoff: the view comparison fails on a moved pin and on a turned pin, as it must"

# The changed top timed from its hand-off folder alone, one session a corner and mode
eco-handoff-timing:
	@status=0; \
	for corner in slow fast; do \
	  libs="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)"; \
	  test $$corner = fast && libs="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"; \
	  for mode in $(HANDOFF_MODES); do \
	    log=build/handoff_logs/timing_polecat_acq_eco_$${mode}_$$corner.log; \
	    LEVEL=polecat_acq HANDOFF_FOLDER=polecat_acq_eco HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_KIT_LIBS="$$libs" sta -threads $(THREADS) -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    grep '^handoff_timing' $$log || { echo "handoff_timing: polecat_acq_eco $$mode $$corner gave no figures, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
