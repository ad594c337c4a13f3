# Project checks that the sign-off command does not make, included by the top-level Makefile after flow/flow.mk

CHECKS_DIR     = $(STAGE_DIR)/checks
SCAN_FLUSH_DB ?= $(STAGE_DIR)/place.odb
PYTHON        ?= python3

.PHONY: scan-netlist scan-flush scan-flush-fault reset-x-check reset-x-check-fault

# Gate-level netlist of the scan-stitched database
scan-netlist: $(SCAN_FLUSH_DB)
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_DIR) && SCAN_DB=$(abspath $(SCAN_FLUSH_DB)) SCAN_NETLIST=scan_netlist.v \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) -log scan_netlist.log \
	  $(PROJECT_ROOT)/scripts/scan_netlist.tcl
	test -s $(CHECKS_DIR)/scan_netlist.v

# Shift simulation through all 16 chains
scan-flush: scan-netlist
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_flush.py --netlist $(CHECKS_DIR)/scan_netlist.v \
	  --work $(CHECKS_DIR)/scan_flush --report $(CHECKS_DIR)/scan_flush.txt

# The same simulation on a copy with chain 5 broken halfway must fail on
# chain 5 alone.
scan-flush-fault: scan-netlist
	cd $(CHECKS_DIR) && $(PYTHON) $(PROJECT_ROOT)/scripts/scan_flush.py --netlist scan_netlist.v \
	  --work scan_flush_fault --report scan_flush_fault.txt --fault tie:5; \
	  status=$$?; if [ $$status -ne 1 ]; then \
	  echo "scan-flush-fault: the check ended with status $$status, not as a failed check"; exit 1; fi
	grep -q "^FAIL scan chain 5:" $(CHECKS_DIR)/scan_flush_fault.txt
	if grep "^FAIL scan chain" $(CHECKS_DIR)/scan_flush_fault.txt | grep -v "^FAIL scan chain 5:"; then \
	  echo "scan-flush-fault: chains other than 5 failed"; exit 1; fi
	@echo "scan-flush-fault: the check failed chain 5 as expected"

# Four-state simulation of the RTL from reset
reset-x-check:
	$(PROJECT_ROOT)/scripts/reset_x_check.sh $(REVISION) $(CHECKS_DIR)/reset_x_check

# The same simulation with the readback count left out of reset must fail
# on reject_tvalid.
reset-x-check-fault:
	$(PROJECT_ROOT)/scripts/reset_x_check.sh $(REVISION) $(CHECKS_DIR)/reset_x_check_fault fault; \
	  status=$$?; if [ $$status -ne 1 ]; then \
	  echo "reset-x-check-fault: the check ended with status $$status, not as a failed check"; exit 1; fi
	grep -q "^FAIL reject_tvalid is x in cycle" $(CHECKS_DIR)/reset_x_check_fault/reset_x_check.txt
	@echo "reset-x-check-fault: the check failed the RTL without the readback count reset as expected"
