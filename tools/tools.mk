# Alofi-TIE tool commands, synthesis and equivalence

# Tool commands
SYNTH := gatesyn
PNR := laypnr -threads 4 -no_splash -exit
SIM := poppy sim --threads 4
SIM_GATE := poppy sim --threads 4 -nospecify
EQCHECK := eqcheck
PNR_HOOKS := tools/hooks
export SYNTH PNR SIM SIM_GATE EQCHECK PNR_HOOKS

# Design sources
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow-corner views
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
# The SRAM masters of the part; the two-channel derivative names two
SRAM_MASTERS ?= fakeram_256x64
SS_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_GROUPS))))
SS_LIBS += $(foreach master,$(SRAM_MASTERS),$(ASAP7_LIB)/$(master).lib)
CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS += $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEFS += $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_LEFS += $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
CELL_LEFS += $(foreach master,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(master).lef)

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_AIM ?= 0.85
SYNTH_LIKE ?=
# Parameters of the top as NAME=VALUE words, for a target that builds a part
# at another size than its default
SYNTH_PARAMETERS ?=
# A speed grade names its own mode and layout constraints, and the files that
# they read; the 1,125 MHz part reads the shared ones.
SYNTH_FUNC_SDC ?= constraints/func.sdc
SYNTH_LAYOUT_SDC ?= constraints/layout.sdc
SYNTH_SDC_EXTRA ?=
SYNTH_SDC_FILES := $(sort constraints/func.sdc constraints/layout.sdc $(SYNTH_FUNC_SDC) $(SYNTH_LAYOUT_SDC) $(SYNTH_SDC_EXTRA))
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(DESIGN_TOP).sdc
export SYNTH_NETLIST SYNTH_SDC

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Rerun synthesis when the content of its inputs changes, not their dates
SYNTH_INPUTS := $(RTL_FILES) design.json $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sum

$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(SYNTH_INPUTS) $(SYNTH_LIKE); echo "leak $(SYNTH_LEAK_PRICE) aim $(SYNTH_AIM)$(if $(SYNTH_PARAMETERS), parameters $(SYNTH_PARAMETERS))"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@echo "synth: $(DESIGN_TOP) from $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_SDC=$(SYNTH_FUNC_SDC) \
	SYNTH_THREADS=8 SYNTH_EFFORT=high SYNTH_GATE_MIN_BITS=8 SYNTH_UNIT_MIN_SIZE=200 \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) SYNTH_SLVT_MAX=28 SYNTH_LIKE=$(SYNTH_LIKE) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep '^synth:' $(SYNTH_DIR)/synth.log
	@cp $(SYNTH_SDC_FILES) $(SYNTH_DIR)/
	@cp $(SYNTH_LAYOUT_SDC) $(SYNTH_SDC)
	@echo "synth: wrote $(SYNTH_NETLIST) and $(SYNTH_SDC)"

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder behind build/, with its inputs one level below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/eqcheck
EQ_WALL_S ?= 3600
# The reference is the netlist's own RTL unless a target names another top and
# its files. eqcheck pairs SRAMs by instance name, so EQ_SCOPES (OLD=NEW words)
# moves names under a generate scope of the netlist to the reference's scope.
EQ_REF_TOP ?= $(DESIGN_TOP)
EQ_REF_FILES ?= $(RTL_FILES)
EQ_SCOPES ?=

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/out
	@mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference $(EQ_REF_TOP) from $(words $(EQ_REF_FILES)) files"
	@$(SYNTH) ref --top $(EQ_REF_TOP) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_REF_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --top $(EQ_REF_TOP) --netlist-top $(DESIGN_TOP) --netlist $(EQ_NETLIST) \
	  --folder $(EQ_DIR) --hints $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints --libs $(SS_LIBS) --wall $(EQ_WALL_S) \
	  $(if $(EQ_SCOPES),--scopes $(EQ_SCOPES))
	@echo "eqcheck: proving $(EQ_NETLIST), log in $(EQ_DIR)/eqcheck.log"
	@cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|difference' eqcheck.log | tail -n 5; echo "eqcheck: exit $$status"; exit $$status

# Two-channel derivative at four channels
# Synthesize the derivative's sources at NUM_CHANNELS = 4 and prove the netlist
# equal to the revision 2 RTL. The banks of channels 2 and 3 and the 256-word
# histogram SRAMs stand in generate scopes of the derivative.
DERIV_SCOPES_4 := u_replay.g_channel2=u_replay u_replay.g_channel3=u_replay u_stats.g_words256=u_stats

.PHONY: 2ch-equivalence-4
2ch-equivalence-4: 2ch-src
	@$(MAKE) --no-print-directory equivalence DESIGN_TOP=$(DERIV_TOP) RTL_FILES="$(DERIV_RTL_FILES)" \
	  SYNTH_DIR=$(DERIV_DIR)/synth_4 SYNTH_PARAMETERS=NUM_CHANNELS=4 EQ_DIR=$(DERIV_DIR)/proof_4 \
	  EQ_REF_TOP=$(DESIGN_TOP) EQ_REF_FILES="$(ECO_RTL_FILES)" EQ_SCOPES="$(DERIV_SCOPES_4)"

# Constraint check after placement
# The layout flow calls this on its placed design. Any SDC line that matches
# nothing, and any endpoint or port left unconstrained, fails it.
CHECK_DESIGN ?= $(SYNTH_NETLIST)
CHECK_SDC ?= constraints/layout.sdc
CHECK_LOG ?= $(dir $(CHECK_DESIGN))check_constraints.log

.PHONY: check-constraints
check-constraints:
	@echo "check: $(CHECK_SDC) on $(CHECK_DESIGN)"
	@CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SDC=$(CHECK_SDC) CHECK_TOP=$(DESIGN_TOP) \
	CHECK_LIBS="$(SS_LIBS)" CHECK_LEFS="$(CELL_LEFS)" \
	$(PNR) tools/check_constraints.tcl > $(CHECK_LOG) 2>&1; \
	  status=$$?; grep '^check:' $(CHECK_LOG); exit $$status
