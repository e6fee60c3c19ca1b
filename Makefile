# Argentino-OCE build
#
# Each stage keeps a SHA-256 of its inputs beside its output and runs again only when that changes,
# since the checkout is laid anew and file dates say nothing.

SHELL := /bin/bash
BUILD := build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
export TMPDIR ?= /tmp

PLATFORM := flow/platform.tcl
SYNTH_INPUTS := $(RTL) flow/synth.tcl $(PLATFORM)
FLOORPLAN_INPUTS := $(BUILD)/synth.sha256 flow/floorplan.tcl flow/pdn.tcl flow/rules.tcl flow/oce_func.sdc $(PLATFORM)
PLACE_INPUTS := $(BUILD)/floorplan.sha256 flow/place.tcl flow/rules.tcl flow/oce_func.sdc $(PLATFORM)
SCAN_INPUTS := $(BUILD)/place.sha256 flow/scan.tcl flow/oce_func.sdc $(PLATFORM)
CTS_INPUTS := $(BUILD)/scan.sha256 flow/cts.tcl flow/oce_func.sdc $(PLATFORM)
GRT_INPUTS := $(BUILD)/cts.sha256 flow/grt.tcl flow/rules.tcl flow/oce_func.sdc $(PLATFORM)
TRUNK_INPUTS := $(BUILD)/grt.sha256 flow/trunk.sh flow/trunk_route.tcl flow/trunk_hold.tcl flow/rules.tcl \
  checks/rules_report.tcl $(PLATFORM)
ROUTE_INPUTS := $(BUILD)/trunk.sha256 flow/route.tcl flow/trunk_hold.tcl flow/rules.tcl $(PLATFORM)
ECO_INPUTS := $(BUILD)/route.sha256 flow/eco.tcl flow/eco_mend.tcl flow/trunk_hold.tcl flow/rules.tcl flow/oce_func.sdc $(PLATFORM)
ECO2_INPUTS := $(BUILD)/eco.sha256 flow/eco.tcl flow/eco_mend.tcl flow/trunk_hold.tcl flow/rules.tcl flow/oce_func.sdc $(PLATFORM)
REROUTE_INPUTS := $(BUILD)/eco2.sha256 flow/reroute.sh flow/reroute_pins.txt flow/reroute.tcl flow/rules.tcl $(PLATFORM)
MEND_INPUTS := $(BUILD)/reroute.sha256 $(BUILD)/eco2.sha256 flow/mend.sh flow/mend_restore.tcl flow/trunk_hold.tcl \
  flow/reroute.sh flow/reroute_pins.txt flow/reroute.tcl checks/rules_report.tcl flow/rules.tcl $(PLATFORM)
ECO4_INPUTS := $(BUILD)/mend.sha256 flow/eco_vt.tcl flow/oce_func_margin.sdc $(PLATFORM)
ECO5_INPUTS := $(BUILD)/eco4.sha256 flow/eco5.sh flow/eco_skew.tcl flow/oce_func_margin.sdc flow/reroute.sh \
  flow/reroute_pins.txt flow/reroute.tcl checks/rules_report.tcl flow/rules.tcl $(PLATFORM)
FINAL_INPUTS := $(BUILD)/eco5.sha256 flow/final.tcl $(PLATFORM)
GDS_INPUTS := $(BUILD)/final.sha256 flow/gds.py

# run_stage NAME, INPUTS, OUTPUT, COMMAND
define run_stage
	@mkdir -p $(BUILD)
	@hash=$$( { echo "$(2)"; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(BUILD)/$(1).sha256; \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  if $(4) > $(BUILD)/$(1).log 2>&1; then \
	    echo $$hash > $(BUILD)/$(1).sha256; \
	  else \
	    tail -30 $(BUILD)/$(1).log; exit 1; \
	  fi; \
	fi
endef

.PHONY: all synth floorplan place scan cts grt trunk route eco eco2 reroute mend eco4 eco5 final gds picture signoff ci-flow check-floorplan

all: place

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(BUILD)/synth/synth.v,OCE_RTL="$(RTL)" nice yosys -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/2_floorplan.odb,nice openroad -no_init -exit flow/floorplan.tcl)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(BUILD)/3_place.odb,nice openroad -no_init -exit flow/place.tcl)

scan: place
	$(call run_stage,scan,$(SCAN_INPUTS),$(BUILD)/3_scan.odb,nice openroad -no_init -exit flow/scan.tcl)

cts: scan
	$(call run_stage,cts,$(CTS_INPUTS),$(BUILD)/4_cts.odb,nice openroad -no_init -exit flow/cts.tcl)

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(BUILD)/5_global.odb,nice openroad -no_init -exit flow/grt.tcl)

# The clock trunk nets detail-routed alone, before every other net (flow/trunk.sh)
trunk: grt
	$(call run_stage,trunk,$(TRUNK_INPUTS),$(BUILD)/5_trunk.odb,bash flow/trunk.sh)

# Every other net detail-routed, with the trunk wires held fixed
route: trunk
	$(call run_stage,route,$(ROUTE_INPUTS),$(BUILD)/5_route.odb,MALLOC_ARENA_MAX=8 nice openroad -no_init -exit flow/route.tcl)

# Setup and hold repair on the routed database; every signal net but the held clock trunk is then
# routed again from its global route (flow/eco.tcl)
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(BUILD)/5_eco.odb,OCE_ECO_ROUTE_END_ITER=30 MALLOC_ARENA_MAX=8 nice openroad -no_init -exit flow/eco.tcl)

# A second round on the ECO's own database: the first round's repair times the nets that it
# changes on placement estimates, and the second sees them extracted
eco2: eco
	$(call run_stage,eco2,$(ECO2_INPUTS),$(BUILD)/5_eco2.odb,OCE_ECO_IN=$(BUILD)/5_eco.odb OCE_ECO_OUT=$(BUILD)/5_eco2.odb OCE_ECO_ROUTE_END_ITER=30 MALLOC_ARENA_MAX=8 nice openroad -no_init -exit flow/eco.tcl)

# The detailed router once more with no net held, so that it sees and repairs what it could not
# see beside the held trunk wires: every signal net but the trunk nets routed again from its
# global route (flow/reroute.sh)
reroute: eco2
	$(call run_stage,reroute,$(REROUTE_INPUTS),$(BUILD)/5_reroute.odb,bash flow/reroute.sh $(BUILD)/5_eco2.odb $(BUILD)/5_reroute.odb $(BUILD)/reroute full)

# Trunk nets that the reroute laid below M6 put back as before it, with the nets beside them
# routed again (flow/mend.sh)
mend: reroute
	$(call run_stage,mend,$(MEND_INPUTS),$(BUILD)/5_mend.odb,bash flow/mend.sh)

eco4: mend
	$(call run_stage,eco4,$(ECO4_INPUTS),$(BUILD)/5_eco4.odb,nice openroad -no_init -exit flow/eco_vt.tcl)

# Clock gates in front of failing setup endpoints delayed by buffers, slew and hold repair, and
# the changed nets routed in incremental sessions (flow/eco5.sh)
eco5: eco4
	$(call run_stage,eco5,$(ECO5_INPUTS),$(BUILD)/5_eco5.odb,bash flow/eco5.sh)

final: eco5
	$(call run_stage,final,$(FINAL_INPUTS),$(BUILD)/6_final.odb,nice openroad -no_init -exit flow/final.tcl)

gds: final
	$(call run_stage,gds,$(GDS_INPUTS),$(BUILD)/6_final.gds,nice $(PYTHON_EXE) flow/gds.py)

# Layout picture of the final database, for the run records
picture: gds
	nice $(PYTHON_EXE) flow/picture.py $(BUILD)/6_final.def $(BUILD)/6_final.png

# The whole sign-off: every check of the sign-off command in both modes and every corner, then
# the project's own checks of what it does not measure. Each part runs, and make fails at the end
# if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv. Eight jobs leave memory
# for the timing and layout sessions on the full design, each of which loads every instance.
signoff: gds
	@failed=""; \
	signoff run signoff/oce.toml -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in checks rules-report "scan-shift NETLIST=build/flow/6_final.v" clock-tree views; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Hand-off views of the final database (checks/views.mk)
views: gds

# Through global placement, failing on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unconnected supply
ci-flow: floorplan
	@echo "ci-flow: global placement, log in $(BUILD)/ci_flow.log"
	@OCE_STOP_AFTER=global nice openroad -no_init -exit flow/place.tcl > $(BUILD)/ci_flow.log 2>&1 \
	  || { tail -30 $(BUILD)/ci_flow.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(BUILD)/floorplan.log $(BUILD)/ci_flow.log; then \
	  echo "ci-flow: the constraints name objects that do not exist"; exit 1; fi
	@OCE_DB=$(BUILD)/place/3_global.odb nice openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan: place
	@OCE_DB=$(BUILD)/3_place.odb nice openroad -no_init -exit flow/check_floorplan.tcl

-include model/murphi/model.mk
include checks/checks.mk checks/scan.mk checks/clock.mk checks/views.mk

# Function checks of the sign-off command, on the RTL
.PHONY: bench mutants model-test early ci
bench:
	signoff run signoff/oce.toml --only lock,design,bench -j 8 --out build/signoff/bench

mutants:
	signoff run signoff/oce.toml --only mutants -j 8 --out build/signoff/mutants

model-test:
	python3 model/test_model.py

# Workload run at four or five walkers (make rate-w5)
# The bench may not override the design's parameters, so the top is compiled from a copy whose
# default WALKERS is changed. Options and run arguments are the sign-off bench's for that run,
# with the clock gate model of the netlist simulations.
RATE_SEED ?= 1
RATE_BENCH := tb/oce_model_pkg.sv tb/oce_tb.sv

.PHONY: rate-w4 rate-w5
rate-w4 rate-w5: rate-w%:
	@mkdir -p build/rate-w$*
	@sed "s/parameter int WALKERS = 4$$/parameter int WALKERS = $*/" rtl/oce.sv > build/rate-w$*/oce.sv
	@grep -q "parameter int WALKERS = $*$$" build/rate-w$*/oce.sv || { echo "$@: WALKERS not set in the top"; exit 1; }
	@echo "$@: building, log in build/rate-w$*/build.log"
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir build/rate-w$*/obj --cc --main --exe \
	  --prefix Vbench --top-module oce_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
	  sram/*.sv checks/scan_shift_icg.v $(filter-out rtl/oce.sv,$(RTL)) build/rate-w$*/oce.sv $(RATE_BENCH) \
	  > build/rate-w$*/build.log 2>&1 \
	  && $(MAKE) -s -C build/rate-w$*/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> build/rate-w$*/build.log 2>&1 \
	  || { tail -30 build/rate-w$*/build.log; echo "$@: build failed"; exit 1; }
	@log=build/rate-w$*/run.log; \
	timeout 300 build/rate-w$*/obj/bench +verilator+seed+1 +test=workload +seed=$(RATE_SEED) +period_ns=1.25 \
	  > $$log 2>&1; status=$$?; \
	grep -E "^(workload|FIGURE|BENCH)" $$log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" != "BENCH PASS" ] \
	  || grep -Eq "BENCH FAIL|%Error|Assertion failed" $$log; then \
	  tail -20 $$log; echo "$@: workload run failed (exit $$status), log in $$log"; exit 1; fi; \
	grep -q "^FIGURE walker_cycles_per_query " $$log || { echo "$@: no walker_cycles_per_query figure"; exit 1; }; \
	grep -q ", $* walkers$$" $$log || { echo "$@: the design does not report $* walkers"; exit 1; }

# Constraints and taps on the globally placed database
early: ci-flow
	signoff run signoff/oce.toml --early $(BUILD)/place/3_global.odb -j 8

# The test command of the README, run by CI on every landing
# The RTL checks and the flow through global placement share nothing, so they run side by side.
# The RTL checks' output follows the flow's, and make fails if either part failed.
ci: model-test check-ahb-reset-x
	@mkdir -p build
	@signoff run signoff/oce.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci \
	  > build/ci_rtl.log 2>&1 & rtl=$$!; \
	status=0; $(MAKE) --no-print-directory early || status=1; \
	wait $$rtl || status=1; \
	cat build/ci_rtl.log; \
	exit $$status
