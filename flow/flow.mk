# Flow stages through placement, included by the top-level Makefile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REVISION     ?= base
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_THREADS ?= 4
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
PYTHON_EXE   ?= /opt/eda/bin/python3

STAGE_DIR  = $(abspath $(BUILD_DIR))/$(REVISION)
FLOW_DIR   = $(PROJECT_ROOT)/flow
FLOW_RTL  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_SDC   = $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/scan_shift.sdc

# The platform overwrites DONT_USE_CELLS in its own config, so it is passed on
# make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export PROJECT_ROOT REVISION STAGE_DIR FLOW_DIR FLOW_THREADS
export FLOW_DONT_USE
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: synth floorplan scan pdn place cts grt route gds check-placed check-placed-fault image FORCE
FORCE:

synth: $(STAGE_DIR)/synth/1_synth.v
floorplan: $(STAGE_DIR)/floorplan.odb
scan: $(STAGE_DIR)/scan.odb
pdn: $(STAGE_DIR)/pdn.odb
place: $(STAGE_DIR)/place.odb
cts: $(STAGE_DIR)/cts.odb
grt: $(STAGE_DIR)/grt.odb
route: $(STAGE_DIR)/final.odb
gds: $(STAGE_DIR)/final.gds

# Content hashes
# A stage's hash file is rewritten only when the content of its inputs or
# settings changes, so file dates never trigger a rerun.
define stage_hash
$(STAGE_DIR)/$(1).hash: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; cat $(2) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

STAGE_SETTINGS = $(REVISION) $(FLOW_THREADS) $(FLOW_DONT_USE)

# Synthesis by ORFS
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_DIR)/config.mk $(PROJECT_ROOT)/constraints/func.sdc
$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(STAGE_SETTINGS) $(FLOW_RTL:$(PROJECT_ROOT)/%=%)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(STAGE_DIR)/synth/orfs \
	FLOW_VARIANT=$(REVISION) NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_RESULTS = $(STAGE_DIR)/synth/orfs/results/asap7/patch_classifier/$(REVISION)
ORFS_REPORTS = $(STAGE_DIR)/synth/orfs/reports/asap7/patch_classifier/$(REVISION)

$(STAGE_DIR)/synth/1_synth.v: $(STAGE_DIR)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(STAGE_DIR)/synth/1_synth.v.new
	cp $(ORFS_RESULTS)/1_synth.sdc $(STAGE_DIR)/synth/1_synth.sdc
	cp $(ORFS_REPORTS)/synth_stat.txt $(STAGE_DIR)/synth/synth_stat.txt
	mv $(STAGE_DIR)/synth/1_synth.v.new $@

# Own stages in OpenROAD
OPENROAD_RUN = cd $(STAGE_DIR) && $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS)

FLOORPLAN_INPUTS = $(STAGE_DIR)/synth/1_synth.v $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan_plan.tcl $(FLOW_DIR)/pin_order.tcl
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/floorplan.hash
	$(OPENROAD_RUN) -log floorplan.log $(FLOW_DIR)/floorplan.tcl

SCAN_INPUTS = $(STAGE_DIR)/floorplan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl
$(eval $(call stage_hash,scan,$(SCAN_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/scan.odb: $(STAGE_DIR)/scan.hash
	$(OPENROAD_RUN) -log scan.log $(FLOW_DIR)/scan.tcl

PDN_INPUTS = $(STAGE_DIR)/scan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn.tcl
$(eval $(call stage_hash,pdn,$(PDN_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/pdn.odb: $(STAGE_DIR)/pdn.hash
	$(OPENROAD_RUN) -log pdn.log $(FLOW_DIR)/pdn.tcl

PLACE_INPUTS = $(STAGE_DIR)/pdn.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_SDC)
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/place.odb: $(STAGE_DIR)/place.hash
	$(OPENROAD_RUN) -log place.log $(FLOW_DIR)/place.tcl

# Detailed routing runs on more threads than the other stages.
ROUTE_THREADS ?= 8
AFTER_TREE = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/constraints.tcl $(PROJECT_ROOT)/constraints/func.sdc

CTS_INPUTS = $(STAGE_DIR)/place.odb $(FLOW_DIR)/cts.tcl $(AFTER_TREE)
$(eval $(call stage_hash,cts,$(CTS_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/cts.odb: $(STAGE_DIR)/cts.hash
	$(OPENROAD_RUN) -log cts.log $(FLOW_DIR)/cts.tcl

GRT_INPUTS = $(STAGE_DIR)/cts.odb $(FLOW_DIR)/grt.tcl $(AFTER_TREE)
$(eval $(call stage_hash,grt,$(GRT_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/grt.odb: $(STAGE_DIR)/grt.hash
	$(OPENROAD_RUN) -log grt.log $(FLOW_DIR)/grt.tcl

ROUTE_INPUTS = $(STAGE_DIR)/grt.odb $(FLOW_DIR)/route.tcl $(AFTER_TREE)
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),$(STAGE_SETTINGS) $(ROUTE_THREADS)))
$(STAGE_DIR)/final.odb: $(STAGE_DIR)/route.hash
	cd $(STAGE_DIR) && FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD_EXE) -exit -no_init -no_splash \
	  -threads $(ROUTE_THREADS) -log route.log $(FLOW_DIR)/route.tcl

# GDS
# KLayout reads the DEF with the kit's LEFs and merges the cells' GDS. The
# fakeram macros have no GDS, so their cells stay empty, as in the stock flow.
GDS_CELLS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_INPUTS = $(STAGE_DIR)/final.odb $(FLOW_DIR)/write_def.tcl
$(eval $(call stage_hash,gds,$(GDS_INPUTS),$(STAGE_SETTINGS)))
$(STAGE_DIR)/final.gds: $(STAGE_DIR)/gds.hash
	$(OPENROAD_RUN) -log write_def.log $(FLOW_DIR)/write_def.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(STAGE_DIR)/klayout.lyt --reference-dir $(STAGE_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
	cd $(STAGE_DIR) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=patch_classifier \
	  -rd in_def=$(STAGE_DIR)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(STAGE_DIR)/final.new.gds -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(STAGE_DIR)/gds.log 2>&1 || { tail -20 $(STAGE_DIR)/gds.log; exit 1; }
	mv $(STAGE_DIR)/final.new.gds $@

# Floorplan and scan targets on the placed database
check-placed: $(STAGE_DIR)/place.odb
	cd $(STAGE_DIR) && $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log check_placed.log $(PROJECT_ROOT)/scripts/check_placed.tcl

# The same check on a copy with one macro turned and another moved into a
# channel must fail on exactly those two.
check-placed-fault: $(STAGE_DIR)/place.odb
	cd $(STAGE_DIR) && if CHECK_FAULT=1 $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log check_placed_fault.log $(PROJECT_ROOT)/scripts/check_placed.tcl; then \
	  echo "check-placed-fault: the check passed a bad floorplan"; exit 1; fi
	grep -q "FAIL orientation u_front_ring.u_bank\[1\]" $(STAGE_DIR)/check_placed_fault.log
	grep -q "FAIL clearance u_front_ring.u_bank\[1\]" $(STAGE_DIR)/check_placed_fault.log
	grep -q "FAIL position u_rear_stack.u_activations" $(STAGE_DIR)/check_placed_fault.log
	@echo "check-placed-fault: the check failed the bad floorplan as expected"

# Layout picture of the placed database
image: $(STAGE_DIR)/place.odb
	cd $(STAGE_DIR) && IMAGE_DB=place.odb IMAGE_PNG=place.png IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -log image.log $(FLOW_DIR)/layout_image.tcl
	test -s $(STAGE_DIR)/place.png
