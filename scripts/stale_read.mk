# Late use of SRAM read data on the low-power revision

# The gated macros hold their read data from one access to the next, so the bench alone no longer sees a unit that
# takes read data later than the cycle after its own read. The bound check makes the data unknown after every idle
# edge of the wrapper's clock, as release 1.1's ungated macros did, and every bench test must still pass with it.
STALE_READ_DIR ?= $(LP)/stale_read
STALE_READ_SRC ?= $(LP_SRC)
STALE_READ_CASES ?= $(STALE_READ_SRC)/tests/cases
STALE_READ_MODULE ?= scripts/stale_read_check.sv
STALE_READ_BOUND ?= 11
STALE_READ_TESTS ?=

.PHONY: lp-stale-read-check

# Bench file list: the design's RTL, the bench's cell and macro models, the check, then the bench. A copy of the
# sources in STALE_READ_SRC takes the place of the revision's own.
lp-stale-read-check: SHELL := /bin/bash
lp-stale-read-check: $(LP_DESIGN) $(STALE_READ_MODULE) scripts/bench_files.py
	@mkdir -p $(STALE_READ_DIR)
	@echo "stale_read: sources $(STALE_READ_SRC), cases $(STALE_READ_CASES), check $(or $(STALE_READ_MODULE),none)"
	@python3 scripts/bench_files.py --prefix stale_read --source-root $(LP_SRC) --copy-root $(STALE_READ_SRC) $(LP_DESIGN) \
	  $(sort $(wildcard $(STALE_READ_SRC)/tb/models/*.sv)) $(STALE_READ_MODULE) > $(STALE_READ_DIR)/bench.f
	@if ! ls $(STALE_READ_SRC)/tb/models/*.sv > /dev/null 2>&1; then \
	  echo "stale_read: FAIL no macro models in $(STALE_READ_SRC)/tb/models"; exit 1; fi
	@if [ ! -d $(STALE_READ_CASES) ]; then echo "stale_read: FAIL no cases folder $(STALE_READ_CASES)"; exit 1; fi
	@tests="$(STALE_READ_TESTS)"; \
	if [ -z "$$tests" ]; then \
	  tests=$$(python3 -c 'import json, sys; \
	    print(" ".join(p.split("=", 1)[1] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.startswith("+test=")))' \
	    $(LP_DESIGN)) || exit 1; \
	fi; \
	if [ -z "$$tests" ]; then echo "stale_read: FAIL no bench tests listed in $(LP_DESIGN)"; exit 1; fi; \
	passed=0; failed=0; \
	for test in $$tests; do \
	  log=$(STALE_READ_DIR)/$$test.log; \
	  start=$$EPOCHREALTIME; \
	  $(call SIM_RUN,$(STALE_READ_DIR)/bench.f,arcus_det_tb,+test=$$test +cases=$(STALE_READ_CASES)) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN {printf "%.1f", end - start}'); \
	  bound=$$(grep -c "^stale_read: bound " $$log); \
	  idle=$$(awk '/^stale_read: .* idle edges [0-9]+ accesses [0-9]+$$/ {sum += $$(NF - 2)} END {print sum + 0}' $$log); \
	  reason=""; \
	  if grep -q "^BENCH FAIL" $$log; then reason="$$(grep -m1 "^BENCH FAIL" $$log)"; \
	  elif grep -q "^stale_read: FAIL" $$log; then reason="$$(grep -m1 "^stale_read: FAIL" $$log)"; \
	  elif [ $$status -ne 0 ]; then reason="the simulator ended with exit code $$status"; \
	  elif ! grep -q "arcus_det_tb: test $$test," $$log; then reason="the log does not show the test starting"; \
	  elif ! grep -qx "BENCH PASS" $$log; then reason="no BENCH PASS"; \
	  elif [ "$$bound" -ne $(STALE_READ_BOUND) ]; then reason="expected $(STALE_READ_BOUND)"; \
	  elif [ "$$bound" -gt 0 ] && [ "$$idle" -eq 0 ]; then reason="no idle edge was seen, so no read data were made unknown"; \
	  fi; \
	  if [ -z "$$reason" ]; then \
	    echo "stale_read: $$test PASS in $$seconds s, $$bound instances bound, $$idle idle edges"; passed=$$((passed + 1)); \
	  else \
	    echo "stale_read: $$test FAIL in $$seconds s with $$bound instances bound: $$reason"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "stale_read: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
