# Scan shift simulation of the gate-level netlist

# Simulated netlist and chain list, the final ones unless given
SCAN_NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/scan/scan_chains.txt

# The failure test breaks this chain of the netlist
SCAN_TEST_CHAIN := 3

.PHONY: check-scan-shift check-scan-shift-test

# Every chain shifts a pattern through exactly its listed flop count and parity
check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	TOP=$(TOP) SCAN_LIBS="$(SLOW_LIBS)" bash tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_shift

# The shift bench must reject a netlist with two SI nets of one chain swapped, and one with an inverter in it
check-scan-shift-test: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(BUILD)/check_scan_shift_test
	@mkdir -p $(BUILD)/check_scan_shift_test
	@for fault in swap inverter; do \
	  case $$fault in \
	    swap) expected="^FAIL chain $(SCAN_TEST_CHAIN) is [0-9]+ flops long, listed with" ;; \
	    inverter) expected="^FAIL chain $(SCAN_TEST_CHAIN) (inverts|passes) the pattern" ;; \
	  esac; \
	  $(PYTHON) tests/scan_shift/corrupt_netlist.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_TEST_CHAIN) $$fault \
	    $(BUILD)/check_scan_shift_test/$$fault.v || exit 1; \
	  if TOP=$(TOP) SCAN_LIBS="$(SLOW_LIBS)" bash tests/scan_shift/run.sh $(BUILD)/check_scan_shift_test/$$fault.v $(SCAN_CHAINS) \
	      $(BUILD)/check_scan_shift_test/$$fault > $(BUILD)/check_scan_shift_test/$$fault.log 2>&1; then \
	    cat $(BUILD)/check_scan_shift_test/$$fault.log; echo "the shift bench passed a netlist with the $$fault fault"; exit 1; \
	  elif grep -qE "$$expected" $(BUILD)/check_scan_shift_test/$$fault.log \
	      && [[ $$(grep -c '^FAIL' $(BUILD)/check_scan_shift_test/$$fault.log) == 1 ]]; then \
	    grep -E '^FAIL|passed,' $(BUILD)/check_scan_shift_test/$$fault.log; echo "the shift bench rejected the $$fault fault as it should"; \
	  else cat $(BUILD)/check_scan_shift_test/$$fault.log; echo "the shift bench failed the $$fault fault for another reason"; exit 1; fi; \
	done
