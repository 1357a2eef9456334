# PROJECT CHECKS
# Targets that signoff does not measure. Each reads the stage databases in
# $(BUILD), and a later stage can be checked by naming it on the command line.
DESIGN     ?= vertex_finder
BUILD      ?= build/$(DESIGN)
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

SCAN_DB    ?= $(BUILD)/3_2_repaired.odb
SLVT_DB    ?= $(BUILD)/3_2_repaired.odb
SKEW_DB    ?= $(BUILD)/4_cts.odb
VIEWS_DIR  ?= $(BUILD)/views
VIEWS_DB   ?= $(BUILD)/6_final.odb
TOP_GDS    ?= $(VIEWS_DIR)/$(DESIGN).gds
TOP_LEF    ?= $(VIEWS_DIR)/$(DESIGN).lef
CHECKS_DIR ?= $(BUILD)/checks

# Timing reads the libraries that synthesis resolved, and extracted
# parasitics when SPEF_SLOW and SPEF_FAST are given.
CHECK_FLOW_VARS    ?= $(abspath $(BUILD)/orfs/objects/asap7/$(DESIGN)/base/vars.tcl)
CHECK_PLATFORM_DIR ?= $(abspath $(BUILD)/platform)
CHECK_SDC          ?= $(abspath constraints/$(DESIGN).sdc)
CHECK_OPENROAD     := timeout 1800 openroad -exit -no_init -threads 1
VIEWS_ENV           = FLOW_VARS=$(CHECK_FLOW_VARS) PLATFORM_DIR=$(CHECK_PLATFORM_DIR)
SKEW_ENV            = FLOW_VARS=$(CHECK_FLOW_VARS) PLATFORM_DIR=$(CHECK_PLATFORM_DIR) SDC_FILE=$(CHECK_SDC) \
                      $(if $(SPEF_SLOW),SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST)))

# A check's log must end with its verdict line, so a crash is never read as
# a pass.
check_log = @mkdir -p $(CHECKS_DIR); $(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log; \
	grep -q "^$(3): PASS" $(CHECKS_DIR)/$(1).log

.PHONY: check-scan check-reset-x check-slvt check-skew check-top-layer check-views checks check-figures

check-scan: $(SCAN_DB)
	$(call check_log,scan,timeout 1800 scripts/scan_shift_sim $(SCAN_DB) --work $(CHECKS_DIR)/scan,scan_shift_sim)

check-reset-x:
	$(call check_log,reset_x,timeout 900 scripts/four_state_reset_sim --work $(CHECKS_DIR)/reset_x,four_state_reset_sim)

check-slvt: $(SLVT_DB)
	$(call check_log,slvt,DB=$(SLVT_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl,slvt_share)

check-skew: $(SKEW_DB)
	$(call check_log,skew,DB=$(SKEW_DB) $(SKEW_ENV) $(CHECK_OPENROAD) scripts/clock_skew.tcl,clock_skew)

# The views are not built from here: a missing view fails the check.
check-top-layer:
	$(call check_log,top_layer,timeout 900 $(PYTHON_EXE) scripts/top_layer.py --gds $(TOP_GDS) --lef $(TOP_LEF),top_layer)

# Figures of the targets table that no other check prints: port slack by
# interface, pin edges, keep-out and corridor, scan and clock gating, from
# the final database with its extracted wires.
FIGURES_DB        ?= $(BUILD)/6_final.odb
FIGURES_SPEF_SLOW ?= $(BUILD)/6_final_slow.spef
FIGURES_SPEF_FAST ?= $(BUILD)/6_final_fast.spef

check-figures:
	$(call check_log,figures,DB=$(FIGURES_DB) FLOW_VARS=$(CHECK_FLOW_VARS) SDC_FILE=$(CHECK_SDC) \
	    SPEF_SLOW=$(abspath $(FIGURES_SPEF_SLOW)) SPEF_FAST=$(abspath $(FIGURES_SPEF_FAST)) \
	    $(CHECK_OPENROAD) scripts/target_figures.tcl,target_figures)

# Each hand-off view is read by the tool that the chip uses for it, against
# the final database. Missing views fail the check, so nothing is built here.
check-views:
	$(call check_log,views,$(VIEWS_ENV) timeout 3600 $(PYTHON_EXE) scripts/view_readback.py --views $(VIEWS_DIR) \
	    --database $(VIEWS_DB) --work $(CHECKS_DIR)/views,view_readback)

checks: check-scan check-reset-x check-slvt check-skew check-top-layer check-views check-figures

# HOLD BY ENDPOINT CLASS
# Hold endpoints under the repair margin and hold buffers, by the class of
# pin that they end on, before and after the tree stage's hold repair.
HOLD_DBS ?= $(BUILD)/4_1_tree.odb $(BUILD)/4_cts.odb

.PHONY: report-hold
report-hold:
	@mkdir -p $(CHECKS_DIR)
	@$(foreach db,$(HOLD_DBS),\
	  DB=$(db) $(SKEW_ENV) $(CHECK_OPENROAD) scripts/hold_classes.tcl 2>&1 | tee $(CHECKS_DIR)/hold_$(basename $(notdir $(db))).log | grep -A7 "^hold_classes:"; \
	  grep -q "^hold_classes: done" $(CHECKS_DIR)/hold_$(basename $(notdir $(db))).log;)

# CELLS BY UNIT
# Every cell of the final database in the row of its unit or kind. The
# database is not a prerequisite, so this never starts a build.
CELLS_DB ?= $(BUILD)/6_final.odb

.PHONY: report-cells
report-cells:
	@mkdir -p $(CHECKS_DIR)
	@DB=$(CELLS_DB) $(CHECK_OPENROAD) scripts/cells_by_unit.tcl 2>&1 | tee $(CHECKS_DIR)/cells_by_unit.log | sed -n '/^cells_by_unit:/,$$p'; \
	  grep -q "^cells_by_unit: done" $(CHECKS_DIR)/cells_by_unit.log

# NEGATIVE TESTS
# Every case in tests/cases is a bad input for one check, named after the
# check. The check must stop on it with its own FAIL line.
CASES     := $(CHECKS_DIR)/cases
OWN_CASES := $(sort $(wildcard tests/cases/reset_x_*.py tests/cases/top_layer_*.py tests/cases/top_layer_*.lef \
                               tests/cases/slvt_*.tcl tests/cases/skew_*.tcl tests/cases/scan_*.tcl \
                               tests/cases/view_readback_*.py tests/cases/figures_*.tcl))

define case_command
$(if $(filter tests/cases/reset_x_%,$(1)),\
  rtl=$$(grep -o 'rtl/[a-z_]*\.sv' $(1) | head -n 1) && \
  python3 $(1) $(CASES)/$$(basename $$rtl) && \
  timeout 900 scripts/four_state_reset_sim --replace $(CASES)/$$(basename $$rtl) --work $(CASES)/reset_x,\
$(if $(filter tests/cases/top_layer_%.py,$(1)),\
  $(PYTHON_EXE) $(1) $(CASES)/$(notdir $(1:.py=.gds)) && \
  timeout 900 $(PYTHON_EXE) scripts/top_layer.py --gds $(CASES)/$(notdir $(1:.py=.gds)),\
$(if $(filter tests/cases/top_layer_%.lef,$(1)),\
  timeout 900 $(PYTHON_EXE) scripts/top_layer.py --lef $(1),\
$(if $(filter tests/cases/slvt_%,$(1)),\
  DB=$(SLVT_DB) DAMAGE=$(1) $(CHECK_OPENROAD) scripts/slvt_share.tcl,\
$(if $(filter tests/cases/skew_%,$(1)),\
  DB=$(SKEW_DB) DAMAGE=$(1) $(SKEW_ENV) $(CHECK_OPENROAD) scripts/clock_skew.tcl,\
$(if $(filter tests/cases/figures_%,$(1)),\
  DB=$(FIGURES_DB) DAMAGE=$(abspath $(1)) FLOW_VARS=$(CHECK_FLOW_VARS) SDC_FILE=$(CHECK_SDC) \
      SPEF_SLOW=$(abspath $(FIGURES_SPEF_SLOW)) SPEF_FAST=$(abspath $(FIGURES_SPEF_FAST)) \
      $(CHECK_OPENROAD) scripts/target_figures.tcl,\
$(if $(filter tests/cases/view_readback_%,$(1)),\
  $(PYTHON_EXE) $(1) $(VIEWS_DIR) $(CASES)/$(notdir $(1:.py=)) && \
  $(VIEWS_ENV) timeout 3600 $(PYTHON_EXE) scripts/view_readback.py --views $(CASES)/$(notdir $(1:.py=)) \
      --database $(VIEWS_DB) --work $(CASES)/$(notdir $(1:.py=))_work,\
  timeout 1800 scripts/scan_shift_sim $(SCAN_DB) --damage $(1) --work $(CASES)/scan)))))))
endef

.PHONY: check-own-fails
check-own-fails:
	@mkdir -p $(CASES)
	@test -n "$(OWN_CASES)" || { echo "no cases in tests/cases"; exit 1; }
	@$(foreach case,$(OWN_CASES),\
	  name=$(basename $(notdir $(case))); \
	  if ( $(call case_command,$(case)) ) > $(CASES)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q ": FAIL " $(CASES)/$$name.log || { echo "$$name: the check stopped without a finding"; exit 1; }; \
	  echo "$$name: $$(grep -h ': FAIL ' $(CASES)/$$name.log | head -n 1)";)
