# Project checks of the limits that the sign-off command does not measure

CHECKS_DIR := build/checks
CHECKS_DB ?= build/flow/6_final.odb
CHECKS_FLOORPLAN_DB ?= build/flow/2_floorplan.odb
CHECKS_NETLIST ?= build/flow/6_final.v

# Self-test inputs
# Any placed or later database serves the rules report, for example build/flow/4_cts.odb.
CHECKS_SELFTEST_DB ?= build/flow/3_place.odb
CHECKS_ROUTED_DB ?= build/flow/6_final.odb
CHECKS_SELFTEST_NETLIST ?= build/flow/synth/synth.v
CHECKS_SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECKS_AHB_BAD_RTL := tests/cases/oce_ahb_unknown_pending.sv

.PHONY: checks check-slvt-share check-utilization check-reset-x check-ahb-reset-x checks-selftest

checks: check-slvt-share check-utilization check-reset-x check-ahb-reset-x

# check_input NAME, FILE
define check_input
	@mkdir -p $(CHECKS_DIR) $(CHECKS_SELFTEST_DIR)
	@test -f $(2) || { echo "$(1): no input $(2)"; exit 1; }
endef

# run_check NAME, REPORT, VERDICT, COMMAND
define run_check
	@$(4) > $(2) 2>&1; status=$$?; grep -v "^\(OpenROAD\|Features\|This program\|Components\)" $(2); \
	  if [ $$status -ne 0 ] || ! grep -q "$(3)" $(2); then echo "$(1): FAIL, report in $(2)"; exit 1; fi
endef

check-slvt-share:
	$(call check_input,$@,$(CHECKS_DB))
	$(call run_check,$@,$(CHECKS_DIR)/slvt_share.txt,^slvt_share: pass,OCE_DB=$(CHECKS_DB) nice openroad -no_init -exit checks/slvt_share.tcl)

check-utilization:
	$(call check_input,$@,$(CHECKS_FLOORPLAN_DB))
	$(call run_check,$@,$(CHECKS_DIR)/utilization.txt,^utilization: pass,OCE_DB=$(CHECKS_FLOORPLAN_DB) nice openroad -no_init -exit checks/utilization.tcl)

check-reset-x:
	$(call check_input,$@,$(CHECKS_NETLIST))
	$(call run_check,$@,$(CHECKS_DIR)/reset_x.txt,^RESET_X PASS,nice checks/reset_x.sh $(CHECKS_NETLIST) $(CHECKS_DIR)/reset_x)

check-ahb-reset-x:
	$(call check_input,$@,rtl/oce_ahb.sv)
	$(call run_check,$@,$(CHECKS_DIR)/ahb_reset_x.txt,^AHB_RESET_X PASS,nice checks/ahb_reset_x.sh rtl/oce_ahb.sv $(CHECKS_DIR)/ahb_reset_x)

# Self-test
# Each script must pass its unmodified input and fail a copy with a planted fault, printing the
# line that names it. The copies are made afresh every time.

# must_pass NAME, LOG, VERDICT, COMMAND
define must_pass
	@echo "checks-selftest: $(1) on the unmodified input"
	@if ! $(4) > $(2) 2>&1 || ! grep -q "$(3)" $(2); then \
	  tail -20 $(2); echo "checks-selftest: $(1) failed on the unmodified input"; exit 1; fi
	@tail -4 $(2) | sed "s/^/    /"
endef

# must_fail NAME, LOG, PATTERN, COMMAND
define must_fail
	@echo "checks-selftest: $(1) on a bad input"
	@if $(4) > $(2) 2>&1; then \
	  tail -20 $(2); echo "checks-selftest: $(1) passed a bad input"; exit 1; \
	elif ! grep -Eq "$(3)" $(2); then \
	  tail -20 $(2); echo "checks-selftest: $(1) failed without naming the fault"; exit 1; fi
	@grep -v "^\(OpenROAD\|Features\|This program\|Components\)" $(2) | tail -12 | sed "s/^/    /"
endef

# bad_database FAULT, INPUT
define bad_database
	@rm -f $(CHECKS_SELFTEST_DIR)/$(1).odb
	@OCE_DB=$(2) OCE_FAULT=$(1) OCE_BAD_DB=$(CHECKS_SELFTEST_DIR)/$(1).odb nice openroad -no_init -exit \
	  checks/bad_database.tcl > $(CHECKS_SELFTEST_DIR)/$(1)_make.log 2>&1 && test -f $(CHECKS_SELFTEST_DIR)/$(1).odb \
	  || { tail -20 $(CHECKS_SELFTEST_DIR)/$(1)_make.log; echo "checks-selftest: could not plant $(1)"; exit 1; }
	@grep "^fault:" $(CHECKS_SELFTEST_DIR)/$(1)_make.log
endef

checks-selftest:
	$(call check_input,$@,$(CHECKS_SELFTEST_DB))
	$(call check_input,$@,$(CHECKS_FLOORPLAN_DB))
	$(call check_input,$@,$(CHECKS_SELFTEST_NETLIST))
	$(call check_input,$@,$(CHECKS_ROUTED_DB))

	$(call must_pass,slvt_share,$(CHECKS_SELFTEST_DIR)/slvt_share_good.log,^slvt_share: pass,\
	  OCE_DB=$(CHECKS_SELFTEST_DB) nice openroad -no_init -exit checks/slvt_share.tcl)
	$(call bad_database,slvt,$(CHECKS_SELFTEST_DB))
	$(call must_fail,slvt_share,$(CHECKS_SELFTEST_DIR)/slvt_share_bad.log,^slvt_share: FAIL,\
	  OCE_DB=$(CHECKS_SELFTEST_DIR)/slvt.odb nice openroad -no_init -exit checks/slvt_share.tcl)

	$(call must_pass,utilization,$(CHECKS_SELFTEST_DIR)/utilization_good.log,^utilization: pass,\
	  OCE_DB=$(CHECKS_FLOORPLAN_DB) nice openroad -no_init -exit checks/utilization.tcl)
	$(call bad_database,core,$(CHECKS_FLOORPLAN_DB))
	$(call must_fail,utilization,$(CHECKS_SELFTEST_DIR)/utilization_bad.log,^utilization: FAIL,\
	  OCE_DB=$(CHECKS_SELFTEST_DIR)/core.odb nice openroad -no_init -exit checks/utilization.tcl)

	$(call must_pass,rules,$(CHECKS_SELFTEST_DIR)/rules_good.log,^rules: pass,\
	  OCE_DB=$(CHECKS_SELFTEST_DB) nice openroad -no_init -exit checks/rules_report.tcl)
	$(call bad_database,padding,$(CHECKS_SELFTEST_DB))
	$(call must_fail,rules_padding,$(CHECKS_SELFTEST_DIR)/rules_padding.log,^unpadded_cells [1-9],\
	  OCE_DB=$(CHECKS_SELFTEST_DIR)/padding.odb nice openroad -no_init -exit checks/rules_report.tcl)
	$(call bad_database,reserved_track,$(CHECKS_SELFTEST_DB))
	$(call must_fail,rules_reserved_track,$(CHECKS_SELFTEST_DIR)/rules_reserved_track.log,^reserved_track_shapes [1-9],\
	  OCE_DB=$(CHECKS_SELFTEST_DIR)/reserved_track.odb nice openroad -no_init -exit checks/rules_report.tcl)

	$(call bad_database,trunk_layer,$(CHECKS_ROUTED_DB))
	$(call must_fail,rules_trunk_layer,$(CHECKS_SELFTEST_DIR)/rules_trunk_layer.log,^trunk_wire_off_m6_m7 [1-9],\
	  OCE_DB=$(CHECKS_SELFTEST_DIR)/trunk_layer.odb nice openroad -no_init -exit checks/rules_report.tcl)

	$(call must_pass,reset_x,$(CHECKS_SELFTEST_DIR)/reset_x_good.log,^RESET_X PASS,\
	  nice checks/reset_x.sh $(CHECKS_SELFTEST_NETLIST) $(CHECKS_SELFTEST_DIR)/reset_x_good)
	@rm -f $(CHECKS_SELFTEST_DIR)/no_reset.v
	@python3 checks/drop_reset.py $(CHECKS_SELFTEST_NETLIST) $(CHECKS_SELFTEST_DIR)/no_reset.v query_ready
	$(call must_fail,reset_x,$(CHECKS_SELFTEST_DIR)/reset_x_bad.log,^RESET_X FAIL,\
	  nice checks/reset_x.sh $(CHECKS_SELFTEST_DIR)/no_reset.v $(CHECKS_SELFTEST_DIR)/reset_x_bad)

	$(call must_pass,ahb_reset_x,$(CHECKS_SELFTEST_DIR)/ahb_reset_x_good.log,^AHB_RESET_X PASS,\
	  nice checks/ahb_reset_x.sh rtl/oce_ahb.sv $(CHECKS_SELFTEST_DIR)/ahb_reset_x_good)
	$(call must_fail,ahb_reset_x,$(CHECKS_SELFTEST_DIR)/ahb_reset_x_bad.log,^UNKNOWN ahb_hresp,\
	  nice checks/ahb_reset_x.sh $(CHECKS_AHB_BAD_RTL) $(CHECKS_SELFTEST_DIR)/ahb_reset_x_bad)
	@echo "checks-selftest: every check passed its input and failed its planted fault"

# Manufacturability rules on the routed database
.PHONY: rules-report
rules-report:
	$(call check_input,$@,$(CHECKS_DB))
	$(call run_check,$@,$(CHECKS_DIR)/rules.txt,^unpadded_cells,OCE_DB=$(CHECKS_DB) nice openroad -no_init -exit checks/rules_report.tcl)
