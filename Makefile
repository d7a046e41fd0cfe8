# ==============================================================================
#  Makefile : implementation flow of the equalizer engine
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad
BUILD         := build
PLATFORM_DIR  := $(CURDIR)/$(BUILD)/platform/asap7
RTL_DIR       ?= rtl
RTL_FILES      = $(sort $(wildcard $(RTL_DIR)/*.v))

# Threads: the partition runs alone with eight, the rest side by side with four.
ANTENNA_CORES ?= 8
TOP_CORES     ?= 4

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's
# command line. DFFHQx4 has no scan twin, which the scan swap needs.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
         DONT_USE_CELLS='$(DONT_USE)'

STAGE = LEVEL=$(1) STAGE_DIR=$($(5)) PARTITION_DIR=$(ANTENNA) PROJECT_DIR=$(CURDIR) \
        PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE='$(DONT_USE)' \
        $(OPENROAD) -exit -no_init -threads $(2) -log $($(5))/$(3).log flow/$(4).tcl

.PHONY: all platform synth-antenna floorplan-antenna pdn-antenna scan-antenna \
        global-antenna place-antenna ci-antenna abstract-antenna \
        synth-top floorplan-top pdn-top scan-top global-top place-top clean \
        ci ci-function ci-flow ci-early ci-floorplan

all: place-top

# ------------------------------------------------------------------------------
#  Platform
# ------------------------------------------------------------------------------

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: flow/setup_platform.sh
	flow/setup_platform.sh $(BUILD)/platform/asap7

# ------------------------------------------------------------------------------
#  Partition fde_antenna
# ------------------------------------------------------------------------------

# ANTENNA_SIDE (um) pins the partition's side once the RTL is frozen; until
# then the floorplan derives it from the netlist for 54% utilization.
ANTENNA ?= $(BUILD)/fde_antenna
ANTENNA_VIEWS = $(addprefix $(ANTENNA)/fde_antenna,.lef _slow.lib _typical.lib _fast.lib)

synth-antenna:     $(ANTENNA)/1_synth.v
floorplan-antenna: $(ANTENNA)/2_floorplan.odb
pdn-antenna:       $(ANTENNA)/3_pdn.odb
scan-antenna:      $(ANTENNA)/3_scan.odb
global-antenna:    $(ANTENNA)/4_global.odb
place-antenna:     $(ANTENNA)/4_place.odb
abstract-antenna:  $(ANTENNA_VIEWS)

$(ANTENNA)/1_synth.v: $(RTL_FILES) flow/fde_antenna.mk $(PLATFORM_DIR)/config.mk
	mkdir -p $(ANTENNA)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fde_antenna.mk WORK_HOME=$(abspath $(ANTENNA))/orfs \
	  VERILOG_FILES='$(abspath $(RTL_FILES))' NUM_CORES=$(ANTENNA_CORES) \
	  $(abspath $(ANTENNA))/orfs/results/asap7/fde_antenna/base/1_2_yosys.v \
	  > $(ANTENNA)/1_synth.log 2>&1
	cp $(ANTENNA)/orfs/results/asap7/fde_antenna/base/1_2_yosys.v $@
	cp $(ANTENNA)/orfs/reports/asap7/fde_antenna/base/synth_stat.txt $(ANTENNA)/1_synth_stat.txt
	grep -m1 -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Number of cells' $(ANTENNA)/1_synth_stat.txt

$(ANTENNA)/2_floorplan.odb: $(ANTENNA)/1_synth.v constraints/fde_antenna.sdc flow/common.tcl flow/floorplan_antenna.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),2_floorplan,floorplan_antenna,ANTENNA)

$(ANTENNA)/3_pdn.odb: $(ANTENNA)/2_floorplan.odb flow/pdn_antenna.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),3_pdn,pdn_antenna,ANTENNA)

$(ANTENNA)/3_scan.odb: $(ANTENNA)/3_pdn.odb flow/scan_swap.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),3_scan,scan_swap,ANTENNA)

$(ANTENNA)/4_global.odb: $(ANTENNA)/3_scan.odb flow/global_place.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),4_global,global_place,ANTENNA)

$(ANTENNA)/4_place.odb: $(ANTENNA)/4_global.odb flow/detail_place.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),4_place,detail_place,ANTENNA)

$(ANTENNA)/fde_antenna.lef: $(ANTENNA)/4_place.odb flow/abstract.tcl
	VIEW=lef $(call STAGE,fde_antenna,$(ANTENNA_CORES),5_abstract_lef,abstract,ANTENNA)

$(ANTENNA)/fde_antenna_%.lib: $(ANTENNA)/4_place.odb flow/abstract.tcl constraints/fde_antenna.sdc
	VIEW=$* $(call STAGE,fde_antenna,$(ANTENNA_CORES),5_abstract_$*,abstract,ANTENNA)

# The CI run stops after global placement and fails on any finding of the
# setup, placement and power grid checks.
ci-antenna: $(ANTENNA)/4_global.odb
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),4_check,check_placed,ANTENNA)

# ------------------------------------------------------------------------------
#  Top fde_top
# ------------------------------------------------------------------------------

TOP     ?= $(BUILD)/fde_top

synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/3_pdn.odb
scan-top:      $(TOP)/3_scan.odb
global-top:    $(TOP)/4_global.odb
place-top:     $(TOP)/4_place.odb

$(TOP)/1_synth.v: $(RTL_FILES) flow/fde_top.mk $(PLATFORM_DIR)/config.mk
	mkdir -p $(TOP)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fde_top.mk WORK_HOME=$(abspath $(TOP))/orfs \
	  VERILOG_FILES='$(abspath $(RTL_FILES))' NUM_CORES=$(TOP_CORES) \
	  $(abspath $(TOP))/orfs/results/asap7/fde_top/base/1_2_yosys.v \
	  > $(TOP)/1_synth.log 2>&1
	cp $(TOP)/orfs/results/asap7/fde_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/fde_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	grep -m1 -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Number of cells' $(TOP)/1_synth_stat.txt

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(ANTENNA_VIEWS) constraints/fde_top.sdc flow/common.tcl flow/floorplan_top.tcl
	$(call STAGE,fde_top,$(TOP_CORES),2_floorplan,floorplan_top,TOP)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn_top.tcl
	$(call STAGE,fde_top,$(TOP_CORES),3_pdn,pdn_top,TOP)

$(TOP)/3_scan.odb: $(TOP)/3_pdn.odb flow/scan_swap.tcl
	$(call STAGE,fde_top,$(TOP_CORES),3_scan,scan_swap,TOP)

$(TOP)/4_global.odb: $(TOP)/3_scan.odb flow/global_place.tcl
	$(call STAGE,fde_top,$(TOP_CORES),4_global,global_place,TOP)

$(TOP)/4_place.odb: $(TOP)/4_global.odb flow/detail_place.tcl
	$(call STAGE,fde_top,$(TOP_CORES),4_place,detail_place,TOP)

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

# Function checks of both levels with mutants, the partition's flow through
# placement with its setup, macro and supply checks, the early sign-off of
# both levels, and the floorplan and scan targets, which must also fail on a
# database with planted faults.
CI       := $(BUILD)/ci
SIGNOFF  ?= signoff
CI_CHECK  = CHECK_FLOW=flow/common.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ci: ci-function ci-flow ci-early ci-floorplan

ci-function:
	python3 model/test_model.py
	$(SIGNOFF) run signoff/fde_antenna.toml --only lock,design,bench,mutants -j 8 --out $(CI)/fde_antenna
	$(SIGNOFF) run signoff/fde_top.toml --only lock,design,bench,mutants -j 8 --out $(CI)/fde_top

ci-flow: place-antenna ci-antenna synth-top

ci-early: ci-flow
	$(SIGNOFF) run signoff/fde_antenna.toml --early $(ANTENNA)/4_place.odb --out $(CI)/fde_antenna.early
	$(SIGNOFF) run signoff/fde_top.toml --early $(TOP)/1_synth.v --out $(CI)/fde_top.early

ci-floorplan: ci-flow
	CHECK_LEVEL=fde_antenna CHECK_DB=$(ANTENNA)/4_place.odb $(CI_CHECK)
	mkdir -p $(CI)
	CHECK_DB=$(ANTENNA)/4_place.odb CHECK_BAD_DB=$(CI)/floorplan_bad.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl
	CHECK_LEVEL=fde_antenna CHECK_DB=$(CI)/floorplan_bad.odb $(CI_CHECK) > $(CI)/floorplan_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q "FAIL  macro_orient" $(CI)/floorplan_bad.log \
	  && grep -q "FAIL  pin_sides" $(CI)/floorplan_bad.log

# ------------------------------------------------------------------------------
#  Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(ANTENNA) $(TOP)
