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

export PNR_DIR
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) SDC=$(LAYOUT_SDC)
FLOW_COMMON := flow/settings.tcl flow/load.tcl

# Layout stages in order, with the files that each reads beside the one before
STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 6_slice_place 7_place \
  8_cts 9_groute 10_route final
LATE_COMMON := flow/corners.tcl flow/hooks.tcl
INPUTS_1_floorplan := $(SYNTH_NETLIST) $(LAYOUT_SDC) constraints/func.sdc $(FLOW_COMMON) flow/floorplan.tcl
INPUTS_2_scan_swap := $(STAMP_DIR)/1_floorplan.sum $(FLOW_COMMON) flow/scan_swap.tcl
INPUTS_3_pdn := $(STAMP_DIR)/2_scan_swap.sum $(FLOW_COMMON) flow/pdn.tcl
INPUTS_4_global_place := $(STAMP_DIR)/3_pdn.sum $(FLOW_COMMON) flow/place.tcl
INPUTS_5_scan_stitch := $(STAMP_DIR)/4_global_place.sum $(FLOW_COMMON) flow/scan_stitch.tcl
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
SCRIPT_5_scan_stitch := flow/scan_stitch.tcl
SCRIPT_6_slice_place := flow/slice_place.tcl
SCRIPT_7_place := flow/detail_place.tcl
SCRIPT_8_cts := flow/cts.tcl
SCRIPT_9_groute := flow/global_route.tcl
SCRIPT_10_route := flow/detail_route.tcl
SCRIPT_final := flow/final.tcl

# Continuous integration
.PHONY: ci model-test bench-signoff
ci: model-test bench-signoff four-state channel-bench ci-flow
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_DIR)/6_slice_place.v
	$(MAKE) --no-print-directory early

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
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

define stage_rule
$(STAMP_DIR)/$(1).sum: $(INPUTS_$(1))
$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum | $(filter-out $(PNR_DIR)/$(1).odb,$(patsubst $(STAMP_DIR)/%.sum,$(PNR_DIR)/%.odb,$(filter $(STAMP_DIR)/%,$(INPUTS_$(1)))))
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1), log in $(LOG_DIR)/$(1).log"
	@$(LAYOUT_ENV) $(PNR) $(SCRIPT_$(1)) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep -E '^(saved checkpoint|cell area|core |core utilization|scan flops|chain |clk chains|fixed|slice|tns|wns)' $(LOG_DIR)/$(1).log || true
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
CHECK_ENV = FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_DEF=$(PNR_DIR)/$(CHECKPOINT).def \
  PLACED_DEF=$(PNR_DIR)/$(CHECKPOINT).def PLACED_STAGE=$(PLACED_STAGE)

layout-checks: $(PNR_DIR)/$(CHECKPOINT).odb
	@echo "layout checks on $(PNR_DIR)/$(CHECKPOINT).def"
	@$(CHECK_ENV) $(OPENROAD) flow/layout_checks.tcl > $(LOG_DIR)/layout_checks_$(CHECKPOINT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |layout)' $(LOG_DIR)/layout_checks_$(CHECKPOINT).log; exit $$status

floorplan-check: $(PNR_DIR)/$(CHECKPOINT).odb
	@echo "floorplan check on $(PNR_DIR)/$(CHECKPOINT).def"
	@$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$(CHECKPOINT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |floorplan)' $(LOG_DIR)/check_floorplan_$(CHECKPOINT).log | head -n 60; exit $$status

early: $(PNR_DIR)/6_slice_place.odb
	signoff run signoff/alofi_tie.toml --early $(PNR_DIR)/6_slice_place.def

# Project checks by simulation
.PHONY: four-state scan-check channel-bench
four-state:
	scripts/four_state_check.sh $(RTL_FILES)

scan-check: $(PNR_DIR)/7_place.odb
	scripts/scan_shift_check.py $(PNR_DIR)/7_place.v $(PNR_DIR)/scan_chains.txt

# The sign-off command builds every bench against a netlist without parameters,
# so the bench at two and three channels runs here. A first source file sets
# the channel count and the case folder for the bench top.
CHANNEL_DIR := build/channels
CHANNEL_BENCH := tests/models/fakeram_256x64.v tests/models/icg_asap7.v tb/alofi_tb_pkg.sv tb/ring_master.sv \
  tb/record_source.sv tb/result_checker.sv tb/alofi_channels_tb.sv
channel-bench:
	@status=0; \
	for channels in 2 3; do \
	  dir=$(CHANNEL_DIR)/n$$channels; log=$$dir/simulation.log; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  echo "channel bench: NUM_CHANNELS = $$channels, log in $$log"; \
	  python3 tests/gen_channel_cases.py --channels $$channels --out $$dir > $$dir/cases.log 2>&1 \
	    || { cat $$dir/cases.log; echo "channel bench: NUM_CHANNELS = $$channels FAILED"; status=1; continue; }; \
	  printf '`define ALOFI_CHANNELS %s\n`define ALOFI_CASES "%s"\n' $$channels $$dir > $$dir/channels.sv; \
	  : > $$log; \
	  { timeout 600 $(SIM) $$dir/channels.sv $(RTL_FILES) $(CHANNEL_BENCH); echo "simulation exit $$?"; } >> $$log 2>&1 & \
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

# Picture of the placed floorplan
$(PICTURE): $(PNR_DIR)/7_place.odb scripts/floorplan_picture.tcl
	@echo "picture of $(PNR_DIR)/7_place.def"
	@PICTURE_DEF=$(PNR_DIR)/7_place.def PICTURE_PNG=$(PNR_DIR)/floorplan.png PICTURE_WIDTH=1800 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/floorplan_picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }
	convert $(PNR_DIR)/floorplan.png -resize 720x -colors 48 $@

# Routed layout, GDS and picture
.PHONY: route gds layout-picture
GDS := $(PNR_DIR)/final.gds
CELL_GDS := $(wildcard $(ASAP7_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
route: $(PNR_DIR)/final.odb

gds: $(GDS)

$(GDS): $(PNR_DIR)/final.odb scripts/stream_gds.py
	@echo "gds: streaming $(PNR_DIR)/final.def"
	@python3 scripts/stream_gds.py --def $(PNR_DIR)/final.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --cells ,$(CELL_GDS)) \
	  --allow-empty '^fakeram_256x64$$' --top $(DESIGN_TOP) --out $@ > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(LOG_DIR)/gds.log

# Hand-off views: GDS, LEF abstract, SS and FF Liberty, netlist, SPEF, SDC of
# each mode and corner, the slice script with its register list, and a manifest
VIEW_DIR := $(PNR_DIR)/views
VIEW_SESSIONS := slow:func fast:func slow:shift fast:shift
VIEW_INPUTS := $(PNR_DIR)/final.odb flow/views.tcl flow/corners.tcl $(FLOW_COMMON) \
  constraints/view.sdc constraints/func.sdc constraints/shift.sdc
VIEW_SLICE := flow/slice_place.tcl flow/slice_slots.tcl flow/slice_registers.tsv $(PNR_DIR)/slice_slots.tsv
VIEW_FILES := $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP)_SS.lib $(DESIGN_TOP)_FF.lib \
  $(DESIGN_TOP).v $(DESIGN_TOP).spef $(foreach mode,func shift,$(foreach corner,SS FF,$(DESIGN_TOP)_$(mode)_$(corner).sdc)) \
  $(notdir $(VIEW_SLICE))
VIEW_MANIFEST := $(VIEW_DIR)/MANIFEST.tsv
.PHONY: views views-check views-compare
views: $(VIEW_MANIFEST)

# Each session loads one corner and one mode. The first one extracts the SPEF
# that the others read, so the folder is emptied before it.
$(VIEW_DIR)/$(DESIGN_TOP)_SS.lib: $(VIEW_INPUTS)
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	@for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(LOG_DIR)/views_$${corner}_$$mode.log; \
	  echo "views: $$mode at corner $$corner, log in $$log"; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; rm -f $@; exit 1; }; \
	  grep '^wrote' $$log | cut -d' ' -f1-2; \
	done

$(VIEW_MANIFEST): $(VIEW_DIR)/$(DESIGN_TOP)_SS.lib $(GDS) $(VIEW_SLICE)
	@cp $(GDS) $(VIEW_DIR)/$(DESIGN_TOP).gds
	@cp $(VIEW_SLICE) $(VIEW_DIR)/
	@commit=$$(git rev-parse HEAD) || exit 1; [ -z "$$(git status --porcelain)" ] || commit=$$commit-dirty; \
	{ echo "# Alofi-TIE hand-off views, generated by make views from $(PNR_DIR)/final.odb"; \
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
	@VIEW_DIR=$(VIEW_DIR) $(OPENROAD) scripts/check_views.tcl > $(LOG_DIR)/check_views.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |views)' $(LOG_DIR)/check_views.log; exit $$status

views-compare: $(VIEW_MANIFEST)
	@status=0; \
	for corner in slow fast; do \
	  log=$(LOG_DIR)/compare_views_$$corner.log; \
	  echo "view comparison at corner $$corner, log in $$log"; \
	  COMPARE_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) COMPARE_DIR=$(PNR_DIR)/compare_views \
	    sta -no_splash -exit scripts/compare_views.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |compare|group)' $$log; \
	done; \
	exit $$status

LAYOUT_PICTURE := doc/layout.png
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(PNR_DIR)/final.odb scripts/layout_picture.tcl
	@echo "picture of $(PNR_DIR)/final.def"
	@PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(PNR_DIR)/layout.png PICTURE_WIDTH=1800 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl \
	  > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -n 20 $(LOG_DIR)/layout_picture.log; exit 1; }
	convert $(PNR_DIR)/layout.png -resize 720x -colors 64 $@

# Sign-off
# The command judges the routed database, and the project's own scripts judge
# the targets that it does not measure. Every script runs even when one before
# it fails, and the target fails at the end if any did.
SIGNOFF_OUT := build/signoff/alofi_tie
OWN_CHECKS := clock-tree-check layer-check vt-check slice-check-final scan-check-final four-state channel-bench floorplan-check-final \
  views-check views-compare

SIGNOFF_FLAGS ?=

.PHONY: signoff release own-checks layout-reports hold-report congestion-report $(OWN_CHECKS)
signoff: $(GDS)
	@$(MAKE) --no-print-directory layout-reports
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	signoff run signoff/alofi_tie.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

# A release runs the same steps, and the sign-off command then allows nothing open
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release

# Reports for the run record: hold buffers by class, and global-route overflow by place
layout-reports: hold-report congestion-report

hold-report: $(PNR_DIR)/final.odb
	@HOLD_DEF=$(PNR_DIR)/final.def $(OPENROAD) scripts/hold_buffer_classes.tcl > $(LOG_DIR)/hold_buffers.log 2>&1; \
	  status=$$?; grep -v '^\[' $(LOG_DIR)/hold_buffers.log; exit $$status

congestion-report: $(PNR_DIR)/final.odb
	@scripts/congestion_summary.py $(PNR_DIR)/congestion.rpt $(PNR_DIR)/slice_slots.tsv

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

clock-tree-check: $(PNR_DIR)/final.odb
	@for corner in slow fast; do \
	  echo "clock tree check at corner $$corner"; \
	  CLOCK_DEF=$(PNR_DIR)/final.def CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(LOG_DIR)/clock_tree_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|clock)' $(LOG_DIR)/clock_tree_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

layer-check: $(PNR_DIR)/final.odb
	@echo "layer check on $(PNR_DIR)/final.def"
	@LAYERS_DEF=$(PNR_DIR)/final.def $(OPENROAD) scripts/check_layers.tcl > $(LOG_DIR)/layers.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|layer)' $(LOG_DIR)/layers.log; exit $$status

vt-check: $(PNR_DIR)/final.odb
	@echo "threshold voltage check on $(PNR_DIR)/final.def"
	@VT_DEF=$(PNR_DIR)/final.def $(OPENROAD) scripts/check_vt_share.tcl > $(LOG_DIR)/vt_share.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|vt|cells)' $(LOG_DIR)/vt_share.log; exit $$status

slice-check-final: $(PNR_DIR)/final.odb
	@echo "slice check on $(PNR_DIR)/final.def"
	@SLICE_DEF=$(PNR_DIR)/final.def SLICE_RECORD=$(PNR_DIR)/slice_slots.tsv \
	  $(OPENROAD) flow/slice_check.tcl > $(LOG_DIR)/slice_check_final.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|slice|u_)' $(LOG_DIR)/slice_check_final.log; exit $$status

scan-check-final: $(PNR_DIR)/final.odb
	scripts/scan_shift_check.py $(PNR_DIR)/final.v $(PNR_DIR)/scan_chains_cts.txt

floorplan-check-final: $(PNR_DIR)/final.odb
	@$(MAKE) --no-print-directory floorplan-check CHECKPOINT=final PLACED_STAGE=detail

FORCE:

clean-layout:
	rm -rf $(PNR_DIR)
