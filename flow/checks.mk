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
FIGURES_VIEWS_SDC ?= $(VIEWS_DIR)/$(DESIGN)_func.sdc

check-figures:
	$(call check_log,figures,DB=$(FIGURES_DB) FLOW_VARS=$(CHECK_FLOW_VARS) SDC_FILE=$(CHECK_SDC) \
	    SPEF_SLOW=$(abspath $(FIGURES_SPEF_SLOW)) SPEF_FAST=$(abspath $(FIGURES_SPEF_FAST)) \
	    VIEWS_SDC=$(abspath $(FIGURES_VIEWS_SDC)) $(CHECK_OPENROAD) scripts/target_figures.tcl,target_figures)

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

# CLOCK TREE
# Arrivals by unit and leaf, the tree cells to the earliest and the latest
# register, the register files' hook-ups, clock-pin slew, and the hold
# endpoints under the repair margin by launching and capturing leaf.
CLOCK_DB ?= $(BUILD)/4_1_tree.odb

.PHONY: report-clock-tree
report-clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@DB=$(CLOCK_DB) $(SKEW_ENV) $(CHECK_OPENROAD) scripts/clock_tree_report.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/clock_tree_$(basename $(notdir $(CLOCK_DB))).log | sed -n '/^clock_tree_report:/,$$p'; \
	  grep -q "^clock_tree_report: done" $(CHECKS_DIR)/clock_tree_$(basename $(notdir $(CLOCK_DB))).log

# CELLS BY UNIT
# Every cell of the final database in the row of its unit or kind. The
# database is not a prerequisite, so this never starts a build.
CELLS_DB ?= $(BUILD)/6_final.odb

.PHONY: report-cells
report-cells:
	@mkdir -p $(CHECKS_DIR)
	@DB=$(CELLS_DB) $(CHECK_OPENROAD) scripts/cells_by_unit.tcl 2>&1 | tee $(CHECKS_DIR)/cells_by_unit.log | sed -n '/^cells_by_unit:/,$$p'; \
	  grep -q "^cells_by_unit: done" $(CHECKS_DIR)/cells_by_unit.log

# POWER BY UNIT AND KIND
# The cell table again, with the power of a sign-off folder split by unit and
# kind and the duty of every register-file port. The total must equal the
# folder's power_mw.
POWER_DB  ?= $(CELLS_DB)
POWER_RUN ?= build/signoff/$(DESIGN)

.PHONY: report-power
report-power:
	@mkdir -p $(CHECKS_DIR)
	@DB=$(POWER_DB) POWER_DIR=$(abspath $(POWER_RUN)) $(CHECK_OPENROAD) scripts/cells_by_unit.tcl 2>&1 | tee $(CHECKS_DIR)/power_by_unit.log | sed -n '/^cells_by_unit:/,$$p'; \
	  grep -q "^cells_by_unit: done" $(CHECKS_DIR)/power_by_unit.log

# NEGATIVE TESTS
# Every case in tests/cases is a bad input for one check, named after the
# check. The check must stop on it with its own FAIL line.
CASES     := $(CHECKS_DIR)/cases
OWN_CASES := $(sort $(wildcard tests/cases/reset_x_*.py tests/cases/top_layer_*.py tests/cases/top_layer_*.lef \
                               tests/cases/slvt_*.tcl tests/cases/skew_*.tcl tests/cases/scan_*.tcl \
                               tests/cases/view_readback_*.py tests/cases/figures_*.tcl tests/cases/figures_*.sdc \
                               tests/cases/power_*.py))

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
  DB=$(FIGURES_DB) FLOW_VARS=$(CHECK_FLOW_VARS) SDC_FILE=$(CHECK_SDC) \
      SPEF_SLOW=$(abspath $(FIGURES_SPEF_SLOW)) SPEF_FAST=$(abspath $(FIGURES_SPEF_FAST)) \
      $(if $(filter %.sdc,$(1)),VIEWS_SDC=$(abspath $(1)),DAMAGE=$(abspath $(1)) VIEWS_SDC=$(abspath $(FIGURES_VIEWS_SDC))) \
      $(CHECK_OPENROAD) scripts/target_figures.tcl,\
$(if $(filter tests/cases/power_%,$(1)),\
  $(PYTHON_EXE) $(1) $(POWER_RUN) $(CASES)/$(notdir $(1:.py=)) && \
  DB=$(POWER_DB) POWER_DIR=$(abspath $(CASES)/$(notdir $(1:.py=))) $(CHECK_OPENROAD) scripts/cells_by_unit.tcl,\
$(if $(filter tests/cases/view_readback_%,$(1)),\
  $(PYTHON_EXE) $(1) $(VIEWS_DIR) $(CASES)/$(notdir $(1:.py=)) && \
  $(VIEWS_ENV) timeout 3600 $(PYTHON_EXE) scripts/view_readback.py --views $(CASES)/$(notdir $(1:.py=)) \
      --database $(VIEWS_DB) --work $(CASES)/$(notdir $(1:.py=))_work,\
  timeout 1800 scripts/scan_shift_sim $(SCAN_DB) --damage $(1) --work $(CASES)/scan))))))))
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

# OWN BENCHES ON THE RTL
# A bench here builds with Verilator from the RTL in a folder, the clock-gate
# model and the register-file models, and runs from its build folder.
BENCH_MODELS := tests/unit/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.v))
# The RTL is listed by the shell, since a case's copy is made in the same recipe.
bench_rtl     = $(1)/$(DESIGN)_pkg.sv $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$')

# 1 the RTL folder, 2 the build folder, 3 the bench's top, 4 its plusargs
define rtl_bench
	@mkdir -p $(2)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(3) \
	    --Mdir $(2) -o $(3) $(BENCH_MODELS) $(call bench_rtl,$(1)) \
	    tb/$(3).sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	(cd $(2) && timeout 300 ./$(3) $(4) > run.log 2>&1) || true
	grep -h "BENCH" $(2)/run.log || true
endef

# A run passes on its BENCH PASS line with no error line before it.
bench_passed = grep -qx "BENCH PASS" $(1) && ! grep -q "^ERROR\|BENCH FAIL\|%Error" $(1)

# 1 the bench's name, 2 the build folder, 3 the bench's top, 4 its plusargs
define rtl_bench_passes
	$(call rtl_bench,rtl,$(2),$(3),$(4))
	@if $(call bench_passed,$(2)/run.log); then \
	  echo "$(1): PASS"; \
	else \
	  echo "$(1): FAIL, see $(2)/run.log"; exit 1; \
	fi
endef

# 1 the case's name, 2 its patch, 3 the build folder, 4 the bench's top, 5 its
# plusargs, 6 the pattern of the error lines that count as a finding. A build
# error must not count as the expected failure, so the bench has to run and
# report such a line.
define rtl_bench_fails
	rm -rf $(3)
	@mkdir -p $(3)
	cp -r rtl $(3)/rtl
	patch -p1 -d $(3) --no-backup-if-mismatch < $(2)
	$(call rtl_bench,$(3)/rtl,$(3)/bench,$(4),$(5))
	@if $(call bench_passed,$(3)/bench/run.log); then \
	  echo "$(1): the bench passed the patched RTL"; exit 1; \
	fi
	@grep -q "^ERROR: $(6)" $(3)/bench/run.log || \
	  { echo "$(1): the bench stopped without a finding"; exit 1; }
	@grep -m 3 "^ERROR" $(3)/bench/run.log | sed "s/^/$(1): /"
endef

# COUNTER LIMITS
# The bench preloads DROPPED and SPLIT near the top by a write into the RTL's
# registers, which the netlists and the mutant runs do not have, so it runs
# here on the RTL alone. With the wrapping counters of release 1.0.1 put back
# by the case patch, it must fail.
COUNTER_CASE    := tests/cases/counter_limits_wrap.patch
COUNTER_FINDING := .*\(DROPPED\|SPLIT\) reads

.PHONY: check-counters check-counters-fails
check-counters:
	$(call rtl_bench_passes,counter_limits,$(CHECKS_DIR)/counters,counter_limits_tb,)

check-counters-fails:
	$(call rtl_bench_fails,counter_limits_wrap,$(COUNTER_CASE),$(CHECKS_DIR)/counters_wrap,counter_limits_tb,,$(COUNTER_FINDING))

# STATUS AFTER BOTH RESETS
# The design's bench with the case reset_status, which also runs as an extra
# bench in the sign-off's coverage and mutant runs. With the status request
# set instead of cleared in a core reset, a transfer that no event started
# brings back the counts that an APB reset cleared, and it must fail on a
# read of EVENTS (0x040), DROPPED (0x044) or SPLIT (0x048).
STATUS_ARGS    := +test=reset_status +cases=$(abspath tests/cases)
STATUS_FAULT   := status_request_set_in_reset
STATUS_FINDING := record [0-9]*: read of 04[048] gave

.PHONY: check-status-reset check-status-reset-fails
check-status-reset:
	$(call rtl_bench_passes,status_reset,$(CHECKS_DIR)/status_reset,vertex_finder_tb,$(STATUS_ARGS))

check-status-reset-fails:
	$(call rtl_bench_fails,$(STATUS_FAULT),tests/cases/$(STATUS_FAULT).patch,$(CHECKS_DIR)/$(STATUS_FAULT),vertex_finder_tb,$(STATUS_ARGS),$(STATUS_FINDING))
