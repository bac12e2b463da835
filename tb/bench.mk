BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 0.952

BENCH_RTL := rtl/xbs_pkg.sv $(filter-out rtl/xbs_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/macros/*.sv))
BENCH_SOURCES := model/xbs_ref_model.sv tb/xbs_tb.sv

# one word per run, plusargs joined by commas
BENCH_RUNS := test=workload test=fast_ingress test=uniform,seed=1 test=hotspot test=busy_output \
              test=exhaust test=backpressure test=core_reset test=axi_reset test=registers test=reset_order \
              test=entries test=overtake test=axi_reset_hold test=core_reset_pulse

BENCH_BINARY := $(BENCH_DIR)/obj/Vxbs_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  --top-module xbs_tb -Mdir $(BENCH_DIR)/obj -o Vxbs_tb $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# every run from the project root; a run passes only if its last line is BENCH PASS,
# not counting the simulator's own closing report (lines starting with "- ")
.PHONY: bench
bench: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$args > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + ms)); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
	    echo "pass $$run $$ms ms"; \
	  else \
	    echo "FAIL $$run $$ms ms (exit $$status, $$log)"; \
	    grep -m 3 -e "BENCH FAIL" -e "%Error" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$failed failed, $$total ms in all"; \
	[ $$failed -eq 0 ]
