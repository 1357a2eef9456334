SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# SETTINGS
DESIGN    := vertex_finder
BUILD     ?= build/$(DESIGN)
THREADS   := 8
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7
TOP_LAYER := M7

RTL_DIR   ?= rtl
RTL_FILES ?= $(wildcard $(RTL_DIR)/$(DESIGN)_pkg.sv) \
             $(filter-out $(RTL_DIR)/$(DESIGN)_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC       := constraints/$(DESIGN).sdc

PLATFORM_DIR := $(abspath $(BUILD)/platform)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Every stage script reads these.
export BUILD_DIR    := $(abspath $(BUILD))
export PLATFORM_DIR
export FLOW_VARS    := $(abspath $(BUILD)/orfs/objects/asap7/$(DESIGN)/base/vars.tcl)
export SDC_FILE     := $(abspath $(SDC))
export THREADS

# CONTENT STAMPS
# A stage runs again when the contents of its inputs or its settings change,
# not when a date does. $(call stamp,NAME,FILES,SETTINGS) defines
# $(STAMPS)/NAME, which is rewritten only when that hash changes.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# PLATFORM
KIT_EDITED := $(addprefix $(KIT)/,lef/asap7_tech_1x_201209.lef KLayout/asap7.lyt KLayout/asap7.lyp \
                                   setRC.tcl openRoad/make_tracks.tcl)

$(eval $(call stamp,platform,flow/stack.tcl $(KIT_EDITED),$(TOP_LAYER)))
$(TECH_LEF): $(STAMPS)/platform
	tclsh flow/stack.tcl $(KIT) $(PLATFORM_DIR) $(TOP_LAYER)

.PHONY: platform
platform: $(TECH_LEF)

# SYNTHESIS
# DFFHQx4 has no scan twin, so it is kept out of the netlist. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on the command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_OUT  := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
             PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
             VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(SDC_FILE) \
             DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1

# The netlist does not depend on the SDC, since ABC takes the clock period
# from flow/config.mk, so constraint edits do not resynthesize.
$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk $(TECH_LEF),$(DONT_USE) $(THREADS)))
$(BUILD)/1_synth.odb: $(STAMPS)/synth
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	$(ORFS) vars
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_OUT)/1_synth.odb $@

.PHONY: synth
synth: $(BUILD)/1_synth.odb

# FLOORPLAN, GRID AND SCAN
# $(call run_stage,SCRIPT,LOG[,ENVIRONMENT]) runs one of the project's own
# stage scripts.
run_stage = @mkdir -p $(LOGS) $(REPORTS); $(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log

STAGE_COMMON := flow/setup.tcl $(SDC)

$(eval $(call stamp,floorplan,$(BUILD)/1_synth.odb flow/floorplan.tcl $(STAGE_COMMON),$(THREADS)))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(eval $(call stamp,grid,$(BUILD)/2_1_floorplan.odb flow/grid.tcl $(STAGE_COMMON),$(THREADS)))
$(BUILD)/2_2_grid.odb: $(STAMPS)/grid
	$(call run_stage,flow/grid.tcl,2_2_grid)

$(eval $(call stamp,scan,$(BUILD)/2_2_grid.odb flow/scan_replace.tcl $(STAGE_COMMON),$(THREADS)))
$(BUILD)/2_3_scan.odb: $(STAMPS)/scan
	$(call run_stage,flow/scan_replace.tcl,2_3_scan)

.PHONY: floorplan
floorplan: $(BUILD)/2_3_scan.odb

# PLACEMENT
# Global placement, scan stitching and legalization, then electrical and
# setup repair.
$(eval $(call stamp,placed,$(BUILD)/2_3_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/spares.tcl $(STAGE_COMMON),$(THREADS)))
$(BUILD)/3_1_placed.odb: $(STAMPS)/placed
	$(call run_stage,flow/place.tcl,3_1_placed)

$(eval $(call stamp,repaired,$(BUILD)/3_1_placed.odb flow/repair.tcl $(STAGE_COMMON),$(THREADS)))
$(BUILD)/3_2_repaired.odb: $(STAMPS)/repaired
	$(call run_stage,flow/repair.tcl,3_2_repaired)

.PHONY: place
place: $(BUILD)/3_2_repaired.odb $(REPORTS)/3_2_repaired.summary $(REPORTS)/3_2_repaired.png

# REPORTS
# Timing in func mode at the slow corner (hold at the fast one), cell counts,
# and a picture of the placement.
IMAGE_WIDTH := 900

$(eval $(call stamp,report_repaired,$(BUILD)/3_2_repaired.odb flow/report.tcl $(STAGE_COMMON),$(THREADS)))
$(REPORTS)/3_2_repaired.summary: $(STAMPS)/report_repaired
	$(call run_stage,flow/report.tcl,3_2_report,STAGE=3_2_repaired)

$(eval $(call stamp,image_repaired,$(BUILD)/3_2_repaired.odb flow/image.tcl flow/image.py,$(IMAGE_WIDTH)))
$(REPORTS)/3_2_repaired.png: $(STAMPS)/image_repaired
	$(call run_stage,flow/image.tcl,3_2_image,STAGE=3_2_repaired)
	klayout -b -r flow/image.py -rd boxes=$(REPORTS)/3_2_repaired.boxes -rd image=$@ -rd width=$(IMAGE_WIDTH)

# FLOORPLAN CHECK
# CI holds the placed and stitched database to the plan. Any later database
# can be checked by naming it in CHECK_DB.
CHECK    := timeout 900 $(OPENROAD) scripts/check_floorplan.tcl
CHECK_DB ?= $(BUILD)/3_1_placed.odb

.PHONY: check-floorplan
check-floorplan: $(CHECK_DB) $(BUILD)/2_3_scan.odb
	@mkdir -p $(LOGS)
	START_DB=$(BUILD)/2_3_scan.odb PLACED_DB=$(CHECK_DB) $(CHECK) 2>&1 | tee $(LOGS)/check_floorplan.log

# Each case damages the database in the check's own session; the check must
# then fail with a finding, not a crash.
FAIL_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

.PHONY: check-floorplan-fails
check-floorplan-fails: $(CHECK_DB) $(BUILD)/2_3_scan.odb
	@mkdir -p $(LOGS)
	@test -n "$(FAIL_CASES)" || { echo "no cases in tests/cases"; exit 1; }
	@for case in $(FAIL_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if START_DB=$(BUILD)/2_3_scan.odb PLACED_DB=$(CHECK_DB) DAMAGE=$$case $(CHECK) > $(LOGS)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a damaged database"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(LOGS)/$$name.log || { echo "$$name: the check stopped without a finding"; exit 1; }; \
	  grep -h "^FAIL" $(LOGS)/$$name.log | sed "s/^/$$name: /"; \
	done

# CONTINUOUS INTEGRATION
.PHONY: ci-flow
ci-flow: check-floorplan check-floorplan-fails

# CLOCK TREE, ROUTING AND FINISH
include flow/backend.mk
include flow/eco.mk

# MODEL, CASES, BENCH AND SIGN-OFF
include flow/checks.mk

SIGNOFF_CONFIG := signoff/vertex_finder.toml

.PHONY: model cases bench unit ci signoff
model:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 tools/gen_cases.py --check
	python3 tools/gen_sine_table.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Every unit bench runs, even after a failure, and writes its own log. A bench
# passes only on its exit status, which its verdict line decides.
UNIT_BUILD := $(abspath build/unit)

unit_bench = if $(2) > $(UNIT_BUILD)/$(1).log 2>&1; then echo "unit $(1): PASS"; \
             else echo "unit $(1): FAIL, see $(UNIT_BUILD)/$(1).log"; status=1; fi;

unit:
	@mkdir -p $(UNIT_BUILD); status=0; \
	$(call unit_bench,apb,$(MAKE) --no-print-directory -C tests/unit/apb BUILD=$(UNIT_BUILD)/apb FLOW_HOME=$(FLOW_HOME)) \
	$(call unit_bench,front,BUILD_DIR=$(UNIT_BUILD)/front sh tests/unit/front/run.sh) \
	$(call unit_bench,loop,BUILD_DIR=$(UNIT_BUILD)/loop sh tests/unit/loop/run.sh) \
	$(call unit_bench,fit_solver,python3 tests/unit/fit_solver/run_fit_solver.py --build $(UNIT_BUILD)/fit_solver) \
	$(call unit_bench,macro_gate,BUILD_DIR=$(UNIT_BUILD)/macro_gate sh tests/unit/macro_gate/run.sh) \
	$(call unit_bench,macro_gate_fails,BUILD_DIR=$(UNIT_BUILD)/macro_gate_fails sh tests/unit/macro_gate/fails.sh) \
	exit $$status

ci:
	scripts/ci.sh

# The sign-off feed points sit at the ends of the M7 straps. The committed
# file must equal the one written from the grid just built.
.PHONY: power-sources check-power-sources
power-sources: $(BUILD)/2_2_grid.odb
	DATABASE=$< OUTPUT=signoff/vertex_finder.sources.toml $(OPENROAD) scripts/power_sources.tcl

check-power-sources: $(BUILD)/2_2_grid.odb
	@mkdir -p $(LOGS)
	DATABASE=$< OUTPUT=$(BUILD)/sources.toml $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1
	cmp signoff/vertex_finder.sources.toml $(BUILD)/sources.toml

# Every step runs, even after a failure, and the target fails if any did.
# A flow that stops short still leaves the sign-off and the checks to report
# what is missing. An ECO is built only when one is set up.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(if $(strip $(ECO_PATCHES)),$(MAKE) --no-print-directory eco-views || status=1;) \
	scripts/signoff.sh || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD)
