# Biskra-CPE: RTL to GDS in ASAP7

include tools/tools.mk
include tools/eco.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := biskra_cpe
CONFIG := signoff/$(TOP).toml

# build/ is a link to a cache in a working tree and may be missing in a fresh
# checkout, where it becomes a plain folder.
ifeq ($(wildcard build/.),)
  $(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi)
endif

BUILD := build
STAMPS := $(BUILD)/stamps

# Sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(sort $(wildcard constraints/*.sdc))

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x64 fakeregfile_64x64

SS_LVT := SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
SS_SLVT := INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
LIBERTY := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(SS_LVT) $(SS_SLVT)) \
  $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
export PLATFORM_DIR LIBERTY

.PHONY: all synth floorplan place cts route eco finish views macro-views copies signoff ci equivalence equivalence-synth early model pictures clean FORCE

all: finish

# Content stamps
# A stamp holds the hash of its inputs' content and is rewritten only when
# that hash changes, so a stage is redone on new content and never on a new
# date alone.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(STAMPS)/synth.hash: $(RTL) $(SDC) $(TOOL_INPUTS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	SYNTH_KEEP="$(SYNTH_KEEP)" $(SYNTH) $(SYNTH_DIR) constraints/func.sdc $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout
# Each stage runs flow/STAGE.tcl on the database named by INPUT and writes
# the one named by OUTPUT, with a DEF beside it.
LAYOUT_DIR := $(BUILD)/layout
STAGES := floorplan place cts route eco finish
# the settings and the scripts that the stages source
FLOW_SHARED := $(addprefix flow/,$(addsuffix .tcl,settings macros pins pdn scan_swap scan_stitch spares))

stage_input.floorplan := $(SYNTH_NETLIST)
stage_input.place := $(LAYOUT_DIR)/floorplan.odb
stage_input.cts := $(LAYOUT_DIR)/place.odb
stage_input.route := $(LAYOUT_DIR)/cts.odb
stage_input.eco := $(LAYOUT_DIR)/route.odb
stage_input.finish := $(LAYOUT_DIR)/eco.odb

LAYOUT_ENV = SDC_FILE=constraints/func.sdc LAYOUT_DIR=$(LAYOUT_DIR)

define layout_stage
$(STAMPS)/$(1).hash: $(stage_input.$(1)) flow/$(1).tcl $$(FLOW_SHARED) $(SDC) $(TOOL_INPUTS)

$(1): $(LAYOUT_DIR)/$(1).odb

$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) INPUT=$(stage_input.$(1)) OUTPUT=$$@ $(LAYOUT) -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# finish also writes the DEF and the GDS that sign-off reads, merged in
# KLayout, the netlist and SPEF of the block, and the list of spare cells
$(STAMPS)/finish.hash: scripts/merge_gds.py
FINAL_DEF := $(LAYOUT_DIR)/finish.def
FINAL_GDS := $(LAYOUT_DIR)/finish.gds
SPARE_LIST := $(LAYOUT_DIR)/spare_cells.csv
$(FINAL_DEF) $(FINAL_GDS) $(SPARE_LIST): $(LAYOUT_DIR)/finish.odb

# Macro views for sign-off
# Copies of the kit's Liberty without internal and leakage power, because
# sign-off counts each macro's power from the limits. Timing is unchanged.
VIEWS_DIR := $(BUILD)/views
VIEWS := $(addprefix $(VIEWS_DIR)/,$(addsuffix .lib,$(MACROS)))

# Views of the finished block for the chip
# Everything comes from the final database and what finish writes beside it:
# one timing model per corner (one session each), the LEF abstract, the
# interface constraints of each mode, the GDS, the netlist with scan and the
# SPEF of each corner, with a manifest of sizes and checksums. The kit has one
# set of extraction rules, so the slow (max RC) and fast (min RC) SPEF are the
# same extraction.
BLOCK_VIEWS_DIR := $(VIEWS_DIR)/$(TOP)
BLOCK_LIBS := $(foreach corner,slow fast,$(BLOCK_VIEWS_DIR)/$(TOP)_$(corner).lib)
BLOCK_LEF := $(BLOCK_VIEWS_DIR)/$(TOP).lef
BLOCK_SDC := $(foreach mode,func shift,$(BLOCK_VIEWS_DIR)/$(TOP)_$(mode).sdc)
BLOCK_COPIES := $(BLOCK_VIEWS_DIR)/$(TOP).gds $(BLOCK_VIEWS_DIR)/$(TOP).v \
  $(foreach corner,slow fast,$(BLOCK_VIEWS_DIR)/$(TOP)_$(corner).spef)
BLOCK_MANIFEST := $(BLOCK_VIEWS_DIR)/manifest.txt
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

views: $(VIEWS) $(BLOCK_MANIFEST)

macro-views: $(VIEWS)

$(LAYOUT_DIR)/finish.v $(LAYOUT_DIR)/finish.spef: $(LAYOUT_DIR)/finish.odb
$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/floorplan.odb

$(BLOCK_VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/finish.spef flow/views.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT=$< VIEW_CORNER=$* VIEW_DIR=$(@D) $(LAYOUT) -log $(@D)/views_$*.log flow/views.tcl

$(BLOCK_LEF): $(FINAL_DEF) $(LAYOUT_DIR)/power_sources.toml doc/pin_order.csv scripts/write_lef.py
	@mkdir -p $(@D)
	python3 scripts/write_lef.py --def $(FINAL_DEF) --pin-order doc/pin_order.csv \
	  --bumps $(LAYOUT_DIR)/power_sources.toml --tech-lef $(TECH_LEF) --out $@

$(BLOCK_VIEWS_DIR)/$(TOP)_%.sdc: $(BLOCK_VIEWS_DIR)/$(TOP)_slow.lib $(CONFIG) signoff/$(TOP).limits.toml $(SDC) \
  scripts/interface_sdc.py scripts/interface.py scripts/liberty.py
	python3 scripts/interface_sdc.py --config $(CONFIG) --model $< --constraints constraints --mode $* --out $@

$(BLOCK_VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
$(BLOCK_VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/finish.v
$(BLOCK_VIEWS_DIR)/$(TOP)_slow.spef $(BLOCK_VIEWS_DIR)/$(TOP)_fast.spef: $(LAYOUT_DIR)/finish.spef
$(BLOCK_COPIES):
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp -f $< $@

$(BLOCK_MANIFEST): $(BLOCK_LIBS) $(BLOCK_LEF) $(BLOCK_SDC) $(BLOCK_COPIES)
	@{ echo "# Views of $(TOP) from the final database, written by make views: SHA-256, bytes, file"; \
	  for file in $(notdir $^); do \
	    printf '%s %12d %s\n' "$$(sha256sum < $(@D)/$$file | cut -d' ' -f1)" "$$(stat -L -c %s $(@D)/$$file)" "$$file"; \
	  done; } > $@
	@cat $@

# Check of the models against the interface, and the same check on a model
# with one clock-to-output arc made 300 ps slower, which must fail.
.PHONY: check-views check-views-fault
VIEW_CHECK = python3 scripts/check_liberty.py --config $(CONFIG) --lef $(BLOCK_LEF) --netlist $(LAYOUT_DIR)/finish.v
FAULT_DIR := $(BLOCK_VIEWS_DIR)/fault

check-views: $(BLOCK_LIBS) $(BLOCK_LEF) $(LAYOUT_DIR)/finish.v
	$(VIEW_CHECK) $(BLOCK_LIBS)

check-views-fault: $(BLOCK_LIBS) $(BLOCK_LEF) $(LAYOUT_DIR)/finish.v
	@mkdir -p $(FAULT_DIR)
	python3 tests/cases/slow_arc.py --pin line_valid --add-ps 300 $(BLOCK_VIEWS_DIR)/$(TOP)_slow.lib $(FAULT_DIR)/$(TOP)_slow.lib
	@if $(VIEW_CHECK) $(FAULT_DIR)/$(TOP)_slow.lib $(BLOCK_VIEWS_DIR)/$(TOP)_fast.lib > $(FAULT_DIR)/check.log; then \
	  cat $(FAULT_DIR)/check.log; echo "check-views-fault: the check passed a model with a slow arc"; exit 1; \
	fi; \
	cat $(FAULT_DIR)/check.log; \
	grep -q 'FAIL .*output line_valid misses' $(FAULT_DIR)/check.log || \
	  { echo "check-views-fault: the check failed, but not on line_valid"; exit 1; }; \
	echo "check-views-fault: the check failed on the slow arc, as it must"

$(VIEWS_DIR)/%.lib: $(LIB_DIR)/%.lib Makefile
	@mkdir -p $(@D)
	awk 'skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  /^[ \t]*internal_power[ \t]*\(/ { skip = 1; depth = gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  /^[ \t]*cell_leakage_power[ \t]*:/ { next } \
	  { print }' $< > $@

# Sign-off
# The project's own checks run after the sign-off command, each one even if an
# earlier one failed, and the target fails if any of them did.
FINAL_NETLIST := $(LAYOUT_DIR)/finish.v
CLOCK_REPORT := $(LAYOUT_DIR)/reports/clock_arrivals.rpt
OWN_CHECKS_DIR := $(BUILD)/signoff/own

$(CLOCK_REPORT): $(LAYOUT_DIR)/finish.odb flow/clock_report.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT=$< CLOCK_REPORT=$@ $(LAYOUT) -log $(LAYOUT_DIR)/clock_report.log flow/clock_report.tcl

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(VIEWS) $(BLOCK_MANIFEST) $(SPARE_LIST)
	@results=(); status=0; \
	check() { \
	  echo "signoff: $$1: $$2"; \
	  if eval "$$2"; then results+=("PASS $$1"); else results+=("FAIL $$1"); status=1; fi; \
	}; \
	check "sign-off run" "signoff run $(CONFIG) $(SIGNOFF_FLAGS)"; \
	check "scan flush" "tools/scan_flush.sh --out $(OWN_CHECKS_DIR)/scan_flush $(FINAL_NETLIST) $(LAYOUT_DIR)/scan_chains.rpt"; \
	check "reset X" "tools/reset_x.sh --out $(OWN_CHECKS_DIR)/reset_x --netlist $(FINAL_NETLIST)"; \
	check "reset random" "tools/reset_x.sh --inputs random --seed 2 --out $(OWN_CHECKS_DIR)/reset_random --netlist $(FINAL_NETLIST)"; \
	check "floorplan" "python3 scripts/check_floorplan.py $(FINAL_DEF)"; \
	check "Vt share" "python3 scripts/check_vt.py $(FINAL_NETLIST)"; \
	check "clock trees" "$(MAKE) --no-print-directory $(CLOCK_REPORT) && python3 scripts/check_clocks.py $(CLOCK_REPORT)"; \
	check "IR map" "python3 scripts/ir_map.py --run $(BUILD)/signoff/$(TOP) --png doc/ir_map.png"; \
	check "timing models" "$(MAKE) --no-print-directory check-views"; \
	check "scan patterns and diagnosis" "$(MAKE) --no-print-directory scan-diagnosis"; \
	echo "signoff: own checks after the sign-off run:"; \
	printf 'signoff:   %s\n' "$${results[@]}"; \
	exit $$status

early: $(LAYOUT_DIR)/place.odb $(VIEWS)
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff/early

# Equivalence of the synthesized netlist and the RTL
# The placed database is the last netlist that CI builds, with scan flops in
# place, so that is the one proved. equivalence-synth proves synthesis alone.
equivalence: $(LAYOUT_DIR)/place.odb
	$(EQUIVALENCE) $(BUILD)/equivalence $(LAYOUT_DIR)/place.odb $(SYNTH_DIR)/stages $(TOP) $(RTL)

equivalence-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(BUILD)/equivalence_synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(TOP) $(RTL)

# Layout pictures of the placed and the finished block, drawn in openroad and
# reduced to 16 colours so that they stay small in the repository
PICTURE_DIR := $(BUILD)/pictures

pictures: $(LAYOUT_DIR)/place.odb $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/place.def PICTURE=$(PICTURE_DIR)/placed.png openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(PICTURE_DIR)/finished.png openroad -no_splash -exit flow/picture.tcl
	convert $(PICTURE_DIR)/placed.png -colors 16 PNG8:doc/layout_placed.png
	convert $(PICTURE_DIR)/finished.png -colors 16 PNG8:doc/layout.png
	python3 scripts/unit_picture.py $(LAYOUT_DIR)/place.def -o doc/layout_units.png

# Reference model: the functional run and the uniform-key rate estimate
model:
	python3 model/biskra_model.py
	python3 model/scatter_rate.py

# Checks of every landing, named in the README
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/views $(BUILD)/equivalence $(BUILD)/stamps

# Scan test data
# The chain map is traced in the final database and checked against the
# stitching report, and chain-map copies it into doc/ for the repository. The
# flush patterns and the expected scan_out of every chain come from the map,
# and the final netlist is shifted through them in the simulator.
SCAN_TEST_DIR := $(BUILD)/scan_test
CHAIN_MAP := $(SCAN_TEST_DIR)/scan_chains.csv
CHAIN_PATTERNS := $(SCAN_TEST_DIR)/patterns.txt
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: chain-map scan-patterns scan-diagnosis

$(CHAIN_MAP): $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/scan_chains.rpt flow/chain_map.tcl flow/settings.tcl scripts/chain_map.py $(TOOL_INPUTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(LAYOUT_DIR) INPUT=$< CHAIN_TRACE=$(SCAN_TEST_DIR)/chain_trace.txt $(LAYOUT) -log $(SCAN_TEST_DIR)/chain_map.log flow/chain_map.tcl
	python3 scripts/chain_map.py --trace $(SCAN_TEST_DIR)/chain_trace.txt --report $(LAYOUT_DIR)/scan_chains.rpt --source finish.odb --out $@

chain-map: $(CHAIN_MAP)
	cp $(CHAIN_MAP) doc/scan_chains.csv

$(CHAIN_PATTERNS): $(CHAIN_MAP) scripts/chain_patterns.py
	python3 scripts/chain_patterns.py write --map $< --source scan_chains.csv --out $@

scan-patterns: $(CHAIN_PATTERNS) $(FINAL_NETLIST)
	python3 scripts/chain_patterns.py bench --patterns $(CHAIN_PATTERNS) --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) --out $(SCAN_TEST_DIR)/flush
	tools/chain_sim.sh $(SCAN_TEST_DIR)/flush
	python3 scripts/chain_patterns.py compare --patterns $(CHAIN_PATTERNS) --observed $(SCAN_TEST_DIR)/flush/observed.txt

# Faults planted in copies of the final netlist must each be named at their
# flop, and the unchanged netlist of scan-patterns must come out clean.
scan-diagnosis: scan-patterns
	python3 tests/scan/diagnosis_demo.py --map $(CHAIN_MAP) --patterns $(CHAIN_PATTERNS) --netlist $(FINAL_NETLIST) \
	  --clean-observed $(SCAN_TEST_DIR)/flush/observed.txt --models $(CELL_MODELS) --out $(SCAN_TEST_DIR)/diagnosis

# Committed copies of generated files, which sign-off holds to the ones just
# built: the timing models, LEF abstract and interface constraints, the scan
# chain map, the spare cells and the IR sources
copies: $(BLOCK_LIBS) $(BLOCK_LEF) $(BLOCK_SDC) $(CHAIN_MAP) $(SPARE_LIST) $(LAYOUT_DIR)/power_sources.toml
	cp $(BLOCK_LIBS) $(BLOCK_LEF) $(BLOCK_SDC) views/
	cp $(CHAIN_MAP) doc/scan_chains.csv
	cp $(SPARE_LIST) doc/spare_cells.csv
	cp $(LAYOUT_DIR)/power_sources.toml signoff/power_sources.toml

# sign-off compares the committed chain map with the one just traced, and its
# faults read the flush patterns
signoff: $(CHAIN_MAP) $(CHAIN_PATTERNS)

# ECO1: CREDIT_ERROR write one to clear, a metal-only change of release 1.0
# The patches in eco/eco1/ are applied to copies of the RTL, the testbench and
# the model under build/eco1/src, with a design description that names them.
# rtl/, tb/ and model/ stay those of 1.0, so the targets above still rebuild
# the 1.0 layout that the ECO starts from.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(RTL) $(wildcard tb/*.sv) model/biskra_model.py design.json
ECO1_DESIGN := $(ECO1_DIR)/design.json

$(STAMPS)/eco1_sources.hash: $(ECO1_BASE) $(ECO1_PATCHES) scripts/eco_design.py

.PHONY: eco1-sources
eco1-sources: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(STAMPS)/eco1_sources.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json --source $(ECO1_SRC) --out $@

# The timing models against flat timing of the same database, for sampled
# ports of each kind, at both corners
.PHONY: check-view-arcs
check-view-arcs: $(BLOCK_LIBS) $(LAYOUT_DIR)/finish.odb
	tools/view_arcs.sh $(BLOCK_VIEWS_DIR)/arcs $(LAYOUT_DIR)/finish.odb $(BLOCK_LIBS)

# ECO1 synthesis: the patched RTL with the script and settings of 1.0. The
# sign-off of ECO1 proves the patched layout equal to this netlist.
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/$(TOP).v

# The patched copies come with the design description. Synthesis hashes
# their content, so a change of the bench patch alone redoes nothing here.
$(ECO1_RTL): $(ECO1_DESIGN) ;

$(STAMPS)/eco1_synth.hash: $(ECO1_RTL) $(SDC) $(TOOL_INPUTS)

$(ECO1_SYNTH): $(STAMPS)/eco1_synth.hash
	@mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_KEEP="$(SYNTH_KEEP)" $(SYNTH) $(ECO1_SYNTH_DIR) constraints/func.sdc $(ECO1_RTL) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

# ECO1 patch: the logic that differs from the 1.0 netlist, synthesized onto
# the spare cells' kinds, and a spare cell for each of its gates and flops
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_PLAN := $(ECO1_PATCH_DIR)/plan.tcl

$(ECO1_PATCH_DIR)/patch.json: $(FINAL_NETLIST) $(ECO1_SYNTH) scripts/eco_patch.py tools/eco.mk $(ECO_PROVE)
	@mkdir -p $(@D)
	rm -rf $(@D)/cut_*
	python3 scripts/eco_patch.py find --base $(FINAL_NETLIST) --new $(ECO1_SYNTH) --liberty $(LIBERTY) \
	  --verilog $(@D)/patch.v --work $(@D) --prove $(ECO_PROVE) --out $@ | tee $(@D)/find.log

$(ECO1_PATCH_DIR)/mapped.v: $(ECO1_PATCH_DIR)/patch.json $(SPARE_LIST) $(TOOL_INPUTS) tools/eco.mk $(ECO_MAP_SCRIPT)
	$(ECO_MAP) $@ $(@D)/patch.v $$(python3 scripts/eco_patch.py kinds --spares $(SPARE_LIST)) 2>&1 | tee $(@D)/map.log

$(ECO1_PLAN): $(ECO1_PATCH_DIR)/mapped.v $(FINAL_DEF) $(SPARE_LIST)
	python3 scripts/eco_patch.py assign --base $(FINAL_NETLIST) --patch $(ECO1_PATCH_DIR)/patch.json \
	  --mapped $< --liberty $(LIBERTY) --def $(FINAL_DEF) --spares $(SPARE_LIST) \
	  --out $(ECO1_PATCH_DIR)/plan.json --tcl $@ | tee $(ECO1_PATCH_DIR)/assign.log

# ECO1 layout: the plan wired onto the 1.0 finished database, the touched nets
# routed again, and the database, DEF, GDS, netlist and SPEF written with a
# report. The scan chains and the grid's sources are those of 1.0.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_DB := $(ECO1_LAYOUT)/eco1.odb
ECO1_NETS := $(ECO1_LAYOUT)/reports/eco1_nets.rpt

$(STAMPS)/eco1.hash: $(LAYOUT_DIR)/finish.odb $(ECO1_PLAN) flow/eco1.tcl flow/settings.tcl scripts/merge_gds.py $(SDC) $(TOOL_INPUTS)

.PHONY: eco1
eco1: $(ECO1_DB) $(ECO1_LAYOUT)/spare_cells.csv $(ECO1_LAYOUT)/scan_chains.rpt $(ECO1_NETS)

$(ECO1_DB): $(STAMPS)/eco1.hash
	@mkdir -p $(ECO1_LAYOUT)
	SDC_FILE=constraints/func.sdc LAYOUT_DIR=$(ECO1_LAYOUT) INPUT=$(LAYOUT_DIR)/finish.odb OUTPUT=$@ ECO_PLAN=$(ECO1_PLAN) \
	  $(LAYOUT) -log $(ECO1_LAYOUT)/eco1.log flow/eco1.tcl

$(ECO1_LAYOUT)/eco1.def $(ECO1_LAYOUT)/eco1.gds $(ECO1_LAYOUT)/eco1.v $(ECO1_LAYOUT)/eco1.spef: $(ECO1_DB)

# Every net whose wiring differs from 1.0's, the router's moves included,
# from the two DEFs
$(ECO1_NETS): $(ECO1_DB) $(FINAL_DEF) scripts/eco_patch.py
	python3 scripts/eco_patch.py changes --before $(FINAL_DEF) --after $(ECO1_LAYOUT)/eco1.def \
	  --marks $(ECO1_LAYOUT)/reports/eco1_marks.tcl --out $@

$(ECO1_LAYOUT)/spare_cells.csv: $(ECO1_DB) $(SPARE_LIST)
	python3 scripts/eco_patch.py remaining --spares $(SPARE_LIST) --plan $(ECO1_PATCH_DIR)/plan.json --out $@

$(ECO1_LAYOUT)/scan_chains.rpt: $(LAYOUT_DIR)/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

# Views of release 1.1 from the ECO1 database, built by the same scripts as
# those of 1.0. The LEF abstract must come out equal to 1.0's.
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_VIEWS := $(ECO1_DIR)/views/$(TOP)
ECO1_LIBS := $(foreach corner,slow fast,$(ECO1_VIEWS)/$(TOP)_$(corner).lib)
ECO1_LEF := $(ECO1_VIEWS)/$(TOP).lef
ECO1_SDC := $(foreach mode,func shift,$(ECO1_VIEWS)/$(TOP)_$(mode).sdc)
ECO1_COPIES := $(ECO1_VIEWS)/$(TOP).gds $(ECO1_VIEWS)/$(TOP).v \
  $(foreach corner,slow fast,$(ECO1_VIEWS)/$(TOP)_$(corner).spef)
ECO1_MANIFEST := $(ECO1_VIEWS)/manifest.txt

.PHONY: eco1-views check-views-eco1 eco1-copies
eco1-views: $(ECO1_MANIFEST)

$(ECO1_VIEWS)/$(TOP)_%.lib: $(ECO1_DB) $(ECO1_LAYOUT)/eco1.spef flow/views.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	SDC_FILE=constraints/func.sdc LAYOUT_DIR=$(ECO1_LAYOUT) INPUT=$< VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/views_$*.log flow/views.tcl

$(ECO1_LEF): $(ECO1_LAYOUT)/eco1.def $(LAYOUT_DIR)/power_sources.toml doc/pin_order.csv scripts/write_lef.py
	@mkdir -p $(@D)
	python3 scripts/write_lef.py --def $< --pin-order doc/pin_order.csv \
	  --bumps $(LAYOUT_DIR)/power_sources.toml --tech-lef $(TECH_LEF) --out $@

$(ECO1_VIEWS)/$(TOP)_%.sdc: $(ECO1_VIEWS)/$(TOP)_slow.lib $(ECO1_CONFIG) signoff/$(TOP)_eco1.limits.toml $(SDC) \
  scripts/interface_sdc.py scripts/interface.py scripts/liberty.py
	python3 scripts/interface_sdc.py --config $(ECO1_CONFIG) --model $< --constraints constraints --mode $* --out $@

$(ECO1_VIEWS)/$(TOP).gds: $(ECO1_LAYOUT)/eco1.gds
$(ECO1_VIEWS)/$(TOP).v: $(ECO1_LAYOUT)/eco1.v
$(ECO1_VIEWS)/$(TOP)_slow.spef $(ECO1_VIEWS)/$(TOP)_fast.spef: $(ECO1_LAYOUT)/eco1.spef
$(ECO1_COPIES):
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp -f $< $@

$(ECO1_MANIFEST): $(ECO1_LIBS) $(ECO1_LEF) $(ECO1_SDC) $(ECO1_COPIES)
	@{ echo "# Views of $(TOP) release 1.1 from the ECO1 database, written by make eco1-views: SHA-256, bytes, file"; \
	  for file in $(notdir $^); do \
	    printf '%s %12d %s\n' "$$(sha256sum < $(@D)/$$file | cut -d' ' -f1)" "$$(stat -L -c %s $(@D)/$$file)" "$$file"; \
	  done; } > $@
	@cat $@

check-views-eco1: $(ECO1_LIBS) $(ECO1_LEF) $(ECO1_LAYOUT)/eco1.v
	python3 scripts/check_liberty.py --config $(ECO1_CONFIG) --lef $(ECO1_LEF) --netlist $(ECO1_LAYOUT)/eco1.v $(ECO1_LIBS)

# ECO1 scan test data, traced in the ECO database. The four flops of the
# patch stay off the chains, so the map must equal 1.0's but for its first line.
ECO1_SCAN := $(ECO1_DIR)/scan_test
ECO1_CHAIN_MAP := $(ECO1_SCAN)/scan_chains.csv
ECO1_PATTERNS := $(ECO1_SCAN)/patterns.txt

$(ECO1_CHAIN_MAP): $(ECO1_DB) $(ECO1_LAYOUT)/scan_chains.rpt flow/chain_map.tcl flow/settings.tcl scripts/chain_map.py $(TOOL_INPUTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO1_LAYOUT) INPUT=$< CHAIN_TRACE=$(ECO1_SCAN)/chain_trace.txt $(LAYOUT) -log $(ECO1_SCAN)/chain_map.log flow/chain_map.tcl
	python3 scripts/chain_map.py --trace $(ECO1_SCAN)/chain_trace.txt --report $(ECO1_LAYOUT)/scan_chains.rpt --source eco1.odb --out $@

$(ECO1_PATTERNS): $(ECO1_CHAIN_MAP) scripts/chain_patterns.py
	python3 scripts/chain_patterns.py write --map $< --source scan_chains.csv --out $@

.PHONY: eco1-scan-patterns eco1-scan-diagnosis
eco1-scan-patterns: $(ECO1_PATTERNS) $(ECO1_LAYOUT)/eco1.v
	python3 scripts/chain_patterns.py bench --patterns $(ECO1_PATTERNS) --netlist $(ECO1_LAYOUT)/eco1.v --models $(CELL_MODELS) --out $(ECO1_SCAN)/flush
	tools/chain_sim.sh $(ECO1_SCAN)/flush
	python3 scripts/chain_patterns.py compare --patterns $(ECO1_PATTERNS) --observed $(ECO1_SCAN)/flush/observed.txt

eco1-scan-diagnosis: eco1-scan-patterns
	python3 tests/scan/diagnosis_demo.py --map $(ECO1_CHAIN_MAP) --patterns $(ECO1_PATTERNS) --netlist $(ECO1_LAYOUT)/eco1.v \
	  --clean-observed $(ECO1_SCAN)/flush/observed.txt --models $(CELL_MODELS) --out $(ECO1_SCAN)/diagnosis

ECO1_CLOCK_REPORT := $(ECO1_LAYOUT)/reports/clock_arrivals.rpt

$(ECO1_CLOCK_REPORT): $(ECO1_DB) $(ECO1_LAYOUT)/eco1.spef flow/clock_report.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	SDC_FILE=constraints/func.sdc LAYOUT_DIR=$(ECO1_LAYOUT) INPUT=$< CLOCK_REPORT=$@ \
	  $(LAYOUT) -log $(ECO1_LAYOUT)/clock_report.log flow/clock_report.tcl

# Committed copies of the ECO1 views, held by the ECO1 sign-off's rebuilt check
eco1-copies: $(ECO1_LIBS) $(ECO1_SDC) $(ECO1_CHAIN_MAP) $(ECO1_LAYOUT)/spare_cells.csv
	@mkdir -p views/eco1 doc/eco1
	cp $(ECO1_LIBS) $(ECO1_SDC) views/eco1/
	cp $(ECO1_CHAIN_MAP) doc/eco1/scan_chains.csv
	cp $(ECO1_LAYOUT)/spare_cells.csv doc/eco1/spare_cells.csv

# Sign-off of ECO1: the command on the ECO configuration, then every own check
# on the ECO layout, each one even if an earlier one failed
ECO1_OWN := $(BUILD)/signoff/own_eco1

.PHONY: signoff-eco1
signoff-eco1: $(ECO1_SYNTH) $(ECO1_DB) $(ECO1_NETS) $(ECO1_LAYOUT)/spare_cells.csv $(ECO1_LAYOUT)/scan_chains.rpt $(VIEWS) \
  $(ECO1_MANIFEST) $(ECO1_CHAIN_MAP) $(ECO1_PATTERNS) $(FINAL_DEF)
	@results=(); status=0; \
	check() { \
	  echo "signoff-eco1: $$1: $$2"; \
	  if eval "$$2"; then results+=("PASS $$1"); else results+=("FAIL $$1"); status=1; fi; \
	}; \
	check "sign-off run" "signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS)"; \
	check "scan flush" "tools/scan_flush.sh --out $(ECO1_OWN)/scan_flush $(ECO1_LAYOUT)/eco1.v $(ECO1_LAYOUT)/scan_chains.rpt"; \
	check "reset X" "tools/reset_x.sh --out $(ECO1_OWN)/reset_x --netlist $(ECO1_LAYOUT)/eco1.v"; \
	check "reset random" "tools/reset_x.sh --inputs random --seed 2 --out $(ECO1_OWN)/reset_random --netlist $(ECO1_LAYOUT)/eco1.v"; \
	check "floorplan" "python3 scripts/check_floorplan.py $(ECO1_LAYOUT)/eco1.def --floorplan $(LAYOUT_DIR)/floorplan.def --chains $(ECO1_LAYOUT)/scan_chains.rpt"; \
	check "Vt share" "python3 scripts/check_vt.py $(ECO1_LAYOUT)/eco1.v"; \
	check "clock trees" "$(MAKE) --no-print-directory $(ECO1_CLOCK_REPORT) && python3 scripts/check_clocks.py $(ECO1_CLOCK_REPORT)"; \
	check "IR map" "python3 scripts/ir_map.py --run $(BUILD)/signoff/$(TOP)_eco1 --def $(ECO1_LAYOUT)/eco1.def --png doc/eco1/ir_map.png"; \
	check "timing models" "$(MAKE) --no-print-directory check-views-eco1"; \
	check "scan patterns and diagnosis" "$(MAKE) --no-print-directory eco1-scan-diagnosis"; \
	echo "signoff-eco1: own checks after the sign-off run:"; \
	printf 'signoff-eco1:   %s\n' "$${results[@]}"; \
	exit $$status

# Picture of the ECO1 layout with the used spares and the nets routed again
.PHONY: eco1-picture
eco1-picture: $(ECO1_DB) $(ECO1_NETS) scripts/eco_picture.py scripts/unit_picture.py
	@mkdir -p doc/eco1
	python3 scripts/eco_picture.py $(ECO1_LAYOUT)/eco1.def --marks $(ECO1_LAYOUT)/reports/eco1_marks.tcl \
	  --nets $(ECO1_NETS) -o doc/eco1/layout_eco1.png
