# ==============================================================================
#  Makefile : implementation flow of the equalizer engine
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad
BUILD         := build
PLATFORM_DIR  := $(CURDIR)/$(BUILD)/platform/asap7
RTL_DIR       ?= rtl
RTL_FILES      = $(sort $(wildcard $(RTL_DIR)/*.v))
ANTENNA_RTL    = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c \
                   'import json; print(*json.load(open("designs/fde_antenna.json"))["files"])'))

# Threads: each level runs alone with eight.
ANTENNA_CORES ?= 8
TOP_CORES     ?= 8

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
        ci ci-function ci-flow ci-early ci-floorplan ci-constraints check-floorplan-top

all: views

# ------------------------------------------------------------------------------
#  Platform
# ------------------------------------------------------------------------------

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: flow/setup_platform.sh
	flow/setup_platform.sh $(BUILD)/platform/asap7

# ------------------------------------------------------------------------------
#  Partition fde_antenna
# ------------------------------------------------------------------------------

# The partition's side is frozen in flow/floorplan_antenna.tcl, and the top's
# outline follows from it.
ANTENNA ?= $(BUILD)/fde_antenna
ANTENNA_VIEWS = $(addprefix $(ANTENNA)/fde_antenna,.lef _slow.lib _typical.lib _fast.lib)

synth-antenna:     $(ANTENNA)/1_synth.v
floorplan-antenna: $(ANTENNA)/2_floorplan.odb
pdn-antenna:       $(ANTENNA)/3_pdn.odb
scan-antenna:      $(ANTENNA)/3_scan.odb
global-antenna:    $(ANTENNA)/4_global.odb
place-antenna:     $(ANTENNA)/4_place.odb
abstract-antenna:  $(ANTENNA_VIEWS)

$(ANTENNA)/1_synth.v: $(ANTENNA_RTL) flow/fde_antenna.mk $(PLATFORM_DIR)/config.mk
	mkdir -p $(ANTENNA)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fde_antenna.mk WORK_HOME=$(abspath $(ANTENNA))/orfs \
	  VERILOG_FILES='$(abspath $(ANTENNA_RTL))' NUM_CORES=$(ANTENNA_CORES) \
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

# Chains are stitched by location on the globally placed cells, ahead of
# legalization.
$(ANTENNA)/4_stitch.odb: $(ANTENNA)/4_global.odb flow/scan_stitch.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),4_stitch,scan_stitch,ANTENNA)

$(ANTENNA)/4_place.odb: $(ANTENNA)/4_stitch.odb flow/detail_place.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),4_place,detail_place,ANTENNA)

# The views come from the final database. ABSTRACT_SOURCE=4_place gives early
# views of the placed partition, so that the top can start before it is routed.
ABSTRACT_SOURCE ?= 6_final

$(ANTENNA)/fde_antenna.lef: $(ANTENNA)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	VIEW=lef ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call STAGE,fde_antenna,$(ANTENNA_CORES),7_abstract_lef,abstract,ANTENNA)

$(ANTENNA)/fde_antenna_%.lib: $(ANTENNA)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl constraints/fde_antenna.sdc
	VIEW=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call STAGE,fde_antenna,$(ANTENNA_CORES),7_abstract_$*,abstract,ANTENNA)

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

$(TOP)/4_stitch.odb: $(TOP)/4_global.odb flow/scan_stitch.tcl
	$(call STAGE,fde_top,$(TOP_CORES),4_stitch,scan_stitch,TOP)

$(TOP)/4_place.odb: $(TOP)/4_stitch.odb flow/detail_place.tcl
	$(call STAGE,fde_top,$(TOP_CORES),4_place,detail_place,TOP)

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

# Function checks of both levels with coverage
# and mutants, the partition's flow through placement with its setup, macro
# and supply checks, the early sign-off of both levels, and the floorplan and
# scan targets, which must also fail on a database with planted faults.
CI       := $(BUILD)/ci
SIGNOFF  ?= signoff
CI_CHECK  = CHECK_FLOW=flow/common.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ci: ci-function ci-flow ci-early ci-floorplan ci-constraints

ci-function:
	python3 model/test_model.py
	$(SIGNOFF) run signoff/fde_antenna.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI)/fde_antenna
	$(SIGNOFF) run signoff/fde_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI)/fde_top

ci-flow: place-antenna ci-antenna synth-top

ci-early: ci-flow
	$(SIGNOFF) run signoff/fde_antenna.toml --early $(ANTENNA)/4_place.odb --out $(CI)/fde_antenna.early
	$(SIGNOFF) run signoff/fde_top.toml --early $(TOP)/1_synth.v --out $(CI)/fde_top.early

ci-floorplan: ci-flow
	CHECK_LEVEL=fde_antenna CHECK_DB=$(ANTENNA)/4_place.odb CHECK_CHAINS=1 $(CI_CHECK)
	mkdir -p $(CI)
	CHECK_DB=$(ANTENNA)/4_place.odb CHECK_BAD_DB=$(CI)/floorplan_bad.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl
	CHECK_LEVEL=fde_antenna CHECK_DB=$(CI)/floorplan_bad.odb CHECK_CHAINS=1 $(CI_CHECK) > $(CI)/floorplan_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q "FAIL  macro_orient" $(CI)/floorplan_bad.log \
	  && grep -q "FAIL  pin_sides" $(CI)/floorplan_bad.log \
	  && grep -q "FAIL  chains" $(CI)/floorplan_bad.log

# Shift clocking and the repairs' pin uncertainty on the placed partition, and
# each check once more on a planted fault: the shift case on the scan_en port,
# and the pins' setup uncertainty left out.
CI_CONSTRAINTS = LEVEL=fde_antenna STAGE_DIR=$(ANTENNA) PLATFORM_DIR=$(PLATFORM_DIR) \
                 DONT_USE='$(DONT_USE)' CHECK_DB=$(ANTENNA)/4_place.odb \
                 $(OPENROAD) -exit -no_init -threads 2 scripts/check_constraints.tcl
CI_BAD_FLOW    = $(CURDIR)/$(CI)/uncertainty_bad

ci-constraints: ci-flow
	CHECK_ITEM=shift PROJECT_DIR=$(CURDIR) $(CI_CONSTRAINTS)
	CHECK_ITEM=uncertainty PROJECT_DIR=$(CURDIR) $(CI_CONSTRAINTS)
	mkdir -p $(CI) $(CI_BAD_FLOW)/flow
	sed 's/set_case_analysis 1 $$scan_enables/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/fde_antenna.sdc > $(CI)/shift_bad.sdc
	CHECK_ITEM=shift CHECK_SDC=$(CI)/shift_bad.sdc PROJECT_DIR=$(CURDIR) $(CI_CONSTRAINTS) \
	  > $(CI)/shift_bad.log 2>&1; test $$? -eq 1 && grep -q "FAIL  shift_clocks" $(CI)/shift_bad.log
	grep -v 'set_clock_uncertainty -setup' flow/common.tcl > $(CI_BAD_FLOW)/flow/common.tcl
	ln -sfn $(CURDIR)/constraints $(CI_BAD_FLOW)/constraints
	CHECK_ITEM=uncertainty PROJECT_DIR=$(CI_BAD_FLOW) $(CI_CONSTRAINTS) \
	  > $(CI)/uncertainty_bad.log 2>&1; test $$? -eq 1 && grep -q "FAIL  setup_uncertainty" $(CI)/uncertainty_bad.log

# ------------------------------------------------------------------------------
#  Clock tree, routing and final layout of both levels
# ------------------------------------------------------------------------------

# Each stage starts from the database of the one before. Global and detailed
# routing are separate stages, so that a placement is judged at global route
# before the long detailed route starts.
.PHONY: cts-antenna route-antenna final-antenna cts-top route-top final-top

KLAYOUT   ?= klayout
CELL_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef)
CELL_GDS   = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)

# The .lyt names its LEFs relative to the DEF's folder, so it is written there.
# The fake SRAMs have no layout and stay empty cells (GDS_ALLOW_EMPTY).
define STREAM
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(CELL_LEFS) $(3) --reference-dir $(1)
	sed -i 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(2) \
	  -rd in_def=$(abspath $(1))/6_final.def -rd in_files="$(CELL_GDS) $(4)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(abspath $(1))/6_final.gds \
	  -rd tech_file=$(abspath $(1))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_gds.log 2>&1
endef

ANTENNA_MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_128x64.lef fakeram7_128x64.lef fakeram_256x128.lef)
TOP_MACRO_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ANTENNA)/fde_antenna.lef

cts-antenna:   $(ANTENNA)/5_cts.odb
route-antenna: $(ANTENNA)/5_route.odb
final-antenna: $(ANTENNA)/6_final.odb $(ANTENNA)/6_final.gds

$(ANTENNA)/5_cts.odb: $(ANTENNA)/4_place.odb flow/cts.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),5_cts,cts,ANTENNA)

$(ANTENNA)/5_grt.odb: $(ANTENNA)/5_cts.odb flow/route.tcl
	ROUTE_STEP=global $(call STAGE,fde_antenna,$(ANTENNA_CORES),5_grt,route,ANTENNA)

$(ANTENNA)/5_route.odb: $(ANTENNA)/5_grt.odb flow/route.tcl
	ROUTE_STEP=detail $(call STAGE,fde_antenna,$(ANTENNA_CORES),5_route,route,ANTENNA)

$(ANTENNA)/6_final.odb: $(ANTENNA)/5_route.odb flow/final.tcl
	$(call STAGE,fde_antenna,$(ANTENNA_CORES),6_final,final,ANTENNA)

$(ANTENNA)/6_final.gds: $(ANTENNA)/6_final.odb
	$(call STREAM,$(ANTENNA),fde_antenna,$(ANTENNA_MACRO_LEFS),)

cts-top:   $(TOP)/5_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(TOP)/5_cts.odb: $(TOP)/4_place.odb flow/cts.tcl
	$(call STAGE,fde_top,$(TOP_CORES),5_cts,cts,TOP)

$(TOP)/5_grt.odb: $(TOP)/5_cts.odb flow/route.tcl
	ROUTE_STEP=global $(call STAGE,fde_top,$(TOP_CORES),5_grt,route,TOP)

$(TOP)/5_route.odb: $(TOP)/5_grt.odb flow/route.tcl
	ROUTE_STEP=detail $(call STAGE,fde_top,$(TOP_CORES),5_route,route,TOP)

# The routed top's last hold misses get hold buffers by ECO on the extracted
# layout (flow/hold_eco.tcl), and its last setup misses LVT swaps, which move
# no cell and no wire (flow/vt_swap.tcl).
$(TOP)/6_final.odb: $(TOP)/5_route.odb flow/final.tcl flow/hold_eco.tcl flow/vt_swap.tcl
	FINAL_SOURCE=5_route $(call STAGE,fde_top,$(TOP_CORES),6_final,final,TOP)
	$(call STAGE,fde_top,$(TOP_CORES),6_hold_eco,hold_eco,TOP)
	$(call STAGE,fde_top,$(TOP_CORES),6_vt_swap,vt_swap,TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(ANTENNA)/6_final.gds
	$(call STREAM,$(TOP),fde_top,$(TOP_MACRO_LEFS),$(abspath $(ANTENNA))/6_final.gds)

# The top's floorplan, pin and chain targets, on its placed database
check-floorplan-top: $(TOP)/4_place.odb
	CHECK_LEVEL=fde_top CHECK_DB=$(TOP)/4_place.odb CHECK_CHAINS=1 $(CI_CHECK)

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# The command judges each level whole, the partition first, since the top's
# levels check reads the partition's run. The project's own checks follow:
# scan shift and the four-state reset on the final netlists, the Vt report,
# the floorplan targets on the routed databases and timing across both levels.
.PHONY: signoff signoff-antenna signoff-top checks-antenna checks-top flat-timing views \
        check-bump-sources release

SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_CORES ?= 8
ANTENNA_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
TOP_SIGNOFF_CORES     ?= $(SIGNOFF_CORES)
# --record writes each run's figures to runs/signoff.csv (make release).
SIGNOFF_FLAGS ?=
CHECKS        := $(BUILD)/checks
FLAT          := $(BUILD)/flat
FLAT_RUNS      = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(FLAT)/$(mode)_$(corner).log))

# A level's run that fails still lets the project's checks and flat timing
# run on its outputs; its exit status is kept and judged at the end.
signoff: signoff-antenna signoff-top checks-antenna checks-top flat-timing
	@fail=0; for name in fde_antenna fde_top; do \
	  status=$$(cat $(SIGNOFF_OUT)/$$name.status 2>/dev/null || echo missing); \
	  echo "signoff run of $$name: exit status $$status"; \
	  test "$$status" = 0 || fail=1; \
	done; exit $$fail

signoff-antenna: final-antenna
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/fde_antenna.toml $(SIGNOFF_FLAGS) -j $(ANTENNA_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/fde_antenna; echo $$? > $(SIGNOFF_OUT)/fde_antenna.status

signoff-top: final-top abstract-antenna signoff-antenna check-bump-sources
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/fde_top.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/fde_top; echo $$? > $(SIGNOFF_OUT)/fde_top.status

# Release: the whole flow from an empty build folder with both levels' runs
# recorded, then both levels again with the release bars, which compare the
# figures with that record. The partition's run goes alongside the top's
# flow, and the two release runs side by side.
RELEASE_OUT := $(BUILD)/release

release:
	rm -rf $(RELEASE_OUT) && mkdir -p $(RELEASE_OUT)
	-$(MAKE) -k -j 2 signoff SIGNOFF_FLAGS=--record ANTENNA_SIGNOFF_CORES=6 TOP_SIGNOFF_CORES=13; \
	  echo $$? > $(RELEASE_OUT)/signoff.status
	$(SIGNOFF) run signoff/fde_antenna.toml --release -j 5 --out $(RELEASE_OUT)/fde_antenna \
	  > $(RELEASE_OUT)/fde_antenna.log 2>&1 & \
	$(SIGNOFF) run signoff/fde_top.toml --release -j 5 --out $(RELEASE_OUT)/fde_top \
	  > $(RELEASE_OUT)/fde_top.log 2>&1 & \
	wait
	@fail=$$(cat $(RELEASE_OUT)/signoff.status); echo "make signoff: exit status $$fail"; \
	for name in fde_antenna fde_top; do \
	  echo "release run of $$name: $$(tail -n 1 $(RELEASE_OUT)/$$name.log)"; \
	  tail -n 1 $(RELEASE_OUT)/$$name.log | grep -q '^SIGNOFF PASS' || fail=1; \
	done; exit $$fail

# The IR analysis feeds the top at its bumps, which follow the top's grid and
# partitions, so the configuration must hold the feed points of this grid.
$(TOP)/bump_sources.toml: $(TOP)/3_pdn.odb scripts/bump_sources.tcl
	BUMP_DB=$< BUMP_OUT=$@ $(OPENROAD) -exit -no_init scripts/bump_sources.tcl

check-bump-sources: $(TOP)/bump_sources.toml
	python3 scripts/check_bump_sources.py signoff/fde_top.toml $<

checks-antenna: final-antenna
	mkdir -p $(CHECKS)
	python3 scripts/scan_shift_sim.py $(ANTENNA)/6_final.odb $(ANTENNA)/scan_chains.txt \
	  --scratch $(CHECKS)/antenna_shift
	python3 scripts/four_state_reset.py $(ANTENNA)/6_final.v --scratch $(CHECKS)/antenna_reset
	python3 scripts/vt_report.py $(ANTENNA)/6_final.odb --level fde_antenna --out $(CHECKS)/fde_antenna_vt.txt
	CHECK_LEVEL=fde_antenna CHECK_DB=$(ANTENNA)/6_final.odb CHECK_CHAINS=1 $(CI_CHECK)

checks-top: final-top final-antenna | signoff-top
	mkdir -p $(CHECKS)
	python3 scripts/scan_shift_sim.py $(TOP)/6_final.odb $(TOP)/scan_chains.txt \
	  --partition $(ANTENNA)/6_final.odb $(ANTENNA)/scan_chains.txt --scratch $(CHECKS)/top_shift
	python3 scripts/four_state_reset.py $(TOP)/6_final.v --partition $(ANTENNA)/6_final.v \
	  --scratch $(CHECKS)/top_reset
	python3 scripts/vt_report.py $(TOP)/6_final.odb --level fde_top --out $(CHECKS)/fde_top_vt.txt
	CHECK_LEVEL=fde_top CHECK_DB=$(TOP)/6_final.odb CHECK_CHAINS=1 $(CI_CHECK)
	python3 scripts/ir_levels.py $(SIGNOFF_OUT)/fde_top $(SIGNOFF_OUT)/fde_antenna

# Timing across the hierarchy, from the netlists and parasitics of both
# levels' sign-off runs, one mode and corner a session.
flat-timing: $(FLAT_RUNS)

$(FLAT)/%.log: scripts/flat_timing.tcl | signoff-top
	mkdir -p $(FLAT)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT) \
	  TOP_DIR=$(SIGNOFF_OUT)/fde_top PARTITION_DIR=$(SIGNOFF_OUT)/fde_antenna \
	  PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -exit -threads 4 scripts/flat_timing.tcl > $@.tmp 2>&1; \
	  status=$$?; tail -8 $@.tmp; mv $@.tmp $@; exit $$status

# Hand-off views of the top for chip integration: GDS, LEF, Liberty, netlists,
# SPEF, constraints by mode and corner, and the Vt reports.
HANDOFF := $(BUILD)/handoff

include flow/handoff.mk

# ------------------------------------------------------------------------------
#  Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(ANTENNA) $(TOP)
