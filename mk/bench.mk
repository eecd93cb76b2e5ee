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

# every run of the bench, at its sign-off plusargs, with the top built at 512 entries, the largest size; the bench's
# sign-off builds it at 384. Not in CI: the build alone takes about 16 minutes.
BENCH512_DIR ?= build/bench/512
BENCH512_CPUS ?= 0-7
.PHONY: bench-512 bench-512-verdict

bench-512:
	mkdir -p $(BENCH512_DIR)
	sed -E "s/(parameter int TRACKER_ENTRIES = )[0-9]+/\1512/" rtl/calella.sv > $(BENCH512_DIR)/calella.sv
	grep -q "TRACKER_ENTRIES = 512" $(BENCH512_DIR)/calella.sv || { echo "bench-512: no TRACKER_ENTRIES default in rtl/calella.sv"; exit 1; }
	taskset -c $(BENCH512_CPUS) verilator --binary --timing -j 8 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module calella_tb -Itb -Mdir $(BENCH512_DIR)/obj $(filter-out rtl/calella.sv,$(RTL_SOURCES)) \
	  $(BENCH512_DIR)/calella.sv $(BENCH_SOURCES) > $(BENCH512_DIR)/build.log 2>&1 \
	  || { echo "bench-512: build failed, see $(BENCH512_DIR)/build.log"; exit 1; }
	rm -f $(BENCH512_DIR)/run*.log
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	  { n=0; while read -r args; do n=$$((n + 1)); \
	      ( timeout 1800 taskset -c $(BENCH512_CPUS) $(BENCH512_DIR)/obj/Vcalella_tb $$args \
	          > $(BENCH512_DIR)/run$$n.log 2>&1; echo "exit status $$?" >> $(BENCH512_DIR)/run$$n.log ) & \
	    done; wait; }
	$(MAKE) --no-print-directory bench-512-verdict

# a run passes with exit status 0, its summary line at 0 errors and BENCH PASS; a missing or unparsed log fails
bench-512-verdict:
	@status=0; \
	count=$$(python3 -c "import json; print(len(json.load(open('design.json'))['bench']['plusargs']))"); \
	for n in $$(seq 1 $$count); do \
	  log=$(BENCH512_DIR)/run$$n.log; \
	  summary=$$(grep -m1 "^summary: " $$log 2>/dev/null); \
	  if [ -z "$$summary" ]; then echo "bench-512: run $$n: no summary line in $$log"; status=1; continue; fi; \
	  if grep -qx "exit status 0" $$log && grep -qx "BENCH PASS" $$log && grep -q ", 0 errors$$" <<< "$$summary"; then \
	    echo "bench-512: run $$n: pass, $${summary#summary: }"; \
	  else \
	    echo "bench-512: run $$n: FAIL, $${summary#summary: }, $$(grep -m1 -e '^BENCH' -e '^exit status' $$log)"; status=1; \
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
