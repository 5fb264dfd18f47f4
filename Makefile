# Biskra-CPE: RTL to GDS in ASAP7

include tools/tools.mk
include tools/eco.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := biskra_cpe

# Layouts
# The module biskra_cpe has three layouts: the 2:1 block of release 2.1, with
# VARIANT=sq the square derivative biskra_cpe_sq of release 3.0, and with
# VARIANT=dense the compact derivative biskra_cpe_dense of release 4.0. Each
# has its settings in flow/layout/, its sign-off configuration, and its own
# build, views and documents folders. Synthesis and the macro views are shared.
VARIANT ?=
LEVEL := $(TOP)$(if $(VARIANT),_$(VARIANT))
CONFIG := signoff/$(LEVEL).toml
LAYOUT_SETTINGS := flow/layout/$(LEVEL).tcl

# build/ is a link to a cache in a working tree and may be missing in a fresh
# checkout, where it becomes a plain folder.
ifeq ($(wildcard build/.),)
  $(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi)
endif

BUILD := build
STAMPS := $(BUILD)/stamps
VARIANT_BUILD := $(BUILD)$(if $(VARIANT),/$(VARIANT))
STAGE_STAMP := $(STAMPS)/$(if $(VARIANT),$(VARIANT)_)
DOC_OUT := doc$(if $(VARIANT),/$(VARIANT))
VIEWS_OUT := views$(if $(VARIANT),/$(VARIANT))
POWER_SOURCES_COPY := signoff/power_sources$(if $(VARIANT),_$(VARIANT)).toml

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

.PHONY: all synth floorplan place cts route recover eco eco2 finish views macro-views copies signoff ci equivalence equivalence-synth early model pictures clean FORCE

all: finish

# the derivatives' main targets
.PHONY: layout layout-sq views-sq signoff-sq layout-dense views-dense signoff-dense pin-order
layout: finish

layout-sq views-sq signoff-sq:
	$(MAKE) VARIANT=sq $(@:-sq=)

layout-dense views-dense signoff-dense:
	$(MAKE) VARIANT=dense $(@:-dense=)

# Content stamps
# A stamp holds the hash of its inputs' content and is rewritten only when
# that hash changes, so a stage is redone on new content and never on a new
# date alone. Each make writes its own temporary, so that the two layouts can
# be built side by side.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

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
LAYOUT_DIR := $(VARIANT_BUILD)/layout
STAGES := floorplan place cts route recover eco eco2 finish
# the settings and the scripts that the stages source
FLOW_SHARED := $(addprefix flow/,$(addsuffix .tcl,settings macros pins pdn scan_swap scan_stitch spares)) \
  $(LAYOUT_SETTINGS)

stage_input.floorplan := $(SYNTH_NETLIST)
stage_input.place := $(LAYOUT_DIR)/floorplan.odb
stage_input.cts := $(LAYOUT_DIR)/place.odb
stage_input.route := $(LAYOUT_DIR)/cts.odb
stage_input.recover := $(LAYOUT_DIR)/route.odb
stage_input.eco := $(LAYOUT_DIR)/recover.odb
stage_input.eco2 := $(LAYOUT_DIR)/eco.odb
stage_input.finish := $(LAYOUT_DIR)/eco2.odb

LAYOUT_ENV = SDC_FILE=constraints/func.sdc LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NAME=$(LEVEL)

define layout_stage
$(STAGE_STAMP)$(1).hash: $(stage_input.$(1)) flow/$(1).tcl $$(FLOW_SHARED) $(SDC) $(TOOL_INPUTS)

$(1): $(LAYOUT_DIR)/$(1).odb

$(LAYOUT_DIR)/$(1).odb: $(STAGE_STAMP)$(1).hash
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) INPUT=$(stage_input.$(1)) OUTPUT=$$@ $(LAYOUT) -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# the second ECO round runs the first one's script
$(STAGE_STAMP)eco2.hash: flow/eco.tcl

# the tree stage builds the trees and reorders the chains by leaf
$(STAGE_STAMP)cts.hash: flow/clock_build.tcl flow/scan_order.tcl

# finish also writes the DEF and the GDS that sign-off reads, merged in
# KLayout, the netlist and SPEF of the block, and the list of spare cells
$(STAGE_STAMP)finish.hash: scripts/merge_gds.py
FINAL_DEF := $(LAYOUT_DIR)/finish.def
FINAL_GDS := $(LAYOUT_DIR)/finish.gds
SPARE_LIST := $(LAYOUT_DIR)/spare_cells.csv
$(FINAL_DEF) $(FINAL_GDS) $(SPARE_LIST): $(LAYOUT_DIR)/finish.odb

# The pin-order table of a layout, written from its floorplan. Release 2.1's
# table in doc/ stays as it was; the derivative's goes to doc/sq/.
pin-order: $(LAYOUT_DIR)/floorplan.odb scripts/pin_order.py
	@mkdir -p $(DOC_OUT)
	python3 scripts/pin_order.py $(LAYOUT_DIR)/floorplan.def -o $(DOC_OUT)/pin_order.csv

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
BLOCK_VIEWS_DIR := $(VARIANT_BUILD)/views/$(TOP)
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

$(BLOCK_VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/finish.spef flow/views.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT=$< VIEW_CORNER=$* VIEW_DIR=$(@D) $(LAYOUT) -log $(@D)/views_$*.log flow/views.tcl

$(BLOCK_LEF): $(FINAL_DEF) $(LAYOUT_DIR)/power_sources.toml $(DOC_OUT)/pin_order.csv scripts/write_lef.py
	@mkdir -p $(@D)
	python3 scripts/write_lef.py --def $(FINAL_DEF) --pin-order $(DOC_OUT)/pin_order.csv \
	  --bumps $(LAYOUT_DIR)/power_sources.toml --tech-lef $(TECH_LEF) --out $@

$(BLOCK_VIEWS_DIR)/$(TOP)_%.sdc: $(BLOCK_VIEWS_DIR)/$(TOP)_slow.lib $(CONFIG) signoff/$(LEVEL).limits.toml $(SDC) \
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
OWN_CHECKS_DIR := $(VARIANT_BUILD)/signoff/own

$(CLOCK_REPORT): $(LAYOUT_DIR)/finish.odb flow/clock_report.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT=$< CLOCK_REPORT=$@ $(LAYOUT) -log $(LAYOUT_DIR)/clock_report.log flow/clock_report.tcl

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

# SLVT cells of release 2.0, which release 2.1 may not exceed
MAX_SLVT_CELLS := 13095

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
	check "floorplan" "$(FLOORPLAN_CHECK) $(FINAL_DEF)"; \
	check "Vt share" "python3 scripts/check_vt.py --max-slvt $(MAX_SLVT_CELLS) $(FINAL_NETLIST)"; \
	check "clock trees" "$(MAKE) --no-print-directory $(CLOCK_REPORT) && python3 scripts/check_clocks.py $(CLOCK_REPORT)"; \
	check "IR map" "python3 scripts/ir_map.py --run $(BUILD)/signoff/$(LEVEL) --def $(FINAL_DEF) --png $(DOC_OUT)/ir_map.png"; \
	check "timing models" "$(MAKE) --no-print-directory check-views"; \
	check "scan patterns and diagnosis" "$(MAKE) --no-print-directory scan-diagnosis"; \
	echo "signoff: own checks after the sign-off run:"; \
	printf 'signoff:   %s\n' "$${results[@]}"; \
	exit $$status

# the floorplan check of this layout; the derivative's pins are also held to
# the order of release 2.1's table, edge by edge
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(if $(VARIANT),--layout $(LEVEL) \
  --pin-order $(DOC_OUT)/pin_order.csv --reference-order doc/pin_order.csv)

early: $(LAYOUT_DIR)/place.odb $(VIEWS)
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff/early$(if $(VARIANT),_$(VARIANT))

# Setup endpoints of a stage below a margin in ps at the slow corner, by unit
# and cause. The target reads the database as it stands and never rebuilds it.
# Stages before the tree are timed with ideal clocks.
.PHONY: endpoints
ENDPOINT_STAGE ?= cts
ENDPOINT_MARGIN ?= 0
ENDPOINT_CLOCKS ?= $(if $(filter floorplan place%,$(ENDPOINT_STAGE)),ideal,propagated)
ENDPOINT_REPORT = $(LAYOUT_DIR)/reports/endpoints_$(ENDPOINT_STAGE).rpt
ENDPOINT_CLASSES = $(LAYOUT_DIR)/reports/endpoints_$(ENDPOINT_STAGE)_classes.txt

endpoints: flow/endpoint_report.tcl scripts/endpoint_classes.py
	$(LAYOUT_ENV) INPUT=$(LAYOUT_DIR)/$(ENDPOINT_STAGE).odb ENDPOINT_MARGIN=$(ENDPOINT_MARGIN) \
	  ENDPOINT_CLOCKS=$(ENDPOINT_CLOCKS) ENDPOINT_REPORT=$(ENDPOINT_REPORT) \
	  $(LAYOUT) -log $(LAYOUT_DIR)/endpoints_$(ENDPOINT_STAGE).log flow/endpoint_report.tcl
	python3 scripts/endpoint_classes.py --def $(LAYOUT_DIR)/$(ENDPOINT_STAGE).def $(ENDPOINT_REPORT) \
	  > $(ENDPOINT_CLASSES).new
	mv $(ENDPOINT_CLASSES).new $(ENDPOINT_CLASSES)
	@sed -n '/^Endpoints by unit/,/^$$/p' $(ENDPOINT_CLASSES)

# Placed density inside the core and inside each unit region, at every stage
# of the layout that is built, into reports/density.txt. The target reads the
# build as it stands and never rebuilds a stage.
.PHONY: density
DENSITY_STAGES := place cts route recover eco eco2 finish
DENSITY_REPORT = $(LAYOUT_DIR)/reports/density.txt

density: scripts/region_density.py
	@mkdir -p $(dir $(DENSITY_REPORT))
	@found=0; rm -f $(DENSITY_REPORT).new; \
	for stage in $(DENSITY_STAGES); do \
	  [ -f $(LAYOUT_DIR)/$$stage.def ] || continue; found=1; \
	  python3 scripts/region_density.py --stage $$stage --regions $(LAYOUT_DIR)/regions.tcl \
	    --csv $(LAYOUT_DIR)/reports/density_$$stage.csv $(LAYOUT_DIR)/$$stage.def >> $(DENSITY_REPORT).new || exit 1; \
	  echo >> $(DENSITY_REPORT).new; \
	done; \
	[ $$found = 1 ] || { echo "density: no stage DEF in $(LAYOUT_DIR)"; exit 1; }; \
	mv $(DENSITY_REPORT).new $(DENSITY_REPORT); cat $(DENSITY_REPORT)

# Power by cell class and unit from the sign-off's instance table, with the
# change from release 2.0 once runs/power_2_0.csv is there. The target reads
# the build as it stands and never rebuilds a stage.
.PHONY: power-report power-report-fault
POWER_TABLE = $(BUILD)/signoff/$(LEVEL)/power/instances.tsv
POWER_OUT = $(VARIANT_BUILD)/reports/power_table
POWER_BASELINE := runs/power_$(if $(VARIANT),2_1,2_0).csv
POWER_REPORT = python3 scripts/power_report.py --liberty-dir $(LIB_DIR)

power-report: scripts/power_report.py
	@mkdir -p $(dir $(POWER_OUT))
	$(POWER_REPORT) --table $(POWER_TABLE) --netlist $(LAYOUT_DIR)/finish.v \
	  --report $(BUILD)/signoff/$(LEVEL)/report.json --csv $(POWER_OUT).csv.new \
	  $(if $(wildcard $(POWER_BASELINE)),--baseline $(POWER_BASELINE)) | tee $(POWER_OUT).txt.new
	mv $(POWER_OUT).csv.new $(POWER_OUT).csv
	mv $(POWER_OUT).txt.new $(POWER_OUT).txt

# The same report on the small cases of tests/cases/power. Each table must
# fail on its last row, with that row's own message, and pass without it.
POWER_CASES := tests/cases/power
POWER_FAULT_DIR = $(BUILD)/reports/power_fault
POWER_CASE_RUN = $(POWER_REPORT) --netlist $(POWER_CASES)/block.v --report $(POWER_CASES)/report.json

power-report-fault: scripts/power_report.py
	@mkdir -p $(POWER_FAULT_DIR)
	@fault() { \
	  head -n -1 $(POWER_CASES)/$$1.tsv > $(POWER_FAULT_DIR)/$$1_clean.tsv; \
	  if ! $(POWER_CASE_RUN) --table $(POWER_FAULT_DIR)/$$1_clean.tsv > $(POWER_FAULT_DIR)/$$1_clean.txt; then \
	    cat $(POWER_FAULT_DIR)/$$1_clean.txt; echo "power-report-fault: $$1 fails without its last row"; return 1; \
	  fi; \
	  if $(POWER_CASE_RUN) --table $(POWER_CASES)/$$1.tsv > $(POWER_FAULT_DIR)/$$1.log; then \
	    echo "power-report-fault: the report passed $$1"; return 1; \
	  fi; \
	  cat $(POWER_FAULT_DIR)/$$1.log; \
	  grep -q "$$2" $(POWER_FAULT_DIR)/$$1.log || \
	    { echo "power-report-fault: the report failed on $$1, but not on its last row"; return 1; }; \
	  echo "power-report-fault: the report failed on $$1, as it must"; \
	}; \
	fault no_liberty 'FAIL cell type NOSUCHCELLx1_ASAP7_75t_L (instance u_apb.spare_gate) has no Liberty' && \
	fault bad_number "FAIL .*line 20: switching_w '2.0e-8.5' is not a number" && \
	fault short_row 'FAIL .*line 20: 5 fields where 6 are expected'

# Equivalence of the synthesized netlist and the RTL
# The placed database is the last netlist that CI builds, with scan flops in
# place, so that is the one proved. equivalence-synth proves synthesis alone.
equivalence: $(LAYOUT_DIR)/place.odb
	$(EQUIVALENCE) $(VARIANT_BUILD)/equivalence $(LAYOUT_DIR)/place.odb $(SYNTH_DIR)/stages $(TOP) $(RTL)

equivalence-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(BUILD)/equivalence_synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(TOP) $(RTL)

# Layout pictures of the placed and the finished block, drawn in openroad and
# reduced to 16 colours so that they stay small in the repository
PICTURE_DIR := $(VARIANT_BUILD)/pictures

pictures: $(LAYOUT_DIR)/place.odb $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/place.def PICTURE=$(PICTURE_DIR)/placed.png openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(PICTURE_DIR)/finished.png openroad -no_splash -exit flow/picture.tcl
	convert $(PICTURE_DIR)/placed.png -colors 16 PNG8:$(DOC_OUT)/layout_placed.png
	convert $(PICTURE_DIR)/finished.png -colors 16 PNG8:$(DOC_OUT)/layout.png
	python3 scripts/unit_picture.py $(LAYOUT_DIR)/place.def -o $(DOC_OUT)/layout_units.png

# Reference model: the functional run and the uniform-key rate estimate
model:
	python3 model/biskra_model.py
	python3 model/scatter_rate.py

# Checks of every landing, named in the README
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/views $(BUILD)/equivalence $(BUILD)/stamps $(BUILD)/sq $(BUILD)/dense

# Scan test data
# The chain map is traced in the final database and checked against the
# stitching report, and chain-map copies it into doc/ for the repository. The
# flush patterns and the expected scan_out of every chain come from the map,
# and the final netlist is shifted through them in the simulator.
SCAN_TEST_DIR := $(VARIANT_BUILD)/scan_test
CHAIN_MAP := $(SCAN_TEST_DIR)/scan_chains.csv
CHAIN_PATTERNS := $(SCAN_TEST_DIR)/patterns.txt
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: chain-map scan-patterns scan-diagnosis

$(CHAIN_MAP): $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/scan_chains.rpt flow/chain_map.tcl flow/settings.tcl scripts/chain_map.py $(TOOL_INPUTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NAME=$(LEVEL) INPUT=$< CHAIN_TRACE=$(SCAN_TEST_DIR)/chain_trace.txt $(LAYOUT) -log $(SCAN_TEST_DIR)/chain_map.log flow/chain_map.tcl
	python3 scripts/chain_map.py --trace $(SCAN_TEST_DIR)/chain_trace.txt --report $(LAYOUT_DIR)/scan_chains.rpt --source finish.odb --out $@

chain-map: $(CHAIN_MAP)
	cp $(CHAIN_MAP) $(DOC_OUT)/scan_chains.csv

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
	@mkdir -p $(VIEWS_OUT) $(DOC_OUT)
	cp $(BLOCK_LIBS) $(BLOCK_LEF) $(BLOCK_SDC) $(VIEWS_OUT)/
	cp $(CHAIN_MAP) $(DOC_OUT)/scan_chains.csv
	cp $(SPARE_LIST) $(DOC_OUT)/spare_cells.csv
	cp $(LAYOUT_DIR)/power_sources.toml $(POWER_SOURCES_COPY)

# sign-off compares the committed chain map with the one just traced, and its
# faults read the flush patterns
signoff: $(CHAIN_MAP) $(CHAIN_PATTERNS)

# The timing models against flat timing of the same database, for sampled
# ports of each kind, at both corners
.PHONY: check-view-arcs
check-view-arcs: $(BLOCK_LIBS) $(LAYOUT_DIR)/finish.odb
	tools/view_arcs.sh $(BLOCK_VIEWS_DIR)/arcs $(LAYOUT_DIR)/finish.odb $(BLOCK_LIBS)

# Setup margins of every clock-gate enable and of the ready inputs' gate paths
GATING_REPORT := $(LAYOUT_DIR)/reports/gating.rpt

$(GATING_REPORT): $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/finish.spef flow/gating_report.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	$(LAYOUT_ENV) INPUT=$< GATING_REPORT=$@ $(LAYOUT) -log $(LAYOUT_DIR)/gating_report.log flow/gating_report.tcl

.PHONY: gating
gating: $(GATING_REPORT)
	@grep -m 10 '^gate ' $<
	@grep '^gates' $<

# the gating margins are reported with every sign-off
signoff: $(GATING_REPORT)

# Clock drivers by tree level with their clock-pin slews at the typical
# corner, and the picture of the tree in doc/. CLOCK_TREE_DB can name another
# database, such as the tree stage's, which is timed on placement estimates
# where no SPEF lies beside it.
.PHONY: clock-tree clock-tree-fault
CLOCK_TREE_DB ?= $(LAYOUT_DIR)/finish.odb
CLOCK_TREE := $(LAYOUT_DIR)/reports/clock_tree.tsv
CLOCK_TREE_LEVELS := $(LAYOUT_DIR)/reports/clock_tree_levels.txt
CLOCK_TREE_LEVELS_RUN = python3 scripts/clock_tree_levels.py

$(CLOCK_TREE): $(CLOCK_TREE_DB) $(wildcard $(basename $(CLOCK_TREE_DB)).spef) flow/clock_tree.tcl flow/settings.tcl $(SDC) $(TOOL_INPUTS)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT=$< CLOCK_TREE=$@ $(LAYOUT) -log $(LAYOUT_DIR)/clock_tree.log flow/clock_tree.tcl

clock-tree: $(CLOCK_TREE) scripts/clock_tree_levels.py
	$(CLOCK_TREE_LEVELS_RUN) $(CLOCK_TREE) --png $(DOC_OUT)/clock_tree.png | tee $(CLOCK_TREE_LEVELS).new
	mv $(CLOCK_TREE_LEVELS).new $(CLOCK_TREE_LEVELS)

# The table on the small cases of tests/cases/clock_tree. good.tsv must pass
# and be drawn. Each other case must fail with its own message, and a case
# with a bad last row must pass without it.
CLOCK_TREE_CASES := tests/cases/clock_tree
CLOCK_TREE_FAULT_DIR = $(BUILD)/reports/clock_tree_fault

clock-tree-fault: scripts/clock_tree_levels.py
	@mkdir -p $(CLOCK_TREE_FAULT_DIR)
	@$(CLOCK_TREE_LEVELS_RUN) $(CLOCK_TREE_CASES)/good.tsv --png $(CLOCK_TREE_FAULT_DIR)/good.png \
	  > $(CLOCK_TREE_FAULT_DIR)/good.txt || \
	  { cat $(CLOCK_TREE_FAULT_DIR)/good.txt; echo "clock-tree-fault: good.tsv fails"; exit 1; }
	@fault() { \
	  if [ "$$3" = row ]; then \
	    head -n -1 $(CLOCK_TREE_CASES)/$$1.tsv > $(CLOCK_TREE_FAULT_DIR)/$$1_clean.tsv; \
	    if ! $(CLOCK_TREE_LEVELS_RUN) $(CLOCK_TREE_FAULT_DIR)/$$1_clean.tsv > $(CLOCK_TREE_FAULT_DIR)/$$1_clean.txt; then \
	      cat $(CLOCK_TREE_FAULT_DIR)/$$1_clean.txt; echo "clock-tree-fault: $$1 fails without its last row"; return 1; \
	    fi; \
	  fi; \
	  if $(CLOCK_TREE_LEVELS_RUN) $(CLOCK_TREE_CASES)/$$1.tsv > $(CLOCK_TREE_FAULT_DIR)/$$1.log; then \
	    echo "clock-tree-fault: the table passed $$1"; return 1; \
	  fi; \
	  cat $(CLOCK_TREE_FAULT_DIR)/$$1.log; \
	  grep -q "$$2" $(CLOCK_TREE_FAULT_DIR)/$$1.log || \
	    { echo "clock-tree-fault: the table failed on $$1, but not where it must"; return 1; }; \
	  echo "clock-tree-fault: the table failed on $$1, as it must"; \
	}; \
	fault short_row 'FAIL .*line 27: 11 fields where 12 are expected' row && \
	fault bad_number "FAIL .*line 27: x_um '162,000' is not a number" row && \
	fault unknown_master 'FAIL .*line 27: clkinv_3_1_0_clk (INVx2_ASAP7_75t_L) is neither a port, a buffer nor a clock gate' row && \
	fault missing_column 'FAIL .*line 12: the header has no column slew_mean_ps' header
