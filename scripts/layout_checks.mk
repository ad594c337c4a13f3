# Layout and clock tree checks, included by the top-level Makefile after flow/flow.mk

DB ?= $(STAGE_DIR)/final.odb
CLOCK_TREE_SPEF ?=
CHECK_THREADS = 4
CHECK_RUN = FLOW_THREADS=$(CHECK_THREADS) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Utilization bands of the outline, in percent
UTILIZATION_BAND_base  = 49 53
UTILIZATION_BAND_final = 53 55
UTILIZATION_BAND ?= $(UTILIZATION_BAND_$(REVISION))

LAYOUT_FAULT_DIR = $(STAGE_DIR)/layout_fault
CLOCK_TREE_FAULT_DIR = $(STAGE_DIR)/clock_tree_fault

.PHONY: check-layout check-layout-fault check-clock-tree check-clock-tree-fault

check-layout: $(DB)
	cd $(STAGE_DIR) && CHECK_DB=$(abspath $(DB)) UTILIZATION_BAND="$(UTILIZATION_BAND)" \
	  $(CHECK_RUN) -log check_layout.log $(PROJECT_ROOT)/scripts/check_layout.tcl

# Both corners, each in its own session, both modes in each
check-clock-tree: $(DB)
	cd $(STAGE_DIR) && status=0 && for corner in slow fast; do \
	  CHECK_DB=$(abspath $(DB)) CHECK_CORNER=$$corner CHECK_SPEF=$(CLOCK_TREE_SPEF) CHECK_REPORT=clock_tree_$$corner.rpt \
	    $(CHECK_RUN) -log check_clock_tree_$$corner.log $(PROJECT_ROOT)/scripts/check_clock_tree.tcl || status=1; \
	done && exit $$status

# Bad layout
# A copy of the database with the die made square, every second cell moved
# to its SLVT twin and 12,000 unconnected flip-flops added must fail on the
# outline, the utilization and the threshold mix.
define layout_fault_tcl
read_db $(abspath $(DB))
set db [ord::get_db]
set block [ord::get_db_block]

set die [$$block getDieArea]
set side [expr {max([$$die dx], [$$die dy])}]
$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMin] + $$side}] [expr {[$$die yMin] + $$side}]]

set swapped 0
set index 0
foreach inst [$$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$$} [[$$inst getMaster] getName] -> stem]} continue
  if {[[$$inst getMaster] getType] ne "CORE" || [incr index] % 2} continue
  $$inst swapMaster [$$db findMaster $${stem}_SL]
  incr swapped
}

set flop [$$db findMaster DFFHQNx1_ASAP7_75t_L]
for {set i 0} {$$i < 12000} {incr i} {
  odb::dbInst_create $$block $$flop fault_flop_$$i
}
puts "fault: die [expr {$$side / 1000.0}] um square, $$swapped cells moved to SLVT, 12000 flip-flops added"
write_db layout_fault.odb
endef

check-layout-fault: $(DB) | $(LAYOUT_FAULT_DIR)
	$(file >$(LAYOUT_FAULT_DIR)/make_fault.tcl,$(layout_fault_tcl))
	cd $(LAYOUT_FAULT_DIR) && $(CHECK_RUN) -log make_fault.log make_fault.tcl
	cd $(LAYOUT_FAULT_DIR) && if CHECK_DB=layout_fault.odb UTILIZATION_BAND="$(UTILIZATION_BAND)" \
	  $(CHECK_RUN) -log check_layout.log $(PROJECT_ROOT)/scripts/check_layout.tcl; then \
	  echo "check-layout-fault: the check passed a bad layout"; exit 1; fi
	grep -q "^FAIL outline_aspect" $(LAYOUT_FAULT_DIR)/check_layout.log
	grep -q "^FAIL outline_plan" $(LAYOUT_FAULT_DIR)/check_layout.log
	grep -q "^FAIL utilization" $(LAYOUT_FAULT_DIR)/check_layout.log
	grep -q "^FAIL vt_mix" $(LAYOUT_FAULT_DIR)/check_layout.log
	@echo "check-layout-fault: the check failed the bad layout as expected"

# Bad clock trees
# One register is clocked through a chain of 30 added buffers. The tree must
# still be found, and the skew must fail in both modes with that register as
# the latest. The placed database, which has no tree, must fail as such.
define clock_tree_fault_tcl
read_db $(abspath $(DB))
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  if {[string match SDFH* [[$$inst getMaster] getName]]} break
}
set clock_pin [$$inst findITerm CLK]
set net [$$clock_pin getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$$inst getLocation] x y
$$clock_pin disconnect
for {set i 0} {$$i < 30} {incr i} {
  set stage [odb::dbInst_create $$block $$buffer fault_chain_$$i]
  $$stage setLocation $$x $$y
  $$stage setPlacementStatus PLACED
  [$$stage findITerm A] connect $$net
  set net [odb::dbNet_create $$block fault_chain_net_$$i]
  [$$stage findITerm Y] connect $$net
}
$$clock_pin connect $$net
puts "fault: [string map {\\ {}} [$$inst getName]] clocked through 30 added buffers"
write_db clock_tree_fault.odb
endef

check-clock-tree-fault: $(DB) $(STAGE_DIR)/place.odb | $(CLOCK_TREE_FAULT_DIR)
	$(file >$(CLOCK_TREE_FAULT_DIR)/make_fault.tcl,$(clock_tree_fault_tcl))
	cd $(CLOCK_TREE_FAULT_DIR) && $(CHECK_RUN) -log make_fault.log make_fault.tcl
	cd $(CLOCK_TREE_FAULT_DIR) && if CHECK_DB=clock_tree_fault.odb CHECK_CORNER=slow CHECK_REPORT=chain.rpt \
	  $(CHECK_RUN) -log chain.log $(PROJECT_ROOT)/scripts/check_clock_tree.tcl; then \
	  echo "check-clock-tree-fault: the check passed a register on a buffer chain"; exit 1; fi
	grep -q "^PASS clock_tree" $(CLOCK_TREE_FAULT_DIR)/chain.log
	cd $(CLOCK_TREE_FAULT_DIR) && register=$$(sed -n 's/^fault: \(.*\) clocked through .*/\1/p' make_fault.log) && \
	  grep "^FAIL skew func slow" chain.log | grep -qF "to $$register/CLK" && \
	  grep "^FAIL skew scan_shift slow" chain.log | grep -qF "to $$register/CLK"
	cd $(CLOCK_TREE_FAULT_DIR) && if CHECK_DB=$(STAGE_DIR)/place.odb CHECK_CORNER=slow CHECK_REPORT=no_tree.rpt \
	  $(CHECK_RUN) -log no_tree.log $(PROJECT_ROOT)/scripts/check_clock_tree.tcl; then \
	  echo "check-clock-tree-fault: the check passed a database without a tree"; exit 1; fi
	grep -q "^FAIL clock_tree" $(CLOCK_TREE_FAULT_DIR)/no_tree.log
	@echo "check-clock-tree-fault: the check failed both bad trees as expected"

$(LAYOUT_FAULT_DIR) $(CLOCK_TREE_FAULT_DIR):
	mkdir -p $@
