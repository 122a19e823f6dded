# Alofi-TIE build

include tools/tools.mk

.DEFAULT_GOAL := all
export FLOW_HOME

PNR_DIR := build/pnr
STAMP_DIR := $(PNR_DIR)/stamps
LOG_DIR := $(PNR_DIR)/logs
LAYOUT_SDC := constraints/layout.sdc
OPENROAD := openroad -exit -no_splash
PICTURE := doc/floorplan.png

# A speed grade names its settings file and the files that it reads beside
# the shared ones; the 1,125 MHz part names none.
GRADE_SETTINGS ?=
GRADE_INPUTS ?=
export PNR_DIR GRADE_SETTINGS
# The 1.2 GHz grade takes its pins from the 1.0 floorplan, named by its own
# path so that the grade's targets mean the same when they call each other.
GRADE_PINS := build/pnr/1_floorplan
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) SDC=$(LAYOUT_SDC)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS)

# Layout stages in order, with the files that each reads beside the one before
# A part with spare cells names their stage, which runs before the scan stitch.
SPARE_STAGE ?=
STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place $(SPARE_STAGE) 5_scan_stitch 6_slice_place 7_place \
  8_cts 9_groute 10_route final
LATE_COMMON := flow/corners.tcl flow/hooks.tcl
INPUTS_1_floorplan := $(SYNTH_NETLIST) $(LAYOUT_SDC) constraints/func.sdc $(FLOW_COMMON) flow/floorplan.tcl
INPUTS_2_scan_swap := $(STAMP_DIR)/1_floorplan.sum $(FLOW_COMMON) flow/scan_swap.tcl
INPUTS_3_pdn := $(STAMP_DIR)/2_scan_swap.sum $(FLOW_COMMON) flow/pdn.tcl
INPUTS_4_global_place := $(STAMP_DIR)/3_pdn.sum $(FLOW_COMMON) flow/place.tcl
INPUTS_4_spare_cells := $(STAMP_DIR)/4_global_place.sum $(FLOW_COMMON) flow/spare_cells.tcl flow/slice_slots.tcl \
  $(SLICE_LIST)
INPUTS_5_scan_stitch := $(STAMP_DIR)/$(or $(SPARE_STAGE),4_global_place).sum $(FLOW_COMMON) flow/scan_stitch.tcl
INPUTS_6_slice_place := $(STAMP_DIR)/5_scan_stitch.sum $(FLOW_COMMON) flow/slice_place.tcl \
  flow/slice_slots.tcl flow/slice_registers.tsv
INPUTS_7_place := $(STAMP_DIR)/6_slice_place.sum $(FLOW_COMMON) flow/detail_place.tcl
INPUTS_8_cts := $(STAMP_DIR)/7_place.sum $(FLOW_COMMON) $(LATE_COMMON) flow/cts.tcl $(wildcard $(PNR_HOOKS)/*cts*.tcl)
INPUTS_9_groute := $(STAMP_DIR)/8_cts.sum $(FLOW_COMMON) $(LATE_COMMON) flow/global_route.tcl $(wildcard $(PNR_HOOKS)/*groute*.tcl)
INPUTS_10_route := $(STAMP_DIR)/9_groute.sum $(FLOW_COMMON) $(LATE_COMMON) flow/detail_route.tcl
INPUTS_final := $(STAMP_DIR)/10_route.sum $(FLOW_COMMON) $(LATE_COMMON) flow/final.tcl $(wildcard $(PNR_HOOKS)/post_route*.tcl)
SCRIPT_1_floorplan := flow/floorplan.tcl
SCRIPT_2_scan_swap := flow/scan_swap.tcl
SCRIPT_3_pdn := flow/pdn.tcl
SCRIPT_4_global_place := flow/place.tcl
SCRIPT_4_spare_cells := flow/spare_cells.tcl
SCRIPT_5_scan_stitch := flow/scan_stitch.tcl
SCRIPT_6_slice_place := flow/slice_place.tcl
SCRIPT_7_place := flow/detail_place.tcl
SCRIPT_8_cts := flow/cts.tcl
SCRIPT_9_groute := flow/global_route.tcl
SCRIPT_10_route := flow/detail_route.tcl
SCRIPT_final := flow/final.tcl

# Continuous integration
# The steps of the speed grade and of the two-channel derivative run beside the
# others, and their logs follow.
.PHONY: ci ci-main grade-ci model-test bench-signoff
ci: eco-src 2ch-eco-src lp-src hs-src hs-lp-src hs-2ch-src $(PNR_DIR)/1_floorplan.odb
	@mkdir -p build
	@$(MAKE) --no-print-directory grade-ci > build/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory hs-ci > build/ci_hs.log 2>&1 & repair=$$!; \
	$(MAKE) --no-print-directory lp-ci > build/ci_lp.log 2>&1 & lowpower=$$!; \
	$(MAKE) --no-print-directory 2ch-ci > build/ci_2ch.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory 2ch-eco-ci > build/ci_2ch_eco.log 2>&1 & revision3=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-main || status=1; \
	wait $$grade || { echo "ci: speed grade steps FAILED"; status=1; }; \
	echo "ci: speed grade steps, from build/ci_grade.log"; \
	cat build/ci_grade.log; \
	wait $$derivative || { echo "ci: two-channel derivative steps FAILED"; status=1; }; \
	echo "ci: two-channel derivative steps, from build/ci_2ch.log"; \
	cat build/ci_2ch.log; \
	wait $$revision3 || { echo "ci: revision 3 steps FAILED"; status=1; }; \
	echo "ci: revision 3 of the derivative, from build/ci_2ch_eco.log"; \
	cat build/ci_2ch_eco.log; \
	wait $$lowpower || { echo "ci: low-power build steps FAILED"; status=1; }; \
	echo "ci: low-power build, from build/ci_lp.log"; \
	cat build/ci_lp.log; \
	wait $$repair || { echo "ci: command-handshake repair steps FAILED"; status=1; }; \
	echo "ci: command-handshake repair, from build/ci_hs.log"; \
	cat build/ci_hs.log; \
	exit $$status

ci-main: model-test bench-signoff four-state channel-bench ci-flow
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_DIR)/6_slice_place.v
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory eco-ci

grade-ci:
	$(MAKE) --no-print-directory grade-lock
	$(MAKE) --no-print-directory grade-ci-flow
	$(MAKE) --no-print-directory grade-placed-equivalence
	$(MAKE) --no-print-directory grade-early

# Revision 2: the copy's model tests, its bench at two and three channels, and
# its bench, coverage and mutants under the ECO's configuration
.PHONY: eco-ci
eco-ci: eco-src
	python3 -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'
	$(MAKE) --no-print-directory channel-bench BENCH_ROOT=$(ECO_SRC) BENCH_RTL="$(ECO_RTL_FILES)" CHANNEL_DIR=$(ECO_DIR)/channels
	$(MAKE) --no-print-directory eco-bench

model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

bench-signoff:
	signoff run signoff/alofi_tie.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

.PHONY: all floorplan place ci-flow picture slice-check floorplan-check layout-checks early clean-layout FORCE

all: place scan-check picture

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/7_place.odb slice-check
	@$(MAKE) --no-print-directory layout-checks floorplan-check CHECKPOINT=7_place PLACED_STAGE=detail

ci-flow: $(PNR_DIR)/6_slice_place.odb layout-checks floorplan-check
	@$(MAKE) --no-print-directory check-constraints CHECK_DESIGN=$(PNR_DIR)/6_slice_place.def CHECK_SDC=$(LAYOUT_SDC)

picture: $(PICTURE)

# Stage stamps
# A stamp holds the digests of a stage's inputs and is rewritten only when they
# change, so a stage reruns when the content before it changes, not its date.
# Each make writes its digests to a file of its own first, because CI runs
# steps side by side that check the same stamps.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(INPUTS_$*) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "layout: inputs of $* changed"; fi

define stage_rule
$(STAMP_DIR)/$(1).sum: $(INPUTS_$(1))
$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum | $(filter-out $(PNR_DIR)/$(1).odb,$(patsubst $(STAMP_DIR)/%.sum,$(PNR_DIR)/%.odb,$(filter $(STAMP_DIR)/%,$(INPUTS_$(1)))))
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1), log in $(LOG_DIR)/$(1).log"
	@FLOW_STAGE=$(1) $(LAYOUT_ENV) $(PNR) $(SCRIPT_$(1)) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep -E '^(saved checkpoint|cell area|core |core utilization|scan flops|chain |clk chains|fixed|slice|spare cells|tns|wns)' $(LOG_DIR)/$(1).log || true
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# Checks on the placed design
slice-check: $(PNR_DIR)/7_place.odb
	@echo "slice check on $(PNR_DIR)/7_place.def"
	@SLICE_DEF=$(PNR_DIR)/7_place.def SLICE_RECORD=$(PNR_DIR)/slice_slots.tsv \
	  $(OPENROAD) flow/slice_check.tcl > $(LOG_DIR)/slice_check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|slice|u_)' $(LOG_DIR)/slice_check.log; exit $$status

CHECKPOINT ?= 6_slice_place
PLACED_STAGE ?= global
CHECK_DIR ?= $(PNR_DIR)
CHECK_ENV = FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_DEF=$(CHECK_DIR)/$(CHECKPOINT).def \
  PLACED_DEF=$(CHECK_DIR)/$(CHECKPOINT).def PLACED_STAGE=$(PLACED_STAGE)

layout-checks: $(PNR_DIR)/$(CHECKPOINT).odb
	@echo "layout checks on $(PNR_DIR)/$(CHECKPOINT).def"
	@$(CHECK_ENV) $(OPENROAD) flow/layout_checks.tcl > $(LOG_DIR)/layout_checks_$(CHECKPOINT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |layout)' $(LOG_DIR)/layout_checks_$(CHECKPOINT).log; exit $$status

floorplan-check: $(CHECK_DIR)/$(CHECKPOINT).odb
	@mkdir -p $(CHECK_DIR)/logs
	@echo "floorplan check on $(CHECK_DIR)/$(CHECKPOINT).def"
	@$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/logs/check_floorplan_$(CHECKPOINT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |floorplan)' $(CHECK_DIR)/logs/check_floorplan_$(CHECKPOINT).log | head -n 60; exit $$status

early: $(PNR_DIR)/6_slice_place.odb
	signoff run signoff/alofi_tie.toml --early $(PNR_DIR)/6_slice_place.def

# Project checks by simulation
.PHONY: four-state scan-check channel-bench
four-state:
	scripts/four_state_check.sh $(BENCH_RTL)

scan-check: $(PNR_DIR)/7_place.odb
	scripts/scan_shift_check.py $(PNR_DIR)/7_place.v $(PNR_DIR)/scan_chains.txt

# The sign-off command builds every bench against a netlist without parameters,
# so the bench at two and three channels runs here. A first source file sets
# the channel count and the case folder for the bench top.
# BENCH_ROOT and BENCH_RTL name the copy whose bench, generator and RTL run,
# the ECO's for 1.1.
BENCH_ROOT ?= .
BENCH_RTL ?= $(RTL_FILES)
CHANNEL_DIR ?= build/channels
CHANNEL_BENCH := $(addprefix $(BENCH_ROOT)/,tests/models/fakeram_256x64.v tests/models/icg_asap7.v tb/alofi_tb_pkg.sv \
  tb/ring_master.sv tb/record_source.sv tb/result_checker.sv tb/alofi_channels_tb.sv)
channel-bench:
	@status=0; \
	for channels in 2 3; do \
	  dir=$(CHANNEL_DIR)/n$$channels; log=$$dir/simulation.log; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  echo "channel bench: NUM_CHANNELS = $$channels, log in $$log"; \
	  python3 $(BENCH_ROOT)/tests/gen_channel_cases.py --channels $$channels --out $$dir > $$dir/cases.log 2>&1 \
	    || { cat $$dir/cases.log; echo "channel bench: NUM_CHANNELS = $$channels FAILED"; status=1; continue; }; \
	  printf '`define ALOFI_CHANNELS %s\n`define ALOFI_CASES "%s"\n' $$channels $$dir > $$dir/channels.sv; \
	  : > $$log; \
	  { timeout 600 $(SIM) $$dir/channels.sv $(BENCH_RTL) $(CHANNEL_BENCH); echo "simulation exit $$?"; } >> $$log 2>&1 & \
	  simulation=$$!; \
	  tail -n +1 -f --pid=$$simulation $$log | grep --line-buffered -E '^(\[.*\] (ID|configured|block|intake|readback group|workload|channel)|FIGURE|ERROR|BENCH)'; \
	  wait $$simulation; \
	  if grep -q '^simulation exit 0$$' $$log && grep -q '^BENCH PASS$$' $$log; then \
	    echo "channel bench: NUM_CHANNELS = $$channels passed"; \
	  else \
	    echo "channel bench: NUM_CHANNELS = $$channels FAILED"; status=1; \
	  fi; \
	done; \
	exit $$status

# Setup paths by class, on the placed design with ideal clocks or on the
# routed one with its tree and extracted wires
.PHONY: path-classes grade-path-classes
PATHS_CHECKPOINT ?= 7_place
PATHS_SLACK_MAX ?= 60
path-classes: $(PNR_DIR)/$(PATHS_CHECKPOINT).odb
	@echo "setup paths by class on $(PNR_DIR)/$(PATHS_CHECKPOINT).def, log in $(LOG_DIR)/path_classes_$(PATHS_CHECKPOINT).log"
	@PATHS_DEF=$(PNR_DIR)/$(PATHS_CHECKPOINT).def PATHS_SDC=$(LAYOUT_SDC) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	  PATHS_CLOCKS=$(if $(filter final,$(PATHS_CHECKPOINT)),propagated,ideal) \
	  PATHS_SPEF=$(if $(filter final,$(PATHS_CHECKPOINT)),$(PNR_DIR)/final.spef) \
	  $(OPENROAD) scripts/path_classes.tcl > $(LOG_DIR)/path_classes_$(PATHS_CHECKPOINT).log 2>&1; \
	  status=$$?; grep -v -E '^\[|^Warning' $(LOG_DIR)/path_classes_$(PATHS_CHECKPOINT).log; exit $$status

grade-path-classes: eco-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory path-classes $(GRADE_VARS)

# Maps of cell density and global-route overflow, in bins of MAP_BIN um
MAP_BIN ?= 10
.PHONY: maps
maps: $(PNR_DIR)/7_place.odb $(PNR_DIR)/9_groute.odb
	@DENSITY_DEF=$(PNR_DIR)/7_place.def DENSITY_BIN=$(MAP_BIN) $(OPENROAD) scripts/density_map.tcl \
	  > $(LOG_DIR)/density_map.log 2>&1 || { tail -n 20 $(LOG_DIR)/density_map.log; exit 1; }
	@grep -v -E '^\[|^Warning' $(LOG_DIR)/density_map.log
	@scripts/congestion_summary.py $(PNR_DIR)/congestion.rpt $(PNR_DIR)/slice_slots.tsv \
	  --map $(MAP_BIN) --def $(PNR_DIR)/7_place.def

# Picture of the placed floorplan
$(PICTURE): $(PNR_DIR)/7_place.odb scripts/floorplan_picture.tcl
	@echo "picture of $(PNR_DIR)/7_place.def"
	@PICTURE_DEF=$(PNR_DIR)/7_place.def PICTURE_PNG=$(PNR_DIR)/floorplan.png PICTURE_WIDTH=1800 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/floorplan_picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }
	convert $(PNR_DIR)/floorplan.png -resize 720x -colors 48 $@

# Release 1.1: functional ECO on the 1.0 database
# The RTL, model, bench and case generator of revision 2 are patches against
# 1.0 in eco/, applied to a copy in build/eco/src. Synthesis builds the copy
# like the 1.0 netlist, and the ECO scripts take the difference into the
# routed 1.0 database, whose scripts stay as they are.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_SYNTH_VARS = SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LIKE=$(SYNTH_DIR)/choices.txt
ECO_ENV := PNR_DIR=$(ECO_PNR) ECO_START_DIR=$(PNR_DIR) SDC=$(LAYOUT_SDC) \
  ECO_BASE_NETLIST=$(SYNTH_NETLIST) ECO_NETLIST=$(ECO_NETLIST)
.PHONY: eco eco-src eco-synth eco-bench eco-equivalence

eco: $(ECO_PNR)/final.gds

eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sum: FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCHES) scripts/eco_design.py \
	  $$(find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "eco: sources or patches changed"; fi

# Generate the copy's cases with its own generator and model
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/tests/cases/*.hex $$(find $(ECO_SRC) -name __pycache__)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || { rm -f $(ECO_SRC)/design.json; exit 1; }; \
	done
	@python3 $(ECO_SRC)/tests/gen_cases.py --seed 1 > $(ECO_DIR)/cases.log 2>&1 \
	  || { cat $(ECO_DIR)/cases.log; rm -f $(ECO_SRC)/design.json; exit 1; }
	@echo "eco: $$(grep -c '^generating' $(ECO_DIR)/cases.log) cases generated in $(ECO_SRC)/tests/cases"
	@python3 scripts/eco_design.py $(ECO_SRC)

eco-synth: $(ECO_SRC)/design.json $(SYNTH_NETLIST)
	@$(MAKE) --no-print-directory synth $(ECO_SYNTH_VARS)

# Prove the routed ECO netlist equal to the revision 2 RTL
eco-equivalence: eco-synth $(ECO_PNR)/final.odb
	@$(MAKE) --no-print-directory equivalence $(ECO_SYNTH_VARS) EQ_NETLIST=$(ECO_PNR)/final.v EQ_DIR=$(ECO_DIR)/proof

# Take the difference into the start database's netlist, with its scan flops and chains
INPUTS_eco_netlist := $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains_cts.txt $(SYNTH_NETLIST) $(ECO_NETLIST) \
  $(FLOW_COMMON) flow/hooks.tcl flow/eco_registers.tcl flow/eco_netlist.tcl $(PNR_HOOKS)/eco_netlist.tcl
INPUTS_eco_layout := $(ECO_PNR)/stamps/eco_netlist.sum $(FLOW_COMMON) $(LATE_COMMON) flow/eco.tcl \
  $(PNR_HOOKS)/eco_netlist.tcl $(wildcard $(PNR_HOOKS)/post_route*.tcl)

$(ECO_PNR)/stamps/%.sum: FORCE
	@mkdir -p $(ECO_PNR)/stamps
	@sha256sum $(INPUTS_$*) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "eco: inputs of $* changed"; fi

$(ECO_PNR)/stamps/eco_netlist.sum: $(PNR_DIR)/final.odb eco-synth

$(ECO_PNR)/eco_target.v: $(ECO_PNR)/stamps/eco_netlist.sum
	@mkdir -p $(ECO_PNR)/logs
	@for script in eco_registers eco_netlist; do \
	  echo "eco: $$script, log in $(ECO_PNR)/logs/$$script.log"; \
	  $(ECO_ENV) $(PNR) flow/$$script.tcl > $(ECO_PNR)/logs/$$script.log 2>&1 \
	    || { tail -n 30 $(ECO_PNR)/logs/$$script.log; rm -f $@; exit 1; }; \
	done
	@grep -E '^(start registers|netlist difference:|scan flops|new register|scan chains|clock gates)' \
	  $(ECO_PNR)/logs/eco_registers.log $(ECO_PNR)/logs/eco_netlist.log | cut -d: -f2-

$(ECO_PNR)/stamps/eco_layout.sum: $(ECO_PNR)/eco_target.v

$(ECO_PNR)/final.odb: $(ECO_PNR)/stamps/eco_layout.sum
	@echo "eco: layout change, log in $(ECO_PNR)/logs/eco.log"
	@$(ECO_ENV) $(PNR) flow/eco.tcl > $(ECO_PNR)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/logs/eco.log; rm -f $@; exit 1; }
	@grep -E '^(start cells|eco |worst slack|tns|saved checkpoint)' $(ECO_PNR)/logs/eco.log

# Bench, coverage and mutants of revision 2, as continuous integration runs them
eco-bench: eco-synth
	signoff run signoff/alofi_tie_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco

# Release 1.2: the 1.2 GHz speed grade of revision 2
# The grade builds the revision 2 copy anew at 833 ps with the same flow
# scripts, in its own build folder. Its constraints set the period and read the
# shared ones, and flow/grade_1200.tcl changes the layout settings by stage.
# Each grade target runs the shared target of that name with the grade's
# variables.
GRADE_DIR := build/grade_1200
GRADE_PNR := $(GRADE_DIR)/pnr

GRADE_LEAK_PRICE := 0.04
GRADE_VARS = PNR_DIR=$(GRADE_PNR) SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" \
  LAYOUT_SDC=constraints/layout_1200.sdc SYNTH_FUNC_SDC=constraints/func_1200.sdc \
  SYNTH_LAYOUT_SDC=constraints/layout_1200.sdc SYNTH_SDC_EXTRA=constraints/grade_1200.sdc \
  SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) GRADE_SETTINGS=flow/grade_1200.tcl \
  GRADE_INPUTS="constraints/grade_1200.sdc constraints/layout.sdc constraints/func_1200.sdc $(GRADE_PINS).def" \
  CLOCK_FUNC_SDC=constraints/func_1200.sdc
GRADE_CHECK_VARS = FINAL_DIR=$(GRADE_PNR) BENCH_RTL="$(ECO_RTL_FILES)" BENCH_ROOT=$(ECO_SRC) \
  FOUR_STATE_DIR=$(GRADE_DIR)/four_state SCAN_CHECK_DIR=$(GRADE_DIR)/scan_check
GRADE_SIGNOFF_OUT := build/signoff/alofi_tie_1200mhz
GRADE_OWN_CHECKS = $(filter-out channel-bench,$(OWN_CHECKS))
.PHONY: grade grade-synth grade-place grade-ci-flow grade-equivalence grade-placed-equivalence grade-early \
  grade-own-checks grade-views grade-picture grade-lock grade-layout-reports grade-footprint-check

grade: eco-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory $(GRADE_PNR)/final.gds $(GRADE_VARS)

grade-synth: eco-src
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

# The placed grade, with the checks of the placed design
grade-place: eco-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory place $(GRADE_VARS)

# Continuous integration: flow through global placement with the constraint,
# floorplan and scan checks, the equivalence proof of the placed netlist and
# the early sign-off of the placed design
grade-ci-flow: eco-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory ci-flow $(GRADE_VARS)

grade-placed-equivalence: eco-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory equivalence $(GRADE_VARS) EQ_NETLIST=$(GRADE_PNR)/6_slice_place.v \
	  EQ_DIR=$(GRADE_DIR)/proof_placed

grade-early: eco-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory $(GRADE_PNR)/6_slice_place.odb $(GRADE_VARS)
	signoff run signoff/alofi_tie_1200mhz.toml --early $(GRADE_PNR)/6_slice_place.def --out build/signoff/early_1200

grade-lock: eco-src
	signoff run signoff/alofi_tie_1200mhz.toml --only lock,design --out build/signoff/ci_1200

# Prove the routed grade netlist equal to the revision 2 RTL
grade-equivalence: grade
	@$(MAKE) --no-print-directory equivalence $(GRADE_VARS) EQ_NETLIST=$(GRADE_PNR)/final.v EQ_DIR=$(GRADE_DIR)/proof

# The own checks on the grade's database; its bench is revision 2's
grade-own-checks: grade
	@status=0; \
	for check in $(GRADE_OWN_CHECKS) grade-equivalence; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_VARS) $(GRADE_CHECK_VARS) || { echo "own check $$check on the grade FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-footprint-check || { echo "own check grade-footprint-check FAILED"; status=1; }; \
	exit $$status

# The grade's LEF abstract against that of 1.0: outline and every pin
grade-footprint-check: grade-views
	@$(MAKE) --no-print-directory views-1.0
	@echo "footprint check of $(GRADE_PNR)/views/$(DESIGN_TOP).lef against $(PNR_DIR)/views/$(DESIGN_TOP).lef"
	@scripts/compare_lef_pins.py $(PNR_DIR)/views/$(DESIGN_TOP).lef $(GRADE_PNR)/views/$(DESIGN_TOP).lef

grade-layout-reports: grade
	@$(MAKE) --no-print-directory layout-reports FINAL_DIR=$(GRADE_PNR) $(GRADE_VARS)

grade-views: grade
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(GRADE_PNR) $(GRADE_VARS)

# Two-channel derivative alofi_tie_2ch
# Revision 2 at two channels, with four edge banks, two 128-word histogram
# SRAMs and its own outline. Its sources are a copy of revision 2's with the
# top under the derivative's name and the patches of derivative/ applied, and
# it builds with the shared flow scripts in its own folder, with its own
# constraints and the settings of flow/alofi_tie_2ch.tcl. Each 2ch target runs
# the shared target of that name with the derivative's variables.
DERIV_TOP := alofi_tie_2ch
DERIV_DIR := build/2ch
DERIV_SRC := $(DERIV_DIR)/src
DERIV_PNR := $(DERIV_DIR)/pnr
DERIV_PATCHES := $(sort $(wildcard derivative/*.patch))
DERIV_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DERIV_SRC)/design.json"))["files"]))' 2>/dev/null)
DERIV_SRAMS := fakeram_256x64 fakeram7_128x64
DERIV_SDC_FILES := constraints/func_2ch.sdc constraints/shift_2ch.sdc constraints/layout_2ch.sdc constraints/view_2ch.sdc
DERIV_VARS = DESIGN_TOP=$(DERIV_TOP) SRAM_MASTERS="$(DERIV_SRAMS)" PNR_DIR=$(DERIV_PNR) \
  SYNTH_DIR=$(DERIV_DIR)/synth RTL_FILES="$(DERIV_RTL_FILES)" \
  LAYOUT_SDC=constraints/layout_2ch.sdc SYNTH_FUNC_SDC=constraints/func_2ch.sdc \
  SYNTH_LAYOUT_SDC=constraints/layout_2ch.sdc SYNTH_SDC_EXTRA="$(DERIV_SDC_FILES) constraints/shift.sdc" \
  GRADE_SETTINGS=flow/alofi_tie_2ch.tcl \
  GRADE_INPUTS="$(DERIV_SDC_FILES) constraints/shift.sdc flow/slice_registers_2ch.tsv" \
  SLICE_LIST=flow/slice_registers_2ch.tsv CLOCK_FUNC_SDC=constraints/func_2ch.sdc SPARE_STAGE=4_spare_cells
DERIV_SIGNOFF_OUT ?= build/signoff/alofi_tie_2ch
.PHONY: 2ch 2ch-src 2ch-synth 2ch-place 2ch-ci-flow 2ch-placed-equivalence 2ch-early 2ch-lock 2ch-bench \
  2ch-model-test 2ch-ci

2ch: 2ch-src
	@$(MAKE) --no-print-directory $(DERIV_PNR)/final.gds $(DERIV_VARS)

2ch-src: $(DERIV_SRC)/design.json

$(DERIV_DIR)/src.sum: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(DERIV_DIR)
	@sha256sum $(ECO_DIR)/src.sum $(DERIV_PATCHES) design.json scripts/eco_design.py > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "2ch: sources or patches changed"; fi

# Copy revision 2, rename its top, apply the derivative's patches and generate
# the copy's cases with its own generator and model
$(DERIV_SRC)/design.json: $(DERIV_DIR)/src.sum $(ECO_SRC)/design.json
	@rm -rf $(DERIV_SRC)
	@mkdir -p $(DERIV_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(DERIV_SRC)/
	@cp design.json $(DERIV_SRC)/
	@rm -rf $(DERIV_SRC)/tests/cases/*.hex $$(find $(DERIV_SRC) -name __pycache__)
	@mv $(DERIV_SRC)/rtl/alofi_tie.sv $(DERIV_SRC)/rtl/$(DERIV_TOP).sv
	@for patch in $(DERIV_PATCHES); do \
	  echo "2ch: applying $$patch"; \
	  patch -s -d $(DERIV_SRC) -p1 --no-backup-if-mismatch < $$patch || { rm -f $(DERIV_SRC)/design.json; exit 1; }; \
	done
	@python3 $(DERIV_SRC)/tests/gen_cases.py --seed 1 > $(DERIV_DIR)/cases.log 2>&1 \
	  || { cat $(DERIV_DIR)/cases.log; rm -f $(DERIV_SRC)/design.json; exit 1; }
	@echo "2ch: $$(grep -c '^generating' $(DERIV_DIR)/cases.log) cases generated in $(DERIV_SRC)/tests/cases"
	@python3 scripts/eco_design.py $(DERIV_SRC)

2ch-synth: 2ch-src
	@$(MAKE) --no-print-directory synth $(DERIV_VARS)

2ch-place: 2ch-src
	@$(MAKE) --no-print-directory place $(DERIV_VARS)

# Setup paths by class, placed or routed as for 1.0, and the maps of cell
# density after placement and of overflow after global routing
.PHONY: 2ch-path-classes 2ch-maps
2ch-path-classes: 2ch-src
	@$(MAKE) --no-print-directory path-classes $(DERIV_VARS)

2ch-maps: 2ch-src
	@$(MAKE) --no-print-directory maps $(DERIV_VARS)

# Picture of the placed derivative
.PHONY: 2ch-floorplan-picture
2ch-floorplan-picture: 2ch-src
	@$(MAKE) --no-print-directory picture $(DERIV_VARS) PICTURE=runs/2ch-floorplan.png

# The copy's bench at two and three channels, with the 128-word SRAM model
.PHONY: 2ch-channel-bench
2ch-channel-bench: 2ch-src
	@$(MAKE) --no-print-directory channel-bench BENCH_ROOT=$(DERIV_SRC) CHANNEL_DIR=$(DERIV_DIR)/channels \
	  BENCH_RTL="$(DERIV_RTL_FILES) $(DERIV_SRC)/tests/models/fakeram7_128x64.v"

2ch-model-test: 2ch-src
	python3 -m unittest discover -s $(DERIV_SRC)/model -p 'test_*.py'

# Continuous integration: flow through global placement with the constraint,
# floorplan and scan checks, the equivalence proof of the placed netlist and
# the early sign-off of the placed design
2ch-ci-flow: 2ch-src
	@$(MAKE) --no-print-directory ci-flow $(DERIV_VARS)

2ch-placed-equivalence: 2ch-src
	@$(MAKE) --no-print-directory equivalence $(DERIV_VARS) EQ_NETLIST=$(DERIV_PNR)/6_slice_place.v \
	  EQ_DIR=$(DERIV_DIR)/proof_placed

2ch-early: 2ch-src
	@$(MAKE) --no-print-directory $(DERIV_PNR)/6_slice_place.odb $(DERIV_VARS)
	signoff run signoff/alofi_tie_2ch.toml --early $(DERIV_PNR)/6_slice_place.def --out build/signoff/early_2ch

2ch-lock: 2ch-src
	signoff run signoff/alofi_tie_2ch.toml --only lock,design --out build/signoff/ci_2ch_lock

# Bench, coverage and mutants of the derivative's own configuration
2ch-bench: 2ch-synth
	signoff run signoff/alofi_tie_2ch.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_2ch

# The slice list is generated from the netlist's register names, and the
# committed one must equal a fresh one
.PHONY: 2ch-slice-list
2ch-slice-list: 2ch-synth
	@python3 flow/slice_registers_2ch.py $(DERIV_DIR)/synth/$(DERIV_TOP).v --out $(DERIV_DIR)/slice_registers_2ch.tsv
	@if cmp -s flow/slice_registers_2ch.tsv $(DERIV_DIR)/slice_registers_2ch.tsv; then \
	  echo "slice list: flow/slice_registers_2ch.tsv equals the list generated from the netlist"; \
	else \
	  diff flow/slice_registers_2ch.tsv $(DERIV_DIR)/slice_registers_2ch.tsv; \
	  echo "slice list: flow/slice_registers_2ch.tsv differs from the generated list, FAILED"; exit 1; \
	fi

# The floorplan check must fail on a layout with one spare cluster removed
SPARE_FAULT_CLUSTER ?= 10
.PHONY: 2ch-spare-fault spare-fault
2ch-spare-fault: 2ch-src
	@$(MAKE) --no-print-directory spare-fault $(DERIV_VARS)

spare-fault: $(PNR_DIR)/6_slice_place.odb
	@mkdir -p $(PNR_DIR)/spare_fault
	@PLACED_DEF=$(PNR_DIR)/6_slice_place.def FAULT_DEF=$(PNR_DIR)/spare_fault/6_slice_place.def \
	  SPARE_CLUSTER=$(SPARE_FAULT_CLUSTER) $(OPENROAD) scripts/remove_spare_cluster.tcl > $(LOG_DIR)/spare_fault.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/spare_fault.log; exit 1; }
	@grep '^spare fault:' $(LOG_DIR)/spare_fault.log
	@FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/spare_fault/6_slice_place.def PLACED_STAGE=global \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/spare_fault_check.log 2>&1; status=$$?; \
	  line=$$(grep '^FAIL spare clusters' $(LOG_DIR)/spare_fault_check.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	    echo "spare fault: the floorplan check fails as it must"; echo "$$line"; \
	  else \
	    echo "spare fault: the floorplan check did not fail on spare clusters (exit $$status), see $(LOG_DIR)/spare_fault_check.log"; exit 1; \
	  fi

# Continuous integration of the derivative, beside the other steps
2ch-ci:
	$(MAKE) --no-print-directory 2ch-model-test
	$(MAKE) --no-print-directory 2ch-channel-bench
	$(MAKE) --no-print-directory 2ch-bench
	$(MAKE) --no-print-directory 2ch-slice-list
	$(MAKE) --no-print-directory 2ch-ci-flow
	$(MAKE) --no-print-directory 2ch-spare-fault
	$(MAKE) --no-print-directory 2ch-placed-equivalence
	$(MAKE) --no-print-directory 2ch-early

# Prove the routed netlist equal to the derivative's RTL
2ch-equivalence: 2ch
	@$(MAKE) --no-print-directory equivalence $(DERIV_VARS) EQ_NETLIST=$(DERIV_PNR)/final.v EQ_DIR=$(DERIV_DIR)/proof

# The own checks on the derivative's database, with its top and SRAM models
DERIV_CHECK_VARS = FINAL_DIR=$(DERIV_PNR) BENCH_RTL="$(DERIV_RTL_FILES)" BENCH_ROOT=$(DERIV_SRC) \
  FOUR_STATE_DIR=$(DERIV_DIR)/four_state SCAN_CHECK_DIR=$(DERIV_DIR)/scan_check \
  FOUR_STATE_TOP=$(DERIV_TOP) FOUR_STATE_CHANNELS=2 SCAN_TOP=$(DERIV_TOP) \
  FOUR_STATE_MODELS="$(foreach master,$(DERIV_SRAMS),tests/models/$(master).v)"
DERIV_OWN_CHECKS = $(filter-out channel-bench,$(OWN_CHECKS))
.PHONY: 2ch-equivalence 2ch-own-checks 2ch-views 2ch-picture 2ch-layout-reports
2ch-own-checks: 2ch
	@status=0; \
	for check in $(DERIV_OWN_CHECKS) 2ch-equivalence; do \
	  $(MAKE) --no-print-directory $$check $(DERIV_VARS) $(DERIV_CHECK_VARS) || { echo "own check $$check on the derivative FAILED"; status=1; }; \
	done; \
	exit $$status

2ch-layout-reports: 2ch
	@$(MAKE) --no-print-directory layout-reports FINAL_DIR=$(DERIV_PNR) $(DERIV_VARS)

2ch-views: 2ch
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(DERIV_PNR) $(DERIV_VARS)

2ch-picture: 2ch
	@$(MAKE) --no-print-directory $(DERIV_PICTURE) $(DERIV_VARS)

# Revision 3 of the derivative: a rising-edge mode made in metal alone on the
# 1.3 database. Its sources are a copy of the derivative's with the patches of
# eco/2ch/ applied, and their synthesis is the reference netlist that the
# changed layout must equal. It is built without the derivative's operator
# choices, because CI builds the two syntheses side by side.
REV3_DIR := build/2ch_eco
REV3_SRC := $(REV3_DIR)/src
REV3_PNR := $(REV3_DIR)/pnr
REV3_PATCHES := $(sort $(wildcard eco/2ch/*.patch))
REV3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV3_SRC)/design.json"))["files"]))' 2>/dev/null)
REV3_SYNTH_VARS = $(DERIV_VARS) SYNTH_DIR=$(REV3_DIR)/synth RTL_FILES="$(REV3_RTL_FILES)"
REV3_NETLIST := $(REV3_DIR)/synth/$(DERIV_TOP).v
.PHONY: 2ch-eco-src 2ch-eco-synth 2ch-eco-model-test 2ch-eco-bench 2ch-eco-synth-equivalence 2ch-eco-ci

2ch-eco-src: $(REV3_SRC)/design.json

$(REV3_DIR)/src.sum: $(DERIV_SRC)/design.json FORCE
	@mkdir -p $(REV3_DIR)
	@sha256sum $(DERIV_DIR)/src.sum $(REV3_PATCHES) derivative/design.patch design.json scripts/eco_design.py > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "2ch-eco: sources or patches changed"; fi

# Copy the derivative's sources, apply the patches of revision 3 and generate
# the copy's cases with its own generator and model
$(REV3_SRC)/design.json: $(REV3_DIR)/src.sum $(DERIV_SRC)/design.json
	@rm -rf $(REV3_SRC)
	@mkdir -p $(REV3_SRC)
	@cp -r $(DERIV_SRC)/rtl $(DERIV_SRC)/model $(DERIV_SRC)/tb $(DERIV_SRC)/tests $(REV3_SRC)/
	@cp design.json $(REV3_SRC)/
	@rm -rf $(REV3_SRC)/tests/cases/*.hex $$(find $(REV3_SRC) -name __pycache__)
	@for patch in derivative/design.patch $(REV3_PATCHES); do \
	  echo "2ch-eco: applying $$patch"; \
	  patch -s -d $(REV3_SRC) -p1 --no-backup-if-mismatch < $$patch || { rm -f $(REV3_SRC)/design.json; exit 1; }; \
	done
	@python3 $(REV3_SRC)/tests/gen_cases.py --seed 1 > $(REV3_DIR)/cases.log 2>&1 \
	  || { cat $(REV3_DIR)/cases.log; rm -f $(REV3_SRC)/design.json; exit 1; }
	@echo "2ch-eco: $$(grep -c '^generating' $(REV3_DIR)/cases.log) cases generated in $(REV3_SRC)/tests/cases"
	@python3 scripts/eco_design.py $(REV3_SRC)

2ch-eco-synth: 2ch-eco-src
	@$(MAKE) --no-print-directory synth $(REV3_SYNTH_VARS)

2ch-eco-model-test: 2ch-eco-src
	python3 -m unittest discover -s $(REV3_SRC)/model -p 'test_*.py'

# Bench, coverage and mutants of revision 3 under its own configuration
2ch-eco-bench: 2ch-eco-synth
	signoff run signoff/alofi_tie_2ch_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_2ch_eco

# Prove the synthesis of revision 3 equal to its RTL
2ch-eco-synth-equivalence: 2ch-eco-synth
	@$(MAKE) --no-print-directory equivalence $(REV3_SYNTH_VARS) EQ_NETLIST=$(REV3_NETLIST) EQ_DIR=$(REV3_DIR)/proof_synth

# The metal-only change on the routed 1.3 database, with its GDS, and the
# revision 3 copy with its synthesis, which its checks read
REV3_ENV := PNR_DIR=$(REV3_PNR) ECO_START_DIR=$(DERIV_PNR) ECO_SETTINGS=flow/alofi_tie_2ch_eco.tcl \
  GRADE_SETTINGS=flow/alofi_tie_2ch.tcl SDC=constraints/layout_2ch.sdc FLOW_STAGE=metal_eco
INPUTS_metal_eco := $(DERIV_PNR)/final.odb flow/settings.tcl flow/load.tcl flow/corners.tcl flow/hooks.tcl \
  flow/alofi_tie_2ch.tcl flow/alofi_tie_2ch_eco.tcl flow/metal_eco.tcl $(DERIV_SDC_FILES) constraints/shift.sdc \
  $(wildcard $(PNR_HOOKS)/*route*.tcl)
.PHONY: 2ch-eco

2ch-eco: 2ch 2ch-eco-synth
	@$(MAKE) --no-print-directory $(REV3_PNR)/final.gds DESIGN_TOP=$(DERIV_TOP) SRAM_MASTERS="$(DERIV_SRAMS)"

$(REV3_PNR)/stamps/metal_eco.sum: FORCE
	@mkdir -p $(REV3_PNR)/stamps
	@sha256sum $(INPUTS_metal_eco) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "2ch-eco: inputs of the metal change changed"; fi

$(REV3_PNR)/final.odb: $(REV3_PNR)/stamps/metal_eco.sum
	@mkdir -p $(REV3_PNR)/logs
	@echo "2ch-eco: metal change, log in $(REV3_PNR)/logs/metal_eco.log"
	@$(REV3_ENV) $(PNR) flow/metal_eco.tcl > $(REV3_PNR)/logs/metal_eco.log 2>&1 \
	  || { tail -n 30 $(REV3_PNR)/logs/metal_eco.log; rm -f $@; exit 1; }
	@grep -E '^(start cells|eco (spare|route|rewire:.*pins|base)|touched path|worst slack|saved checkpoint)' $(REV3_PNR)/logs/metal_eco.log

# Prove the changed layout's netlist equal to the RTL of revision 3
.PHONY: 2ch-eco-equivalence
2ch-eco-equivalence: 2ch-eco
	@$(MAKE) --no-print-directory equivalence $(REV3_SYNTH_VARS) EQ_NETLIST=$(REV3_PNR)/final.v EQ_DIR=$(REV3_DIR)/proof

# The committed list of spare cells taken must equal the one that the change
# script writes
.PHONY: 2ch-eco-spare-list 2ch-eco-layers 2ch-eco-views 2ch-eco-footprint-check 2ch-eco-own-checks \
  2ch-eco-layout-reports
REV3_SPARES := flow/alofi_tie_2ch_eco_spares.tsv
2ch-eco-spare-list: $(REV3_PNR)/final.odb
	@if cmp -s $(REV3_SPARES) $(REV3_PNR)/spares_taken.tsv; then \
	  echo "spare list: $(REV3_SPARES) equals the list that the change wrote"; \
	else \
	  diff $(REV3_SPARES) $(REV3_PNR)/spares_taken.tsv; \
	  echo "spare list: $(REV3_SPARES) differs from the list that the change wrote, FAILED"; exit 1; \
	fi

# Layers whose shapes differ from the 1.3 GDS, for the mask order
2ch-eco-layers: 2ch-eco
	@python3 scripts/gds_layer_diff.py $(DERIV_PNR)/final.gds $(REV3_PNR)/final.gds --top $(DERIV_TOP) \
	  --lyp $(ASAP7_DIR)/KLayout/asap7.lyp > $(REV3_PNR)/logs/gds_layers.log 2>&1 \
	  || { tail -n 5 $(REV3_PNR)/logs/gds_layers.log; exit 1; }
	@grep 'layers differ' $(REV3_PNR)/logs/gds_layers.log

2ch-eco-views: 2ch-eco
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(REV3_PNR) $(DERIV_VARS)

# The abstract of revision 3 must equal the derivative's in pins and outline
2ch-eco-footprint-check: 2ch-eco-views 2ch-views
	@echo "footprint check of $(REV3_PNR)/views/$(DERIV_TOP).lef against $(DERIV_PNR)/views/$(DERIV_TOP).lef"
	@scripts/compare_lef_pins.py $(DERIV_PNR)/views/$(DERIV_TOP).lef $(REV3_PNR)/views/$(DERIV_TOP).lef

# The own checks on the changed layout, with the copy's RTL and bench
REV3_CHECK_VARS = FINAL_DIR=$(REV3_PNR) BENCH_RTL="$(REV3_RTL_FILES)" BENCH_ROOT=$(REV3_SRC) \
  FOUR_STATE_DIR=$(REV3_DIR)/four_state SCAN_CHECK_DIR=$(REV3_DIR)/scan_check \
  FOUR_STATE_TOP=$(DERIV_TOP) FOUR_STATE_CHANNELS=2 SCAN_TOP=$(DERIV_TOP) \
  FOUR_STATE_MODELS="$(foreach master,$(DERIV_SRAMS),tests/models/$(master).v)" \
  FOUR_STATE_TB=$(REV3_SRC)/tests/four_state_tb.sv SPARE_TAKEN=$(REV3_SPARES)
REV3_OWN_CHECKS = $(DERIV_OWN_CHECKS) 2ch-eco-spare-list 2ch-eco-spare-fault 2ch-eco-footprint-check
2ch-eco-own-checks: 2ch-eco
	@status=0; \
	for check in $(REV3_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(DERIV_VARS) $(REV3_CHECK_VARS) || { echo "own check $$check on revision 3 FAILED"; status=1; }; \
	done; \
	exit $$status

2ch-eco-layout-reports: 2ch-eco
	@$(MAKE) --no-print-directory 2ch-eco-layers
	@$(MAKE) --no-print-directory hold-report leakage-report FINAL_DIR=$(REV3_PNR) $(DERIV_VARS)

# The floorplan check must fail on revision 3 when every gate of one more
# cluster is listed as taken
.PHONY: 2ch-eco-spare-fault
2ch-eco-spare-fault: 2ch-eco
	@mkdir -p $(REV3_PNR)/spare_fault $(REV3_PNR)/logs
	@GRADE_SETTINGS=flow/alofi_tie_2ch.tcl PLACED_DEF=$(REV3_PNR)/final.def SPARE_TAKEN=$(REV3_SPARES) \
	  FAULT_TAKEN=$(REV3_PNR)/spare_fault/spares_taken.tsv SPARE_CLUSTER=$(SPARE_FAULT_CLUSTER) \
	  $(OPENROAD) scripts/take_spare_gates.tcl > $(REV3_PNR)/logs/spare_fault.log 2>&1 \
	  || { tail -n 20 $(REV3_PNR)/logs/spare_fault.log; exit 1; }
	@grep '^spare fault:' $(REV3_PNR)/logs/spare_fault.log
	@GRADE_SETTINGS=flow/alofi_tie_2ch.tcl FLOORPLAN_DEF=$(DERIV_PNR)/1_floorplan.def PLACED_DEF=$(REV3_PNR)/final.def \
	  PLACED_STAGE=detail SPARE_TAKEN=$(REV3_PNR)/spare_fault/spares_taken.tsv \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(REV3_PNR)/logs/spare_fault_check.log 2>&1; status=$$?; \
	  line=$$(grep '^FAIL spare clusters' $(REV3_PNR)/logs/spare_fault_check.log); \
	  reach=$$(grep 'from the nearest cluster with free gates' $(REV3_PNR)/logs/spare_fault_check.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && [ -n "$$reach" ]; then \
	    echo "spare fault: the floorplan check fails as it must"; echo "$$reach"; echo "$$line"; \
	  else \
	    echo "spare fault: the floorplan check did not fail on the reach of free gates (exit $$status), see $(REV3_PNR)/logs/spare_fault_check.log"; exit 1; \
	  fi

# Picture of revision 3 with the spare cells taken and the nets rewired
REV3_PICTURE := runs/2ch-eco-layout.png
.PHONY: 2ch-eco-picture
2ch-eco-picture: 2ch-eco
	@$(MAKE) --no-print-directory $(REV3_PICTURE) $(DERIV_VARS)

$(REV3_PICTURE): $(REV3_PNR)/final.odb scripts/layout_picture.tcl $(REV3_SPARES)
	@mkdir -p $(REV3_PNR)/logs
	@echo "picture of $(REV3_PNR)/final.def with the spare cells of $(REV3_SPARES)"
	@PICTURE_DEF=$(REV3_PNR)/final.def PICTURE_PNG=$(REV3_PNR)/layout.png PICTURE_WIDTH=1800 PICTURE_TAKEN=$(REV3_SPARES) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(REV3_PNR)/logs/layout_picture.log 2>&1 || { tail -n 20 $(REV3_PNR)/logs/layout_picture.log; exit 1; }
	convert $(REV3_PNR)/layout.png -resize 720x -colors 64 $@

# Continuous integration of revision 3, beside the other steps
2ch-eco-ci:
	$(MAKE) --no-print-directory 2ch-eco-model-test
	$(MAKE) --no-print-directory 2ch-eco-bench
	$(MAKE) --no-print-directory 2ch-eco-synth-equivalence

# Release 1.5: low-power build of the 1.125 GHz part
# Revision 2 with a clock gate in front of each SRAM's clock pin. Its sources
# are a copy of revision 2's with the patches of lowpower/ applied, and it
# builds anew at the 1.125 GHz part's period with the shared flow scripts and
# constraints in its own folder, on the 1.0 floorplan and pins, with the
# settings of flow/alofi_tie_lp.tcl. Each lp target runs the shared target of
# that name with the build's variables.
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PNR := $(LP_DIR)/pnr
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))' 2>/dev/null)
LP_VARS = PNR_DIR=$(LP_PNR) SYNTH_DIR=$(LP_DIR)/synth RTL_FILES="$(LP_RTL_FILES)" \
  GRADE_SETTINGS=flow/alofi_tie_lp.tcl GRADE_INPUTS="flow/sram_gates.tcl $(GRADE_PINS).def"
LP_CHECK_VARS = FINAL_DIR=$(LP_PNR) BENCH_RTL="$(LP_RTL_FILES)" BENCH_ROOT=$(LP_SRC) \
  CHANNEL_DIR=$(LP_DIR)/channels FOUR_STATE_DIR=$(LP_DIR)/four_state SCAN_CHECK_DIR=$(LP_DIR)/scan_check \
  FOUR_STATE_ICG=$(LP_SRC)/tests/models/icg_asap7.v
LP_SIGNOFF_OUT ?= build/signoff/alofi_tie_lp
.PHONY: lp lp-src lp-synth lp-place lp-ci-flow lp-placed-equivalence lp-early lp-lock lp-bench lp-equivalence \
  lp-views lp-layout-reports lp-ci

lp: lp-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory $(LP_PNR)/final.gds $(LP_VARS)

lp-src: $(LP_SRC)/design.json

$(LP_DIR)/src.sum: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(LP_DIR)
	@sha256sum $(ECO_DIR)/src.sum $(LP_PATCHES) scripts/eco_design.py > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "lp: sources or patches changed"; fi

# Copy revision 2 with its cases and design description, and apply the
# build's patches
$(LP_SRC)/design.json: $(LP_DIR)/src.sum $(ECO_SRC)/design.json
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(LP_SRC)/
	@rm -rf $$(find $(LP_SRC) -name __pycache__)
	@for patch in $(LP_PATCHES); do \
	  echo "lp: applying $$patch"; \
	  patch -s -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed 's|$(ECO_SRC)/|$(LP_SRC)/|g' $(ECO_SRC)/design.json > $@
	@echo "lp: $@ names $$(grep -c '$(LP_SRC)/rtl/' $@) RTL files under $(LP_SRC)"

lp-synth: lp-src
	@$(MAKE) --no-print-directory synth $(LP_VARS)

lp-place: lp-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory place $(LP_VARS)

# Continuous integration: flow through global placement with the constraint,
# floorplan and scan checks, the equivalence proof of the placed netlist and
# the early sign-off of the placed design
lp-ci-flow: lp-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory ci-flow $(LP_VARS)

lp-placed-equivalence: lp-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory equivalence $(LP_VARS) EQ_NETLIST=$(LP_PNR)/6_slice_place.v \
	  EQ_DIR=$(LP_DIR)/proof_placed

lp-early: lp-src $(GRADE_PINS).odb
	@$(MAKE) --no-print-directory $(LP_PNR)/6_slice_place.odb $(LP_VARS)
	signoff run signoff/alofi_tie_lp.toml --early $(LP_PNR)/6_slice_place.def --out build/signoff/early_lp

lp-lock: lp-src
	signoff run signoff/alofi_tie_lp.toml --only lock,design --out build/signoff/ci_lp

# Bench, coverage and mutants of the low-power RTL under its own configuration
lp-bench: lp-synth
	signoff run signoff/alofi_tie_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lp_bench

# Prove the routed netlist equal to the low-power RTL
lp-equivalence: lp
	@$(MAKE) --no-print-directory equivalence $(LP_VARS) EQ_NETLIST=$(LP_PNR)/final.v EQ_DIR=$(LP_DIR)/proof

lp-views: lp
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(LP_PNR) $(LP_VARS)

lp-layout-reports: lp
	@$(MAKE) --no-print-directory hold-report leakage-report FINAL_DIR=$(LP_PNR) $(LP_VARS)
	@$(MAKE) --no-print-directory lp-gate-slack

# Setup and hold slack of the SRAM gates' enables at SS and FF
.PHONY: lp-gate-slack
lp-gate-slack: lp
	@for corner in slow fast; do \
	  GRADE_SETTINGS=flow/alofi_tie_lp.tcl GATE_CORNER=$$corner GATE_DEF=$(LP_PNR)/final.def GATE_SPEF=$(LP_PNR)/final.spef \
	    GATE_SDC=constraints/func.sdc $(OPENROAD) scripts/gate_slack.tcl > $(LP_PNR)/logs/gate_slack_$$corner.log 2>&1 \
	    || { tail -n 5 $(LP_PNR)/logs/gate_slack_$$corner.log; exit 1; }; \
	  grep '^gate ' $(LP_PNR)/logs/gate_slack_$$corner.log; \
	done

# The own checks on the build's database, with its copy's RTL and bench
# The footprint check runs without the build's variables, because it also
# makes the views of 1.1, whose targets would take them from the command line.
LP_OWN_CHECKS = $(OWN_CHECKS) lp-equivalence lp-gate-fault
.PHONY: lp-own-checks lp-footprint-check lp-gate-fault lp-clock-tree-check
lp-own-checks: lp
	@status=0; \
	for check in $(LP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(LP_VARS) $(LP_CHECK_VARS) || { echo "own check $$check on the low-power build FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory lp-footprint-check || { echo "own check lp-footprint-check FAILED"; status=1; }; \
	exit $$status

lp-clock-tree-check: lp
	@$(MAKE) --no-print-directory clock-tree-check $(LP_VARS) $(LP_CHECK_VARS)

# The floorplan check must fail on a copy of the routed DEF with the gate of
# bank 0 moved 20 um east of where the flow placed it
lp-gate-fault: lp
	@mkdir -p $(LP_PNR)/gate_fault $(LP_PNR)/logs
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)); \
	  pattern = r"(- u_replay\.u_bank0\.u_clock_gate \S+ \+ \w+ \( )(\d+) (\d+)"; \
	  moved, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 20 * units) + " " + m.group(3), text); \
	  sys.exit("gate fault: the gate of bank 0 is not in the DEF") if count != 1 else open(sys.argv[2], "w").write(moved)' \
	  $(LP_PNR)/final.def $(LP_PNR)/gate_fault/final.def
	@echo "gate fault: the gate of bank 0 moved 20 um east in $(LP_PNR)/gate_fault/final.def"
	@GRADE_SETTINGS=flow/alofi_tie_lp.tcl FLOORPLAN_DEF=$(LP_PNR)/1_floorplan.def PLACED_DEF=$(LP_PNR)/gate_fault/final.def \
	  PLACED_STAGE=detail $(OPENROAD) scripts/check_floorplan.tcl > $(LP_PNR)/logs/gate_fault.log 2>&1; status=$$?; \
	  line=$$(grep '^FAIL sram gates' $(LP_PNR)/logs/gate_fault.log); far=$$(grep 'u_bank0.u_clock_gate.*too far' $(LP_PNR)/logs/gate_fault.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && [ -n "$$far" ]; then \
	    echo "gate fault: the floorplan check fails as it must"; echo "$$far"; echo "$$line"; \
	  else \
	    echo "gate fault: the floorplan check did not fail on the moved gate (exit $$status), see $(LP_PNR)/logs/gate_fault.log"; exit 1; \
	  fi

# The build's LEF abstract against that of 1.1: outline and every pin
lp-footprint-check: lp-views
	@$(MAKE) --no-print-directory views
	@echo "footprint check of $(LP_PNR)/views/$(DESIGN_TOP).lef against $(ECO_PNR)/views/$(DESIGN_TOP).lef"
	@scripts/compare_lef_pins.py $(ECO_PNR)/views/$(DESIGN_TOP).lef $(LP_PNR)/views/$(DESIGN_TOP).lef

# SRAM clock power of the low-power build
# The bench's workload runs on the build's RTL with a counter bound into every
# SRAM wrapper. Each macro's figure in a sign-off power run is then held to its
# leakage and the clock pin energy of the cycles in which it was enabled.
LP_POWER_DIR := $(LP_DIR)/power
LP_ACCESS := $(LP_POWER_DIR)/sram_access.tsv
LP_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["bench"]["files"]))' 2>/dev/null)
LP_ACCESS_MODELS = $(addprefix $(LP_SRC)/tests/models/,fakeram_256x64.v icg_asap7.v)
SRAM_LIBERTY := $(ASAP7_LIB)/fakeram_256x64.lib
LP_POWER_RUN ?= $(LP_SIGNOFF_OUT)
SRAM_POWER_CHECK = python3 scripts/check_sram_power.py --counts $(LP_ACCESS) --liberty $(SRAM_LIBERTY) \
  --limits signoff/alofi_tie_lp.limits.toml
.PHONY: lp-access-count lp-power-check lp-power-fault

# The counter prints one line for each wrapper when the run ends:
# SRAM ACCESS instance enabled_cycles gated_pulses scan_cycles cycles end_ns
lp-access-count: lp-src
	@mkdir -p $(LP_POWER_DIR)
	@rm -f $(LP_ACCESS)
	@printf '`define ALOFI_CASE_DIR "%s/tests/cases/"\n' $(LP_SRC) > $(LP_POWER_DIR)/cases.sv
	@echo "access count: workload on the RTL of $(LP_SRC), log in $(LP_POWER_DIR)/workload.log"
	@{ timeout 600 $(SIM) $(LP_POWER_DIR)/cases.sv $(LP_ACCESS_MODELS) $(LP_RTL_FILES) $(LP_BENCH_FILES) \
	  lowpower/sram_access_count.sv +test=workload; echo "simulation exit $$?"; } > $(LP_POWER_DIR)/workload.log 2>&1
	@grep -q '^simulation exit 0$$' $(LP_POWER_DIR)/workload.log && grep -q '^BENCH PASS$$' $(LP_POWER_DIR)/workload.log \
	  && ! grep -q '^BENCH FAIL' $(LP_POWER_DIR)/workload.log \
	  || { tail -n 20 $(LP_POWER_DIR)/workload.log; echo "access count: workload FAILED"; exit 1; }
	@awk 'BEGIN { OFS = "\t"; print "instance", "enabled_cycles", "workload_cycles", "workload_ns" } \
	  $$1 == "SRAM" && $$2 == "ACCESS" { \
	    if (NF != 8) { print "access count: line not understood: " $$0 > "/dev/stderr"; bad = 1; next } \
	    if ($$4 != $$5) { print "access count: " $$3 " has " $$5 " gated pulses in " $$4 " enabled cycles" > "/dev/stderr"; bad = 1 } \
	    if ($$6 != 0) { print "access count: scan_en was set in " $$6 " cycles at " $$3 > "/dev/stderr"; bad = 1 } \
	    print $$3, $$4, $$7, $$8; count++ } \
	  END { if (count == 0) { print "access count: no SRAM reported" > "/dev/stderr"; bad = 1 } exit bad }' \
	  $(LP_POWER_DIR)/workload.log > $(LP_ACCESS).new || { rm -f $(LP_ACCESS).new; exit 1; }
	@mv $(LP_ACCESS).new $(LP_ACCESS)
	@cat $(LP_ACCESS)

# Check a sign-off power run, the build's own unless LP_POWER_RUN names another
lp-power-check: lp-access-count
	@$(SRAM_POWER_CHECK) --run $(LP_POWER_RUN)

# Fault: the clock gate of bank 0 held open
# A copy of the routed DEF has the macro's clk pin moved from the gated net to
# the net of the gate's CLK pin, so that the pin sees every clock edge. The wires
# stay as routed, because the power run takes its netlist from the connections.
# The check must fail on bank 0 and pass the other nine.
LP_FAULT_DIR := $(LP_DIR)/power_fault
LP_FAULT_START ?= $(LP_PNR)/final.def
LP_FAULT_GATE := u_replay.u_bank0.u_clock_gate
LP_FAULT_RAM := u_replay.u_bank0.u_ram
LP_FAULT_OUT := build/signoff/lp_power_fault
lp-power-fault: lp-access-count
	@rm -rf $(LP_FAULT_DIR)
	@mkdir -p $(LP_FAULT_DIR)
	@echo "power fault: $(LP_FAULT_RAM) clk moved to the CLK net of $(LP_FAULT_GATE) in a copy of $(LP_FAULT_START)"
	@awk -v pin="( $(LP_FAULT_RAM) clk )" -v gate="( $(LP_FAULT_GATE) CLK )" ' \
	  /^NETS / { nets = 1 } \
	  /^END NETS/ { nets = 0 } \
	  nets && (at = index($$0, " " pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + 1 + length(pin)); moved++ } \
	  nets && (at = index($$0, gate)) { $$0 = substr($$0, 1, at - 1 + length(gate)) " " pin substr($$0, at + length(gate)); tapped++ } \
	  { print } \
	  END { if (moved != 1 || tapped != 1) { print "power fault: pin found " moved + 0 " times, gate " tapped + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(LP_FAULT_START) > $(LP_FAULT_DIR)/final.def
	@sed 's|^def = "$(LP_PNR)/final.def"$$|def = "$(LP_FAULT_DIR)/final.def"|' signoff/alofi_tie_lp.toml \
	  > $(LP_FAULT_DIR)/alofi_tie_lp_fault.toml
	@grep -q '^def = "$(LP_FAULT_DIR)/final.def"$$' $(LP_FAULT_DIR)/alofi_tie_lp_fault.toml \
	  || { echo "power fault: no def line to replace in signoff/alofi_tie_lp.toml"; exit 1; }
	signoff run $(LP_FAULT_DIR)/alofi_tie_lp_fault.toml --only power -j 4 --out $(LP_FAULT_OUT)
	@$(SRAM_POWER_CHECK) --run $(LP_FAULT_OUT) > $(LP_FAULT_DIR)/check.log; status=$$?; \
	cat $(LP_FAULT_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^$(LP_FAULT_RAM) .* FAIL$$' $(LP_FAULT_DIR)/check.log \
	  && [ "$$(grep -c '^u_.* FAIL$$' $(LP_FAULT_DIR)/check.log)" -eq 1 ]; then \
	  echo "power fault: the check fails on $(LP_FAULT_RAM) alone, as it must"; \
	else \
	  echo "power fault: the check did not fail on $(LP_FAULT_RAM) alone"; exit 1; \
	fi

# Picture of the low-power build with the SRAM clock gates marked
LP_PICTURE := runs/lp-layout.png
.PHONY: lp-picture
lp-picture: lp
	@$(MAKE) --no-print-directory $(LP_PICTURE) $(LP_VARS)

$(LP_PICTURE): $(LP_PNR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(LP_PNR)/logs
	@echo "picture of $(LP_PNR)/final.def with the SRAM clock gates"
	@PICTURE_DEF=$(LP_PNR)/final.def PICTURE_PNG=$(LP_PNR)/layout.png PICTURE_WIDTH=1800 PICTURE_GATES=ICGx5_ASAP7_75t_L \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(LP_PNR)/logs/layout_picture.log 2>&1 || { tail -n 20 $(LP_PNR)/logs/layout_picture.log; exit 1; }
	convert $(LP_PNR)/layout.png -resize 720x -colors 64 $@

# Continuous integration of the low-power build, beside the other steps
lp-ci:
	$(MAKE) --no-print-directory lp-lock
	$(MAKE) --no-print-directory lp-bench
	$(MAKE) --no-print-directory lp-ci-flow
	$(MAKE) --no-print-directory lp-placed-equivalence
	$(MAKE) --no-print-directory lp-early

# Release 1.6: the command-handshake repair
# The patches of handshake/ give the commands of a configuration transfer that
# a clk reset cuts short back to the pending set, and restate the answer
# side's check of a request still high from before the reset. Each part takes
# them as a copy of its sources with the patches applied: revision 2 for the
# 1.125 GHz part and the 1.2 GHz grade, the low-power build, and revision 3 of
# the derivative. handshake/bench.patch adds the cases of the repair to the
# four-channel bench and handshake/bench_2ch.patch to the derivative's.
HS_RTL_PATCH := handshake/rtl.patch
HS_PATCHES := $(HS_RTL_PATCH) $(wildcard handshake/bench.patch)
HS_2CH_PATCHES := $(HS_RTL_PATCH) $(wildcard handshake/bench_2ch.patch)
HS_DIR := build/eco2
HS_SRC := $(HS_DIR)/src
HS_PNR := $(HS_DIR)/pnr
HS_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HS_SRC)/design.json"))["files"]))' 2>/dev/null)
HS_GRADE_DIR := build/grade_1200_eco
HS_GRADE_PNR := $(HS_GRADE_DIR)/pnr
HS_LP_DIR := build/lp_eco
HS_LP_SRC := $(HS_LP_DIR)/src
HS_LP_PNR := $(HS_LP_DIR)/pnr
HS_LP_SIGNOFF_OUT ?= build/signoff/alofi_tie_lp_eco
HS_LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HS_LP_SRC)/design.json"))["files"]))' 2>/dev/null)
HS_2CH_DIR := build/2ch_eco2
HS_2CH_SRC := $(HS_2CH_DIR)/src
HS_2CH_PNR := $(HS_2CH_DIR)/pnr
HS_SIGNOFF_OUT ?= build/signoff/alofi_tie_eco2
HS_GRADE_SIGNOFF_OUT ?= build/signoff/alofi_tie_1200mhz_eco
HS_2CH_SIGNOFF_OUT ?= build/signoff/alofi_tie_2ch_eco2
HS_2CH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HS_2CH_SRC)/design.json"))["files"]))' 2>/dev/null)
.PHONY: hs-src hs-lp-src hs-2ch-src

# Copy a part's sources, apply the repair and generate the copy's cases
# $(call hs-copy,FROM,TO,PATCHES,LABEL)
define hs-copy
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r $(1)/rtl $(1)/model $(1)/tb $(1)/tests $(2)/
	@rm -rf $(2)/tests/cases/*.hex $$(find $(2) -name __pycache__)
	@for patch in $(3); do \
	  echo "$(4): applying $$patch"; \
	  patch -s -d $(2) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 $(2)/tests/gen_cases.py --seed 1 > $(dir $(2))cases.log 2>&1 || { cat $(dir $(2))cases.log; exit 1; }
	@echo "$(4): $$(grep -c '^generating' $(dir $(2))cases.log) cases generated in $(2)/tests/cases"
	@sed -i 's|^`define ALOFI_CASE_DIR ".*"$$|`define ALOFI_CASE_DIR "$(2)/tests/cases/"|' $(2)/tb/alofi_tie_tb.sv
	@sed 's|$(1)/|$(2)/|g' $(1)/design.json > $(2)/design.json.new
	@mv $(2)/design.json.new $(2)/design.json
	@echo "$(4): $(2)/design.json names $$(grep -c '$(2)/rtl/' $(2)/design.json) RTL files under $(2)"
endef

# Revision 2 with the repair, for the 1.125 GHz part and the grade
hs-src: $(HS_SRC)/design.json

$(HS_DIR)/src.sum: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(HS_DIR)
	@sha256sum $(ECO_DIR)/src.sum $(HS_PATCHES) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "hs: sources or patches changed"; fi

$(HS_SRC)/design.json: $(HS_DIR)/src.sum $(ECO_SRC)/design.json
	$(call hs-copy,$(ECO_SRC),$(HS_SRC),$(HS_PATCHES),hs)

# The low-power build with the repair
hs-lp-src: $(HS_LP_SRC)/design.json

$(HS_LP_DIR)/src.sum: $(LP_SRC)/design.json FORCE
	@mkdir -p $(HS_LP_DIR)
	@sha256sum $(LP_DIR)/src.sum $(HS_PATCHES) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "hs-lp: sources or patches changed"; fi

$(HS_LP_SRC)/design.json: $(HS_LP_DIR)/src.sum $(LP_SRC)/design.json
	$(call hs-copy,$(LP_SRC),$(HS_LP_SRC),$(HS_PATCHES),hs-lp)

# Revision 3 of the derivative with the repair
hs-2ch-src: $(HS_2CH_SRC)/design.json

$(HS_2CH_DIR)/src.sum: $(REV3_SRC)/design.json FORCE
	@mkdir -p $(HS_2CH_DIR)
	@sha256sum $(REV3_DIR)/src.sum $(HS_2CH_PATCHES) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "hs-2ch: sources or patches changed"; fi

$(HS_2CH_SRC)/design.json: $(HS_2CH_DIR)/src.sum $(REV3_SRC)/design.json
	$(call hs-copy,$(REV3_SRC),$(HS_2CH_SRC),$(HS_2CH_PATCHES),hs-2ch)

# Synthesis of each repaired copy, like the synthesis of the database that it changes
HS_SYNTH_VARS = SYNTH_DIR=$(HS_DIR)/synth RTL_FILES="$(HS_RTL_FILES)" SYNTH_LIKE=$(ECO_SYNTH_DIR)/choices.txt
HS_GRADE_SYNTH_VARS = $(GRADE_VARS) SYNTH_DIR=$(HS_GRADE_DIR)/synth RTL_FILES="$(HS_RTL_FILES)" \
  SYNTH_LIKE=$(GRADE_DIR)/synth/choices.txt
HS_LP_SYNTH_VARS = $(LP_VARS) SYNTH_DIR=$(HS_LP_DIR)/synth RTL_FILES="$(HS_LP_RTL_FILES)" SYNTH_LIKE=$(LP_DIR)/synth/choices.txt
HS_2CH_SYNTH_VARS = $(DERIV_VARS) SYNTH_DIR=$(HS_2CH_DIR)/synth RTL_FILES="$(HS_2CH_RTL_FILES)" \
  SYNTH_LIKE=$(REV3_DIR)/synth/choices.txt
.PHONY: hs-synth hs-grade-synth hs-lp-synth hs-2ch-synth
hs-synth: eco-synth hs-src
	@$(MAKE) --no-print-directory synth $(HS_SYNTH_VARS)

hs-grade-synth: grade-synth hs-src
	@$(MAKE) --no-print-directory synth $(HS_GRADE_SYNTH_VARS)

hs-lp-synth: lp-synth hs-lp-src
	@$(MAKE) --no-print-directory synth $(HS_LP_SYNTH_VARS)

hs-2ch-synth: 2ch-eco-synth hs-2ch-src
	@$(MAKE) --no-print-directory synth $(HS_2CH_SYNTH_VARS)

# Functional ECO of a routed database with the scripts of release 1.1
# $(call hs-functional-eco,LABEL,FOLDER,START_FOLDER,START_NETLIST,NETLIST,SDC,SETTINGS,SYNTH_TARGET)
# Every start cell keeps its place, new cells go on free sites near their
# loads, and the touched nets are routed again.
define hs-functional-eco
$(2)/pnr/stamps/eco_netlist.sum: $(3)/final.odb $(8) FORCE
	@mkdir -p $(2)/pnr/stamps
	@sha256sum $(3)/final.odb $(3)/scan_chains_cts.txt $(4) $(5) $(6) $(7) flow/settings.tcl flow/load.tcl \
	  flow/hooks.tcl flow/eco_registers.tcl flow/eco_netlist.tcl $(PNR_HOOKS)/eco_netlist.tcl > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; echo "$(1): inputs of the netlist change changed"; fi

$(2)/pnr/eco_target.v: $(2)/pnr/stamps/eco_netlist.sum
	@mkdir -p $(2)/pnr/logs
	@for script in eco_registers eco_netlist; do \
	  echo "$(1): $$$$script, log in $(2)/pnr/logs/$$$$script.log"; \
	  PNR_DIR=$(2)/pnr ECO_START_DIR=$(3) SDC=$(6) GRADE_SETTINGS=$(7) ECO_BASE_NETLIST=$(4) ECO_NETLIST=$(5) \
	    $$(PNR) flow/$$$$script.tcl > $(2)/pnr/logs/$$$$script.log 2>&1 \
	    || { tail -n 30 $(2)/pnr/logs/$$$$script.log; rm -f $$@; exit 1; }; \
	done
	@grep -E '^(start registers|netlist difference:|scan flops|new register|scan chains|clock gates)' \
	  $(2)/pnr/logs/eco_registers.log $(2)/pnr/logs/eco_netlist.log | cut -d: -f2-

$(2)/pnr/stamps/eco_layout.sum: $(2)/pnr/eco_target.v FORCE
	@sha256sum $(2)/pnr/eco_target.v $(3)/final.odb $(6) $(7) flow/settings.tcl flow/load.tcl flow/corners.tcl \
	  flow/hooks.tcl flow/eco.tcl $(PNR_HOOKS)/eco_netlist.tcl $(wildcard $(PNR_HOOKS)/post_route*.tcl) > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; echo "$(1): inputs of the layout change changed"; fi

$(2)/pnr/final.odb: $(2)/pnr/stamps/eco_layout.sum
	@echo "$(1): layout change, log in $(2)/pnr/logs/eco.log"
	@PNR_DIR=$(2)/pnr ECO_START_DIR=$(3) SDC=$(6) GRADE_SETTINGS=$(7) $$(PNR) flow/eco.tcl > $(2)/pnr/logs/eco.log 2>&1 \
	  || { tail -n 30 $(2)/pnr/logs/eco.log; rm -f $$@; exit 1; }
	@grep -E '^(start cells|eco |worst slack|tns|saved checkpoint)' $(2)/pnr/logs/eco.log
endef

$(eval $(call hs-functional-eco,hs,$(HS_DIR),$(ECO_PNR),$(ECO_NETLIST),$(HS_DIR)/synth/$(DESIGN_TOP).v,$(LAYOUT_SDC),,hs-synth))
$(eval $(call hs-functional-eco,hs-grade,$(HS_GRADE_DIR),$(GRADE_PNR),$(GRADE_DIR)/synth/$(DESIGN_TOP).v,$(HS_GRADE_DIR)/synth/$(DESIGN_TOP).v,constraints/layout_1200.sdc,flow/grade_1200.tcl,hs-grade-synth))
$(eval $(call hs-functional-eco,hs-lp,$(HS_LP_DIR),$(LP_PNR),$(LP_DIR)/synth/$(DESIGN_TOP).v,$(HS_LP_DIR)/synth/$(DESIGN_TOP).v,$(LAYOUT_SDC),flow/alofi_tie_lp.tcl,hs-lp-synth))

# The repaired parts, each with its GDS
.PHONY: hs hs-grade hs-lp
hs: eco
	@$(MAKE) --no-print-directory $(HS_PNR)/final.gds

hs-grade: grade
	@$(MAKE) --no-print-directory $(HS_GRADE_PNR)/final.gds

hs-lp: lp
	@$(MAKE) --no-print-directory $(HS_LP_PNR)/final.gds

# The repair of revision 3 in metal alone, on the routed revision 3 database,
# from the spare cells that revision 3 left free, with its GDS
HS_2CH_ENV := PNR_DIR=$(HS_2CH_PNR) ECO_START_DIR=$(REV3_PNR) ECO_SETTINGS=flow/alofi_tie_2ch_eco2.tcl \
  GRADE_SETTINGS=flow/alofi_tie_2ch.tcl SDC=constraints/layout_2ch.sdc FLOW_STAGE=metal_eco
HS_2CH_METAL_INPUTS := $(REV3_PNR)/final.odb flow/settings.tcl flow/load.tcl flow/corners.tcl flow/hooks.tcl \
  flow/alofi_tie_2ch.tcl flow/alofi_tie_2ch_eco2.tcl flow/metal_eco.tcl $(DERIV_SDC_FILES) constraints/shift.sdc \
  $(wildcard $(PNR_HOOKS)/*route*.tcl)
.PHONY: hs-2ch

hs-2ch: 2ch-eco hs-2ch-synth
	@$(MAKE) --no-print-directory $(HS_2CH_PNR)/final.gds DESIGN_TOP=$(DERIV_TOP) SRAM_MASTERS="$(DERIV_SRAMS)"

$(HS_2CH_PNR)/stamps/metal_eco.sum: FORCE
	@mkdir -p $(HS_2CH_PNR)/stamps
	@sha256sum $(HS_2CH_METAL_INPUTS) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "hs-2ch: inputs of the metal change changed"; fi

$(HS_2CH_PNR)/final.odb: $(HS_2CH_PNR)/stamps/metal_eco.sum
	@mkdir -p $(HS_2CH_PNR)/logs
	@echo "hs-2ch: metal change, log in $(HS_2CH_PNR)/logs/metal_eco.log"
	@$(HS_2CH_ENV) $(PNR) flow/metal_eco.tcl > $(HS_2CH_PNR)/logs/metal_eco.log 2>&1 \
	  || { tail -n 30 $(HS_2CH_PNR)/logs/metal_eco.log; rm -f $@; exit 1; }
	@grep -E '^(start cells|spare cells in use|eco (spare|route|rewire:.*pins|base)|touched path|worst slack|saved checkpoint)' \
	  $(HS_2CH_PNR)/logs/metal_eco.log

# Prove the changed layout's netlist equal to the repaired RTL
.PHONY: hs-2ch-equivalence
hs-2ch-equivalence: hs-2ch
	@$(MAKE) --no-print-directory equivalence $(HS_2CH_SYNTH_VARS) EQ_NETLIST=$(HS_2CH_PNR)/final.v EQ_DIR=$(HS_2CH_DIR)/proof

# The committed list of spare cells taken must equal the one that the change
# script writes. The floorplan check reads it after the list of revision 3.
.PHONY: hs-2ch-spare-list hs-2ch-layers hs-2ch-views hs-2ch-footprint-check hs-2ch-layout-reports
HS_2CH_SPARES := flow/alofi_tie_2ch_eco2_spares.tsv
HS_2CH_SPARES_ALL := $(HS_2CH_DIR)/spares_taken_all.tsv
hs-2ch-spare-list: $(HS_2CH_PNR)/final.odb
	@if cmp -s $(HS_2CH_SPARES) $(HS_2CH_PNR)/spares_taken.tsv; then \
	  echo "spare list: $(HS_2CH_SPARES) equals the list that the change wrote"; \
	else \
	  diff $(HS_2CH_SPARES) $(HS_2CH_PNR)/spares_taken.tsv; \
	  echo "spare list: $(HS_2CH_SPARES) differs from the list that the change wrote, FAILED"; exit 1; \
	fi

$(HS_2CH_SPARES_ALL): $(REV3_SPARES) $(HS_2CH_SPARES)
	@mkdir -p $(HS_2CH_DIR)
	@{ echo "# Spare cells taken by revision 3 and by its command-handshake repair"; \
	  grep -v '^#' $(REV3_SPARES); \
	  grep -v -e '^#' -e '^role	' $(HS_2CH_SPARES); } > $@.new
	@mv $@.new $@
	@echo "spare list: $$(grep -vc -e '^#' -e '^role	' $@) pins of spare cells taken in $@"

# Layers whose shapes differ from the revision 3 GDS, for the mask order
hs-2ch-layers: hs-2ch
	@python3 scripts/gds_layer_diff.py $(REV3_PNR)/final.gds $(HS_2CH_PNR)/final.gds --top $(DERIV_TOP) \
	  --lyp $(ASAP7_DIR)/KLayout/asap7.lyp > $(HS_2CH_PNR)/logs/gds_layers.log 2>&1 \
	  || { tail -n 5 $(HS_2CH_PNR)/logs/gds_layers.log; exit 1; }
	@grep 'layers differ' $(HS_2CH_PNR)/logs/gds_layers.log

hs-2ch-views: hs-2ch
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(HS_2CH_PNR) $(DERIV_VARS)

# The abstract of the repaired revision 3 must equal the derivative's in pins
# and outline
hs-2ch-footprint-check: hs-2ch-views 2ch-views
	@echo "footprint check of $(HS_2CH_PNR)/views/$(DERIV_TOP).lef against $(DERIV_PNR)/views/$(DERIV_TOP).lef"
	@scripts/compare_lef_pins.py $(DERIV_PNR)/views/$(DERIV_TOP).lef $(HS_2CH_PNR)/views/$(DERIV_TOP).lef

hs-2ch-layout-reports: hs-2ch
	@$(MAKE) --no-print-directory hs-2ch-layers
	@$(MAKE) --no-print-directory hold-report leakage-report FINAL_DIR=$(HS_2CH_PNR) $(DERIV_VARS)

# The own checks of revision 3 on the repaired database, with the copy's RTL
# and bench and the spare cells of both changes. The spare list and the
# footprint check run after the loop without the derivative's variables,
# because they name their own. The own equivalence proof of the changed
# netlist (hs-2ch-equivalence) gives no answer, as that of revision 3 does, so
# it stands outside the list.
HS_2CH_CHECK_VARS = FINAL_DIR=$(HS_2CH_PNR) BENCH_RTL="$(HS_2CH_RTL_FILES)" BENCH_ROOT=$(HS_2CH_SRC) \
  FOUR_STATE_DIR=$(HS_2CH_DIR)/four_state SCAN_CHECK_DIR=$(HS_2CH_DIR)/scan_check \
  FOUR_STATE_TOP=$(DERIV_TOP) FOUR_STATE_CHANNELS=2 SCAN_TOP=$(DERIV_TOP) \
  FOUR_STATE_MODELS="$(foreach master,$(DERIV_SRAMS),tests/models/$(master).v)" \
  FOUR_STATE_TB=$(HS_2CH_SRC)/tests/four_state_tb.sv SPARE_TAKEN=$(HS_2CH_SPARES_ALL)
.PHONY: hs-2ch-own-checks
hs-2ch-own-checks: hs-2ch $(HS_2CH_SPARES_ALL)
	@status=0; \
	for check in $(DERIV_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(DERIV_VARS) $(HS_2CH_CHECK_VARS) \
	    || { echo "own check $$check on the repaired revision 3 FAILED"; status=1; }; \
	done; \
	for check in hs-2ch-spare-list hs-2ch-footprint-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Equivalence of each routed netlist with its repaired RTL
.PHONY: hs-equivalence hs-grade-equivalence hs-lp-equivalence
hs-equivalence: hs
	@$(MAKE) --no-print-directory equivalence $(HS_SYNTH_VARS) EQ_NETLIST=$(HS_PNR)/final.v EQ_DIR=$(HS_DIR)/proof

hs-grade-equivalence: hs-grade
	@$(MAKE) --no-print-directory equivalence $(HS_GRADE_SYNTH_VARS) EQ_NETLIST=$(HS_GRADE_PNR)/final.v \
	  EQ_DIR=$(HS_GRADE_DIR)/proof

hs-lp-equivalence: hs-lp
	@$(MAKE) --no-print-directory equivalence $(HS_LP_SYNTH_VARS) EQ_NETLIST=$(HS_LP_PNR)/final.v EQ_DIR=$(HS_LP_DIR)/proof

# Hand-off views and layout reports
.PHONY: hs-views hs-grade-views hs-lp-views hs-layout-reports hs-grade-layout-reports hs-lp-layout-reports \
  hs-lp-gate-slack
hs-views: hs
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(HS_PNR)

hs-grade-views: hs-grade
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(HS_GRADE_PNR) $(GRADE_VARS)

hs-lp-views: hs-lp
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(HS_LP_PNR) $(LP_VARS)

hs-layout-reports: hs
	@$(MAKE) --no-print-directory hold-report leakage-report FINAL_DIR=$(HS_PNR)

hs-grade-layout-reports: hs-grade
	@$(MAKE) --no-print-directory hold-report leakage-report FINAL_DIR=$(HS_GRADE_PNR) $(GRADE_VARS)

hs-lp-layout-reports: hs-lp
	@$(MAKE) --no-print-directory hold-report leakage-report FINAL_DIR=$(HS_LP_PNR) $(LP_VARS)
	@$(MAKE) --no-print-directory hs-lp-gate-slack

hs-lp-gate-slack: hs-lp
	@for corner in slow fast; do \
	  GRADE_SETTINGS=flow/alofi_tie_lp.tcl GATE_CORNER=$$corner GATE_DEF=$(HS_LP_PNR)/final.def \
	    GATE_SPEF=$(HS_LP_PNR)/final.spef GATE_SDC=constraints/func.sdc $(OPENROAD) scripts/gate_slack.tcl \
	    > $(HS_LP_PNR)/logs/gate_slack_$$corner.log 2>&1 || { tail -n 5 $(HS_LP_PNR)/logs/gate_slack_$$corner.log; exit 1; }; \
	  grep '^gate ' $(HS_LP_PNR)/logs/gate_slack_$$corner.log; \
	done

# The own checks on each repaired database, with the copy's RTL and bench
# Each footprint check compares the part's LEF abstract with that of 1.1, and
# runs after the loop without the part's variables, because it also makes the
# views of 1.1.
HS_CHECK_VARS = FINAL_DIR=$(HS_PNR) BENCH_RTL="$(HS_RTL_FILES)" BENCH_ROOT=$(HS_SRC) \
  CHANNEL_DIR=$(HS_DIR)/channels FOUR_STATE_DIR=$(HS_DIR)/four_state SCAN_CHECK_DIR=$(HS_DIR)/scan_check
HS_GRADE_CHECK_VARS = FINAL_DIR=$(HS_GRADE_PNR) BENCH_RTL="$(HS_RTL_FILES)" BENCH_ROOT=$(HS_SRC) \
  FOUR_STATE_DIR=$(HS_GRADE_DIR)/four_state SCAN_CHECK_DIR=$(HS_GRADE_DIR)/scan_check
HS_LP_CHECK_VARS = FINAL_DIR=$(HS_LP_PNR) BENCH_RTL="$(HS_LP_RTL_FILES)" BENCH_ROOT=$(HS_LP_SRC) \
  CHANNEL_DIR=$(HS_LP_DIR)/channels FOUR_STATE_DIR=$(HS_LP_DIR)/four_state SCAN_CHECK_DIR=$(HS_LP_DIR)/scan_check \
  FOUR_STATE_ICG=$(HS_LP_SRC)/tests/models/icg_asap7.v
.PHONY: hs-own-checks hs-grade-own-checks hs-lp-own-checks hs-footprint-check hs-grade-footprint-check \
  hs-lp-footprint-check
hs-own-checks: hs
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(HS_CHECK_VARS) || { echo "own check $$check on the repaired 1.125 GHz part FAILED"; status=1; }; \
	done; \
	for check in hs-equivalence hs-footprint-check handshake-bench; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

hs-grade-own-checks: hs-grade
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(GRADE_VARS) $(HS_GRADE_CHECK_VARS) || { echo "own check $$check on the repaired grade FAILED"; status=1; }; \
	done; \
	for check in hs-grade-equivalence hs-grade-footprint-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

hs-lp-own-checks: hs-lp
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(LP_VARS) $(HS_LP_CHECK_VARS) || { echo "own check $$check on the repaired low-power build FAILED"; status=1; }; \
	done; \
	for check in hs-lp-equivalence hs-lp-footprint-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

hs-footprint-check: hs-views
	@$(MAKE) --no-print-directory views
	@echo "footprint check of $(HS_PNR)/views/$(DESIGN_TOP).lef against $(ECO_PNR)/views/$(DESIGN_TOP).lef"
	@scripts/compare_lef_pins.py $(ECO_PNR)/views/$(DESIGN_TOP).lef $(HS_PNR)/views/$(DESIGN_TOP).lef

hs-grade-footprint-check: hs-grade-views
	@$(MAKE) --no-print-directory views
	@echo "footprint check of $(HS_GRADE_PNR)/views/$(DESIGN_TOP).lef against $(ECO_PNR)/views/$(DESIGN_TOP).lef"
	@scripts/compare_lef_pins.py $(ECO_PNR)/views/$(DESIGN_TOP).lef $(HS_GRADE_PNR)/views/$(DESIGN_TOP).lef

hs-lp-footprint-check: hs-lp-views
	@$(MAKE) --no-print-directory views
	@echo "footprint check of $(HS_LP_PNR)/views/$(DESIGN_TOP).lef against $(ECO_PNR)/views/$(DESIGN_TOP).lef"
	@scripts/compare_lef_pins.py $(ECO_PNR)/views/$(DESIGN_TOP).lef $(HS_LP_PNR)/views/$(DESIGN_TOP).lef

# SRAM clock power of the repaired low-power build, on its own sign-off power
# run, with the accesses that the workload makes on the low-power RTL. The
# workload resets no domain, so the repair leaves its accesses as they are.
HS_LP_POWER_RUN ?= $(HS_LP_SIGNOFF_OUT)
.PHONY: hs-lp-power-check
hs-lp-power-check: lp-access-count
	@python3 scripts/check_sram_power.py --counts $(LP_ACCESS) --liberty $(SRAM_LIBERTY) \
	  --limits signoff/alofi_tie_lp_eco.limits.toml --run $(HS_LP_POWER_RUN)

# Picture of the repaired 1.125 GHz part with the ECO's cells marked
HS_PICTURE := runs/hs-layout.png
.PHONY: hs-picture
hs-picture: $(HS_PICTURE)

$(HS_PICTURE): $(HS_PNR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(HS_PNR)/logs
	@echo "picture of $(HS_PNR)/final.def with the cells of $(HS_PNR)/eco_cells.tsv"
	@PICTURE_DEF=$(HS_PNR)/final.def PICTURE_PNG=$(HS_PNR)/layout.png PICTURE_WIDTH=1800 \
	  PICTURE_MARK=$(HS_PNR)/eco_cells.tsv \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(HS_PNR)/logs/layout_picture.log 2>&1 || { tail -n 20 $(HS_PNR)/logs/layout_picture.log; exit 1; }
	convert $(HS_PNR)/layout.png -resize 720x -colors 64 $@

# Unit bench of the handshake across a clk reset of minimum length
# It sweeps the rst_n fall over a ring_clk period, holds the first stage of the
# ring node's clk_alive synchronizer at its old level where asked, and must
# print HANDSHAKE PASS on each repaired copy. handshake-fault runs it on the
# copies without the repair, where it must print HANDSHAKE FAIL.
HANDSHAKE_FILES := rtl/alofi_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cdc_send.sv \
  rtl/cdc_answer.sv rtl/ring_node.sv rtl/clk_ctrl.sv tests/models/icg_asap7.v
HANDSHAKE_COPIES ?= $(HS_SRC) $(HS_LP_SRC) $(HS_2CH_SRC)
HANDSHAKE_EXPECT ?= PASS
.PHONY: handshake-bench handshake-fault
handshake-bench: hs-src hs-lp-src hs-2ch-src
	@status=0; \
	for copy in $(HANDSHAKE_COPIES); do \
	  log=$$(dirname $$copy)/handshake.log; \
	  echo "handshake bench on $$copy, log in $$log"; \
	  { timeout 600 $(SIM) $(addprefix $$copy/,$(HANDSHAKE_FILES)) handshake/handshake_tb.sv --top handshake_tb; \
	    echo "simulation exit $$?"; } > $$log 2>&1; \
	  result=$$(grep -E '^HANDSHAKE (PASS|FAIL)$$' $$log | tail -n 1); \
	  grep -E 'rounds, |^HANDSHAKE' $$log | tail -n 2; \
	  case "$(HANDSHAKE_EXPECT):$$result:$$(tail -n 1 $$log)" in \
	    "PASS:HANDSHAKE PASS:simulation exit 0"|"FAIL:HANDSHAKE FAIL:simulation exit 1") ;; \
	    *) echo "handshake bench on $$copy: expected HANDSHAKE $(HANDSHAKE_EXPECT), FAILED"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

handshake-fault: eco-src lp-src 2ch-eco-src
	@$(MAKE) --no-print-directory handshake-bench HANDSHAKE_EXPECT=FAIL \
	  HANDSHAKE_COPIES="$(ECO_SRC) $(LP_SRC) $(REV3_SRC)"
	@echo "handshake fault: the bench fails on each copy without the repair, as it must"

# Bench, coverage and mutants of each repaired copy under its own configuration
.PHONY: hs-bench hs-lp-bench hs-2ch-bench hs-ci
hs-bench: hs-src
	signoff run signoff/alofi_tie_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco2

hs-lp-bench: hs-lp-src
	signoff run signoff/alofi_tie_lp_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lp_eco

hs-2ch-bench: hs-2ch-src
	signoff run signoff/alofi_tie_2ch_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_2ch_eco2

# Continuous integration of the repair, beside the other steps
hs-ci:
	$(MAKE) --no-print-directory handshake-bench
	$(MAKE) --no-print-directory handshake-fault
	$(MAKE) --no-print-directory hs-bench
	$(MAKE) --no-print-directory hs-lp-bench
	$(MAKE) --no-print-directory hs-2ch-bench

# Routed layout, GDS and picture
# Views, pictures and the own checks of the routed layout read the database in
# FINAL_DIR, which is the 1.0 layout unless a target below names the ECO's.
.PHONY: route gds layout-picture
FINAL_DIR ?= $(PNR_DIR)
FINAL_LOGS = $(FINAL_DIR)/logs
GDS := $(PNR_DIR)/final.gds
CELL_GDS := $(wildcard $(ASAP7_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
# The kit's SRAMs have abstract views only, so every SRAM master of the part
# streams as an empty cell.
empty :=
space := $(empty) $(empty)
GDS_EMPTY_CELLS = $(if $(word 2,$(SRAM_MASTERS)),^($(subst $(space),|,$(strip $(SRAM_MASTERS))))$$,^$(strip $(SRAM_MASTERS))$$)
route: $(PNR_DIR)/final.odb

gds: $(GDS)

%/final.gds: %/final.odb scripts/stream_gds.py
	@mkdir -p $*/logs
	@echo "gds: streaming $*/final.def"
	@python3 scripts/stream_gds.py --def $*/final.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --cells ,$(CELL_GDS)) \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --top $(DESIGN_TOP) --out $@ > $*/logs/gds.log 2>&1 \
	  || { tail -n 20 $*/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $*/logs/gds.log

# Hand-off views: GDS, LEF abstract, SS and FF Liberty, netlist, SPEF, SDC of
# each mode and corner, the slice script with its register list, and a manifest.
# make views writes those of release 1.1 from the ECO database, and make
# views-1.0 those of release 1.0.
VIEW_DIR = $(FINAL_DIR)/views
VIEW_SESSIONS := slow:func fast:func slow:shift fast:shift
VIEW_INPUTS = $(FINAL_DIR)/final.odb flow/views.tcl flow/corners.tcl $(FLOW_COMMON) \
  constraints/view.sdc constraints/func.sdc constraints/shift.sdc
SLICE_LIST ?= flow/slice_registers.tsv
VIEW_SLICE = flow/slice_place.tcl flow/slice_slots.tcl $(SLICE_LIST) $(PNR_DIR)/slice_slots.tsv
VIEW_FILES := $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP)_SS.lib $(DESIGN_TOP)_FF.lib \
  $(DESIGN_TOP).v $(DESIGN_TOP).spef $(foreach mode,func shift,$(foreach corner,SS FF,$(DESIGN_TOP)_$(mode)_$(corner).sdc)) \
  $(notdir $(VIEW_SLICE))
VIEW_MANIFEST = $(VIEW_DIR)/MANIFEST.tsv
.PHONY: views views-1.0 view-set views-check views-compare
views:
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(ECO_PNR)

views-1.0:
	@$(MAKE) --no-print-directory view-set FINAL_DIR=$(PNR_DIR)

view-set: $(VIEW_MANIFEST)

# Each session loads one corner and one mode. The first one extracts the SPEF
# that the others read, so the folder is emptied before it.
$(FINAL_DIR)/views/$(DESIGN_TOP)_SS.lib: $(VIEW_INPUTS)
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR) $(FINAL_LOGS)
	@for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(FINAL_LOGS)/views_$${corner}_$$mode.log; \
	  echo "views: $$mode at corner $$corner, log in $$log"; \
	  PNR_DIR=$(FINAL_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; rm -f $@; exit 1; }; \
	  grep '^wrote' $$log | cut -d' ' -f1-2; \
	done

$(FINAL_DIR)/views/MANIFEST.tsv: $(FINAL_DIR)/views/$(DESIGN_TOP)_SS.lib $(FINAL_DIR)/final.gds $(VIEW_SLICE)
	@cp $(FINAL_DIR)/final.gds $(VIEW_DIR)/$(DESIGN_TOP).gds
	@cp $(VIEW_SLICE) $(VIEW_DIR)/
	@commit=$$(git rev-parse HEAD) || exit 1; [ -z "$$(git status --porcelain)" ] || commit=$$commit-dirty; \
	{ echo "# Alofi-TIE hand-off views, generated by make views from $(FINAL_DIR)/final.odb"; \
	  echo "# $(DESIGN_TOP).gds is streamed by scripts/stream_gds.py, slice_slots.tsv is written by flow/slice_place.tcl,"; \
	  echo "# the slice scripts and register list are sources, and the other files are written by flow/views.tcl."; \
	  printf 'file\tcommit\tsha256\n'; \
	  for file in $(VIEW_FILES); do \
	    [ -f $(VIEW_DIR)/$$file ] || { echo "views: $$file is missing" >&2; exit 1; }; \
	    printf '%s\t%s\t%s\n' $$file $$commit $$(sha256sum $(VIEW_DIR)/$$file | cut -d' ' -f1); \
	  done; } > $@.new
	@mv $@.new $@
	@echo "views: $(words $(VIEW_FILES)) files at commit $$(sed -n 5p $@ | cut -f2), listed in $@"

views-check: $(VIEW_MANIFEST)
	@echo "view check on $(VIEW_DIR)"
	@VIEW_DIR=$(VIEW_DIR) $(OPENROAD) scripts/check_views.tcl > $(FINAL_LOGS)/check_views.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |views)' $(FINAL_LOGS)/check_views.log; exit $$status

views-compare: $(VIEW_MANIFEST)
	@status=0; \
	for corner in slow fast; do \
	  log=$(FINAL_LOGS)/compare_views_$$corner.log; \
	  echo "view comparison at corner $$corner, log in $$log"; \
	  COMPARE_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) COMPARE_DIR=$(FINAL_DIR)/compare_views \
	    sta -no_splash -exit scripts/compare_views.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |compare|group)' $$log; \
	done; \
	exit $$status

# Pictures of the routed layouts, the second with the ECO's cells marked
LAYOUT_PICTURE := doc/layout.png
ECO_PICTURE := runs/eco-layout.png
GRADE_PICTURE := runs/grade-1200-layout.png
DERIV_PICTURE := runs/2ch-layout.png
.PHONY: eco-picture
layout-picture: $(LAYOUT_PICTURE)

eco-picture: $(ECO_PICTURE)

grade-picture: grade
	@$(MAKE) --no-print-directory $(GRADE_PICTURE) $(GRADE_VARS)

$(LAYOUT_PICTURE): $(PNR_DIR)/final.odb scripts/layout_picture.tcl
	@echo "picture of $(PNR_DIR)/final.def"
	@PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(PNR_DIR)/layout.png PICTURE_WIDTH=1800 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -n 20 $(LOG_DIR)/layout_picture.log; exit 1; }
	convert $(PNR_DIR)/layout.png -resize 720x -colors 64 $@

$(GRADE_PICTURE): $(GRADE_PNR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(GRADE_PNR)/logs
	@echo "picture of $(GRADE_PNR)/final.def"
	@PICTURE_DEF=$(GRADE_PNR)/final.def PICTURE_PNG=$(GRADE_PNR)/layout.png PICTURE_WIDTH=1800 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(GRADE_PNR)/logs/layout_picture.log 2>&1 || { tail -n 20 $(GRADE_PNR)/logs/layout_picture.log; exit 1; }
	convert $(GRADE_PNR)/layout.png -resize 720x -colors 64 $@

$(DERIV_PICTURE): $(DERIV_PNR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(DERIV_PNR)/logs
	@echo "picture of $(DERIV_PNR)/final.def"
	@PICTURE_DEF=$(DERIV_PNR)/final.def PICTURE_PNG=$(DERIV_PNR)/layout.png PICTURE_WIDTH=1800 PICTURE_SPARES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(DERIV_PNR)/logs/layout_picture.log 2>&1 || { tail -n 20 $(DERIV_PNR)/logs/layout_picture.log; exit 1; }
	convert $(DERIV_PNR)/layout.png -resize 720x -colors 64 $@

$(ECO_PICTURE): $(ECO_PNR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(ECO_PNR)/logs
	@echo "picture of $(ECO_PNR)/final.def with the cells of $(ECO_PNR)/eco_cells.tsv"
	@PICTURE_DEF=$(ECO_PNR)/final.def PICTURE_PNG=$(ECO_PNR)/layout.png PICTURE_WIDTH=1800 \
	  PICTURE_MARK=$(ECO_PNR)/eco_cells.tsv \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(ECO_PNR)/logs/layout_picture.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/layout_picture.log; exit 1; }
	convert $(ECO_PNR)/layout.png -resize 720x -colors 64 $@

# Sign-off
# The command judges each routed database, and the project's own scripts judge
# the targets that it does not measure. Every script runs even when one before
# it fails, and the target fails at the end if any did. The command judges
# release 1.0 beside the ECO that makes release 1.1 from it, then the 1.2 GHz
# grade beside the two-channel derivative, revision 3 of the derivative beside
# the low-power build, and then the four repaired parts together. Each log
# follows its group.
SIGNOFF_OUT := build/signoff/alofi_tie
ECO_SIGNOFF_OUT := build/signoff/alofi_tie_eco
OWN_CHECKS := clock-tree-check layer-check vt-check slice-check-final scan-check-final four-state channel-bench floorplan-check-final \
  views-check views-compare
ECO_CHECK_VARS = FINAL_DIR=$(ECO_PNR) BENCH_RTL="$(ECO_RTL_FILES)" BENCH_ROOT=$(ECO_SRC) \
  CHANNEL_DIR=$(ECO_DIR)/channels FOUR_STATE_DIR=$(ECO_DIR)/four_state SCAN_CHECK_DIR=$(ECO_DIR)/scan_check

SIGNOFF_FLAGS ?=
# Two configurations are judged at a time, each on half the cores
SIGNOFF_CORES ?= 7
REV3_SIGNOFF_OUT ?= build/signoff/alofi_tie_2ch_eco
SIGNOFF_LOGS := build/signoff/logs
CLOCK_FUNC_SDC ?= constraints/func.sdc

.PHONY: signoff release own-checks eco-own-checks layout-reports hold-report congestion-report leakage-report $(OWN_CHECKS)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.5 || status=1; \
	$(MAKE) --no-print-directory signoff-repair || status=1; \
	exit $$status

# Releases 1.0 to 1.5
signoff-1.5: $(GDS) $(ECO_PNR)/final.gds grade 2ch 2ch-eco lp
	@$(MAKE) --no-print-directory layout-reports
	@$(MAKE) --no-print-directory grade-layout-reports
	@$(MAKE) --no-print-directory 2ch-layout-reports
	@$(MAKE) --no-print-directory 2ch-eco-layout-reports
	@$(MAKE) --no-print-directory lp-layout-reports
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory 2ch-own-checks || status=1; \
	$(MAKE) --no-print-directory 2ch-eco-own-checks || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	mkdir -p $(SIGNOFF_LOGS); \
	for group in "alofi_tie:$(SIGNOFF_OUT) alofi_tie_eco:$(ECO_SIGNOFF_OUT)" \
	    "alofi_tie_1200mhz:$(GRADE_SIGNOFF_OUT) alofi_tie_2ch:$(DERIV_SIGNOFF_OUT)" \
	    "alofi_tie_2ch_eco:$(REV3_SIGNOFF_OUT) alofi_tie_lp:$(LP_SIGNOFF_OUT)"; do \
	  jobs=""; \
	  cores=$$(( 2 * $(SIGNOFF_CORES) / $$(echo $$group | wc -w) )); \
	  for run in $$group; do \
	    config=$${run%%:*}; out=$${run#*:}; \
	    echo "signoff: $$config, log in $(SIGNOFF_LOGS)/$$config.log"; \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $$cores --out $$out > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for run in $$group; do cat $(SIGNOFF_LOGS)/$${run%%:*}.log; done; \
	done; \
	$(MAKE) --no-print-directory lp-power-check LP_POWER_RUN=$(LP_SIGNOFF_OUT) || { echo "own check lp-power-check FAILED"; status=1; }; \
	exit $$status

# Release 1.6: the four parts with the command-handshake repair
# The four configurations are judged at once, each on a quarter of the cores,
# while the own checks run beside them.
signoff-repair: hs hs-grade hs-lp hs-2ch
	@$(MAKE) --no-print-directory hs-layout-reports
	@$(MAKE) --no-print-directory hs-grade-layout-reports
	@$(MAKE) --no-print-directory hs-lp-layout-reports
	@$(MAKE) --no-print-directory hs-2ch-layout-reports
	@status=0; jobs=""; \
	mkdir -p $(SIGNOFF_LOGS); \
	runs="alofi_tie_eco2:$(HS_SIGNOFF_OUT) alofi_tie_1200mhz_eco:$(HS_GRADE_SIGNOFF_OUT) \
	  alofi_tie_2ch_eco2:$(HS_2CH_SIGNOFF_OUT) alofi_tie_lp_eco:$(HS_LP_SIGNOFF_OUT)"; \
	cores=$$(( 2 * $(SIGNOFF_CORES) / 4 )); \
	for run in $$runs; do \
	  config=$${run%%:*}; out=$${run#*:}; \
	  echo "signoff: $$config, log in $(SIGNOFF_LOGS)/$$config.log"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $$cores --out $$out > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	$(MAKE) --no-print-directory hs-own-checks || status=1; \
	$(MAKE) --no-print-directory hs-grade-own-checks || status=1; \
	$(MAKE) --no-print-directory hs-lp-own-checks || status=1; \
	$(MAKE) --no-print-directory hs-2ch-own-checks || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for run in $$runs; do cat $(SIGNOFF_LOGS)/$${run%%:*}.log; done; \
	$(MAKE) --no-print-directory hs-lp-power-check HS_LP_POWER_RUN=$(HS_LP_SIGNOFF_OUT) \
	  || { echo "own check hs-lp-power-check FAILED"; status=1; }; \
	exit $$status

# A release runs the same steps, and the sign-off command then allows nothing
# open. make release-repair runs those of release 1.6 alone.
RELEASE_FLAGS ?= --release
RELEASE_VARS := SIGNOFF_FLAGS="$(RELEASE_FLAGS)" SIGNOFF_OUT=build/signoff/release \
	  ECO_SIGNOFF_OUT=build/signoff/release_eco GRADE_SIGNOFF_OUT=build/signoff/release_1200 \
	  DERIV_SIGNOFF_OUT=build/signoff/release_2ch REV3_SIGNOFF_OUT=build/signoff/release_2ch_eco \
	  LP_SIGNOFF_OUT=build/signoff/release_lp HS_SIGNOFF_OUT=build/signoff/release_eco2 \
	  HS_GRADE_SIGNOFF_OUT=build/signoff/release_1200_eco HS_2CH_SIGNOFF_OUT=build/signoff/release_2ch_eco2 \
	  HS_LP_SIGNOFF_OUT=build/signoff/release_lp_eco
.PHONY: signoff-1.5 signoff-repair release-repair
release:
	@$(MAKE) --no-print-directory signoff $(RELEASE_VARS)

release-repair:
	@$(MAKE) --no-print-directory signoff-repair $(RELEASE_VARS)

# Reports for the run record: hold buffers by class, global-route overflow by
# place, and leakage at TT and SS
layout-reports: hold-report congestion-report leakage-report

leakage-report: $(FINAL_DIR)/final.odb
	@mkdir -p $(FINAL_LOGS)
	@for corner in TT SS; do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_DEF=$(FINAL_DIR)/final.def $(OPENROAD) scripts/leakage.tcl \
	    > $(FINAL_LOGS)/leakage_$$corner.log 2>&1 || { tail -n 5 $(FINAL_LOGS)/leakage_$$corner.log; exit 1; }; \
	  grep '^leakage' $(FINAL_LOGS)/leakage_$$corner.log; \
	done

hold-report: $(FINAL_DIR)/final.odb
	@mkdir -p $(FINAL_LOGS)
	@HOLD_DEF=$(FINAL_DIR)/final.def $(OPENROAD) scripts/hold_buffer_classes.tcl > $(FINAL_LOGS)/hold_buffers.log 2>&1; \
	  status=$$?; grep -v '^\[' $(FINAL_LOGS)/hold_buffers.log; exit $$status

congestion-report: $(PNR_DIR)/final.odb
	@scripts/congestion_summary.py $(PNR_DIR)/congestion.rpt $(PNR_DIR)/slice_slots.tsv

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

eco-own-checks: $(ECO_SRC)/design.json
	@status=0; \
	for check in $(OWN_CHECKS) eco-equivalence; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "own check $$check on the ECO FAILED"; status=1; }; \
	done; \
	exit $$status

clock-tree-check: $(FINAL_DIR)/final.odb
	@mkdir -p $(FINAL_LOGS)
	@for corner in slow fast; do \
	  echo "clock tree check at corner $$corner on $(FINAL_DIR)/final.def"; \
	  CLOCK_DEF=$(FINAL_DIR)/final.def CLOCK_SDC=$(CLOCK_FUNC_SDC) CLOCK_CORNER=$$corner \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(FINAL_LOGS)/clock_tree_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|clock)' $(FINAL_LOGS)/clock_tree_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

layer-check: $(FINAL_DIR)/final.odb
	@mkdir -p $(FINAL_LOGS)
	@echo "layer check on $(FINAL_DIR)/final.def"
	@LAYERS_DEF=$(FINAL_DIR)/final.def $(OPENROAD) scripts/check_layers.tcl > $(FINAL_LOGS)/layers.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|layer)' $(FINAL_LOGS)/layers.log; exit $$status

vt-check: $(FINAL_DIR)/final.odb
	@mkdir -p $(FINAL_LOGS)
	@echo "threshold voltage check on $(FINAL_DIR)/final.def"
	@VT_DEF=$(FINAL_DIR)/final.def $(OPENROAD) scripts/check_vt_share.tcl > $(FINAL_LOGS)/vt_share.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|vt|cells)' $(FINAL_LOGS)/vt_share.log; exit $$status

slice-check-final: $(FINAL_DIR)/final.odb
	@mkdir -p $(FINAL_LOGS)
	@echo "slice check on $(FINAL_DIR)/final.def"
	@SLICE_DEF=$(FINAL_DIR)/final.def SLICE_RECORD=$(PNR_DIR)/slice_slots.tsv \
	  $(OPENROAD) flow/slice_check.tcl > $(FINAL_LOGS)/slice_check_final.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|slice|u_)' $(FINAL_LOGS)/slice_check_final.log; exit $$status

scan-check-final: $(FINAL_DIR)/final.odb
	scripts/scan_shift_check.py $(FINAL_DIR)/final.v $(FINAL_DIR)/scan_chains_cts.txt

floorplan-check-final: $(FINAL_DIR)/final.odb
	@$(MAKE) --no-print-directory floorplan-check CHECKPOINT=final PLACED_STAGE=detail CHECK_DIR=$(FINAL_DIR)

FORCE:

clean-layout:
	rm -rf $(PNR_DIR)
