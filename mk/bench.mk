BENCH_OUT := build/signoff_bench
RATES_DIR ?= build/bench/rates
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")
RTL_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")

.PHONY: bench rates rates-cases

bench:
	signoff run signoff/calella.toml --only design,bench --out $(BENCH_OUT)

# the workload run with the top built at the smallest and largest entry counts, each size judged against the
# figure goals
rates:
	@status=0; \
	for entries in 384 512; do \
	  dir=$(RATES_DIR)/$$entries; \
	  mkdir -p $$dir; \
	  sed -E "s/(parameter int TRACKER_ENTRIES = )[0-9]+/\1$$entries/" rtl/calella.sv > $$dir/calella.sv; \
	  grep -q "TRACKER_ENTRIES = $$entries" $$dir/calella.sv || { echo "rates: no TRACKER_ENTRIES default in rtl/calella.sv"; exit 1; }; \
	  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module calella_tb \
	      -Itb -Mdir $$dir/obj $(filter-out rtl/calella.sv,$(RTL_SOURCES)) $$dir/calella.sv $(BENCH_SOURCES) > $$dir/build.log 2>&1; then \
	    echo "rates: build at $$entries entries failed, see $$dir/build.log"; status=1; continue; \
	  fi; \
	  $$dir/obj/Vcalella_tb +test=workload +seed=1 +period_ns=1.111 > $$dir/workload.log 2>&1 \
	    || { echo "rates: workload at $$entries entries exited with status $$?, see $$dir/workload.log"; status=1; }; \
	  grep "^FIGURE" $$dir/workload.log | sed "s/^/TRACKER_ENTRIES $$entries: /"; \
	  scripts/check_rates $$dir/workload.log || status=1; \
	done; \
	exit $$status

# bad workload logs, each of which the rate check must fail with the words on its "fails with" line
rates-cases:
	@status=0; \
	for case in tests/cases/rates/*.txt; do \
	  name=$$(basename $$case .txt); \
	  expected=$$(sed -n 's/^# fails with: //p' $$case); \
	  verdict=$$(scripts/check_rates $$case 2>&1); \
	  if [ $$? -ne 0 ] && [ -n "$$expected" ] && grep "^check_rates: FAIL" <<< "$$verdict" | grep -qF -- "$$expected"; then \
	    echo "$$name: caught, $$(grep -F -- "$$expected" <<< "$$verdict" | head -1)"; \
	  else \
	    echo "$$name: not caught, $${verdict:-no verdict}"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: xcheck xcheck-case

xcheck:
	scripts/xcheck

# a top whose link_req_ready no reset reaches must fail the check for that reason
xcheck-case:
	mkdir -p build/bench/xcheck
	scripts/xcheck tests/cases/xcheck_unreset.sv > build/bench/xcheck/case.log 2>&1 || true
	grep -q "^XCHECK FAIL: [1-9][0-9]* cycles with an unknown control output" build/bench/xcheck/case.log
