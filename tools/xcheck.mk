XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= rtl
XCHECK_SEED ?= 1

XCHECK_FILES = $(XCHECK_RTL)/xbs_pkg.sv $(filter-out $(XCHECK_RTL)/xbs_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
               $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/macros/*.sv)) tb/xbs_xcheck_tb.sv

# four-state run of the reset with Poppy; passes only on exit 0 and the closing XCHECK PASS line
.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@poppy sim --timescale 1ns/1ps -f $(XCHECK_DIR)/files.f --top xbs_xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep -e "unknown" -e "XCHECK" -e "rror" $(XCHECK_DIR)/xcheck.log | head -n 30; \
	if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log; then \
	  echo "xcheck: FAIL (exit $$status, $(XCHECK_DIR)/xcheck.log)"; exit 1; \
	fi; \
	echo "xcheck: pass"
