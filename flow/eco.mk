# RELEASE 1.1 ECO
# The change is a patch on a copy of the sources, and the layout is the
# routed 1.0.1 database with the new logic put in. The frozen design in
# $(BUILD) is built by the rules above and is only read from here.
ifeq ($(RELEASE_ECO),)
ECO_BUILD  := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/$(DESIGN)_1.1_*.patch))
ECO_TREES  := rtl tb model tools tests
BASE_STAMPS := $(STAMPS)
STAMPS := $(ECO_BUILD)/stamps

# PATCHED SOURCES
$(eval $(call stamp,eco_source,$(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f -not -name '*.pyc')),$(ECO_TREES)))
$(ECO_SOURCE)/patched: $(STAMPS)/eco_source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  (cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $$patch) || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

# SYNTHESIS OF THE PATCHED RTL
# The same rules and settings as the frozen design's, in the ECO's folder.
# The sub-make decides by its own stamps whether anything is built.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl RELEASE_ECO=1

$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/patched FORCE
	$(ECO_MAKE) synth

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/1_synth.v

# NETLIST CHANGES
ECO_PLATFORM := $(ECO_BUILD)/platform
ECO_LEFS     := $(addprefix $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_32x46.lef)
ECO_LIBERTY   = $(filter-out %SRAM%,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*))

$(eval $(call stamp,eco_patch,flow/eco_patch.py $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.v,))
$(ECO_BUILD)/eco_patch.tcl: $(STAMPS)/eco_patch
	python3 flow/eco_patch.py --frozen $(BUILD)/1_synth.v --patched $(ECO_BUILD)/1_synth.v \
	    --layout $(BUILD)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	    --tcl $@ --report $(ECO_BUILD)/eco_patch.rpt --work $(ECO_BUILD)/eco_patch

# PLACEMENT AND ROUTING
# Both stages run in the ECO's folder, on its platform and variables. The
# first puts the new logic into the frozen layout and routes it globally, the
# second routes it in detail.
ECO_ENV   = BUILD_DIR=$(abspath $(ECO_BUILD)) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) \
            FLOW_VARS=$(abspath $(ECO_BUILD)/orfs/objects/asap7/$(DESIGN)/base/vars.tcl) \
            ECO_BASE_DIR=$(abspath $(BUILD))
# The detailed router can stop with DRT-1231 on a pin of an untouched cell.
# The pins that it names are added to a list, and both stages run again with
# the wires of those pins' nets destroyed too, in new sessions, since a retry
# in the same session keeps the router's old view. The list starts from the
# pins that earlier runs named (run 020), to spare the attempts that would
# find them again.
ECO_ATTEMPTS := 5
ECO_UNROUTE  := eco/$(DESIGN)_1.1_unroute.txt

$(eval $(call stamp,eco_route,$(ECO_BUILD)/eco_patch.tcl $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef \
                              $(BUILD)/6_final_fast.spef flow/eco_change.tcl flow/eco_route.tcl $(ECO_UNROUTE) \
                              $(STAGE_COMMON),$(THREADS) $(ROUTE_THREADS) $(ECO_ATTEMPTS)))
$(ECO_BUILD)/5_3_eco.odb: $(STAMPS)/eco_route
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	rm -f $@
	cp $(ECO_UNROUTE) $(ECO_BUILD)/eco_unroute.txt
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  $(ECO_ENV) ECO_UNROUTE=$(abspath $(ECO_BUILD))/eco_unroute.txt $(OPENROAD) flow/eco_change.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/5_3_eco_change_$$attempt.log || exit 1; \
	  $(ECO_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/5_3_eco_route_$$attempt.log && break; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(ECO_BUILD)/logs/5_3_eco_route_$$attempt.log >> $(ECO_BUILD)/eco_unroute.txt; \
	  grep -q "DRT-1231" $(ECO_BUILD)/logs/5_3_eco_route_$$attempt.log || exit 1; \
	  echo "eco: attempt $$attempt stopped on DRT-1231, $$(wc -l < $(ECO_BUILD)/eco_unroute.txt) pins listed"; \
	done
	test -f $@

# FROZEN EXCEPTIONS
# The cells that the ECO removed are written for the sign-off's frozen table.
# Its placement item does not count fillers, so those that gave way to the
# new cells are not listed. The committed list must equal the one written
# from the stage just run.
ECO_EXCEPT := signoff/$(DESIGN)_eco.except.toml

define eco_except
	{ echo "# Written by 'make eco-except' from $(ECO_BUILD)/5_3_eco.changes."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  awk '$$1 == "removed" { printf "  \"%s\",\n", $$2 }' $(ECO_BUILD)/5_3_eco.changes; \
	  echo "]"; } > $(1)
endef

.PHONY: eco-except check-eco-except
eco-except: $(ECO_BUILD)/5_3_eco.odb
	$(call eco_except,$(ECO_EXCEPT))

check-eco-except: $(ECO_BUILD)/5_3_eco.odb
	$(call eco_except,$(ECO_BUILD)/except.toml)
	cmp $(ECO_EXCEPT) $(ECO_BUILD)/except.toml

# COUNTER LIMITS
# The counters are preloaded near the top by a write into the RTL's
# registers, which the netlists and signoff's mutant runs do not have, so
# this bench runs here on the patched RTL. On the frozen RTL it must fail.
COUNTER_MODELS := tests/unit/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.v))
counter_rtl     = $(1)/vertex_finder_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

define counter_bench
	@mkdir -p $(2)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module counter_limits_tb \
	    --Mdir $(2) -o counter_limits_tb $(COUNTER_MODELS) $(call counter_rtl,$(1)) \
	    $(ECO_SOURCE)/tb/counter_limits_tb.sv > $(2)/build.log 2>&1
	(cd $(2) && timeout 300 ./counter_limits_tb > run.log 2>&1) || true
	grep -h "BENCH" $(2)/run.log
endef

# A run passes on its BENCH PASS line with no error line before it.
bench_passed = grep -qx "BENCH PASS" $(1) && ! grep -q "^ERROR\|BENCH FAIL\|%Error" $(1)

.PHONY: check-eco-counters check-eco-counters-fails
check-eco-counters: $(ECO_SOURCE)/patched
	$(call counter_bench,$(ECO_SOURCE)/rtl,$(ECO_BUILD)/checks/counters)
	@if $(call bench_passed,$(ECO_BUILD)/checks/counters/run.log); then \
	  echo "eco_counters: PASS"; \
	else \
	  echo "eco_counters: FAIL, see $(ECO_BUILD)/checks/counters/run.log"; exit 1; \
	fi

check-eco-counters-fails: $(ECO_SOURCE)/patched
	$(call counter_bench,rtl,$(ECO_BUILD)/checks/counters_frozen)
	@if $(call bench_passed,$(ECO_BUILD)/checks/counters_frozen/run.log); then \
	  echo "eco_counters: the bench passed the frozen RTL"; exit 1; \
	fi
	@grep -m 3 "^ERROR" $(ECO_BUILD)/checks/counters_frozen/run.log

# PICTURE
# Where the ECO's cells went, for runs/img/, where the picture is committed.
.PHONY: eco-image
eco-image: eco-final
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) $(OPENROAD) flow/eco_picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_picture.log
	klayout -b -r flow/image.py -rd boxes=$(ECO_BUILD)/reports/eco_cells.boxes \
	    -rd image=$(ECO_BUILD)/reports/eco_cells.png -rd width=$(IMAGE_WIDTH)
	cp $(ECO_BUILD)/reports/eco_cells.png $(PICTURE_DIR)/eco_cells.png

# FINISH AND VIEWS
# The frozen design's rules, run in the ECO's folder from its routed database.
.PHONY: eco-route eco-final eco-views
eco-route: $(ECO_BUILD)/5_3_eco.odb

eco-final: eco-route
	$(ECO_MAKE) final

eco-views: eco-final
	$(ECO_MAKE) views

STAMPS := $(BASE_STAMPS)
endif
