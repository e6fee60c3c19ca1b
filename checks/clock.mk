# core_clk insertion delay and skew at every corner

CLOCK_DB ?= build/flow/6_final.odb
CLOCK_SPEF ?=
CLOCK_CORNERS := slow fast typical
CLOCK_REPORTS ?= build/checks

.PHONY: clock-tree clock-tree-selftest

# One session a corner, so that no corner's figures mix with another's
clock-tree:
	@mkdir -p $(CLOCK_REPORTS)
	@test -f $(CLOCK_DB) || { echo "clock-tree: $(CLOCK_DB) is missing"; exit 1; }
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	  report=$(CLOCK_REPORTS)/clock_tree_$$corner.txt; \
	  rm -f $$report; \
	  echo "clock-tree: $$corner corner on $(CLOCK_DB), log in $(CLOCK_REPORTS)/clock_tree_$$corner.log"; \
	  OCE_DB=$(CLOCK_DB) OCE_CORNER=$$corner OCE_SPEF=$(CLOCK_SPEF) OCE_REPORT=$$report \
	    nice openroad -no_init -exit checks/clock_tree.tcl > $(CLOCK_REPORTS)/clock_tree_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  if [ -s $$report ]; then grep -E "^(corner|FAIL|pass)" $$report; \
	  else tail -20 $(CLOCK_REPORTS)/clock_tree_$$corner.log; failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-tree: failed at$$failed"; exit 1; fi

# A copy of the database with its largest leaf buffer swapped to a hold buffer must fail on skew,
# with one of that buffer's sinks as the latest.
CLOCK_SELFTEST := $(CLOCK_REPORTS)/clock_tree_selftest

clock-tree-selftest:
	@mkdir -p $(CLOCK_SELFTEST)
	@OCE_DB=$(CLOCK_DB) OCE_BAD_DB=$(CLOCK_SELFTEST)/slow_leaf.odb \
	  nice openroad -no_init -exit checks/clock_tree_slow_leaf.tcl > $(CLOCK_SELFTEST)/slow_leaf.log 2>&1 \
	  || { tail -20 $(CLOCK_SELFTEST)/slow_leaf.log; echo "clock-tree-selftest: no bad copy made"; exit 1; }
	@grep "^swapped" $(CLOCK_SELFTEST)/slow_leaf.log
	@rm -f $(CLOCK_SELFTEST)/clock_tree_slow.txt
	@if OCE_DB=$(CLOCK_SELFTEST)/slow_leaf.odb OCE_CORNER=slow OCE_REPORT=$(CLOCK_SELFTEST)/clock_tree_slow.txt \
	  nice openroad -no_init -exit checks/clock_tree.tcl > $(CLOCK_SELFTEST)/clock_tree_slow.log 2>&1; then \
	  echo "clock-tree-selftest: the slowed leaf passed the check"; exit 1; fi
	@cat $(CLOCK_SELFTEST)/clock_tree_slow.txt
	@latest=$$(awk '$$1 == "latest" { print $$3; exit }' $(CLOCK_SELFTEST)/clock_tree_slow.txt); \
	if grep -q "^FAIL skew" $(CLOCK_SELFTEST)/clock_tree_slow.txt && [ -n "$$latest" ] \
	  && grep -qxF "$$latest" $(CLOCK_SELFTEST)/slow_leaf.odb.sinks; then \
	  echo "clock-tree-selftest: the slowed leaf failed on skew, as it must"; \
	else \
	  echo "clock-tree-selftest: the check failed for another reason"; exit 1; fi
