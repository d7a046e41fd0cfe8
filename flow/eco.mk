# ==============================================================================
#  eco.mk : revision 1.1 antenna enable as an ECO on the routed top
# ==============================================================================

.PHONY: eco-source synth-eco eco-top final-eco signoff-eco checks-eco views-eco

ECO_SRC     := $(BUILD)/eco_src
ECO         := $(BUILD)/fde_top_eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

eco-source: $(ECO_SRC)/patched.stamp
synth-eco:  $(ECO)/1_synth.v
eco-top:    $(ECO)/5_eco_hold.odb
final-eco:  $(ECO)/6_final.odb $(ECO)/6_final.gds

# ------------------------------------------------------------------------------
#  Patched copy of the sources
# ------------------------------------------------------------------------------

$(ECO_SRC)/patched.stamp: $(RTL_FILES) $(wildcard rtl/models/*.v tb/* model/*.py tests/cases/*) design.json $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# Same settings as the release's top, so that equivalence proves the ECO
# netlist against the revised RTL. The few registers that synthesis leaves
# unnamed take their 1.0 names, which the ECO database keeps.
$(ECO)/1_synth.v: $(RTL_FILES) eco/rtl.patch eco/align_names.py $(TOP)/1_synth.v flow/fde_top.mk $(PLATFORM_DIR)/config.mk \
                  | $(ECO_SRC)/patched.stamp
	mkdir -p $(ECO)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fde_top.mk WORK_HOME=$(abspath $(ECO))/orfs \
	  VERILOG_FILES='$(abspath $(ECO_RTL))' NUM_CORES=$(TOP_CORES) \
	  $(abspath $(ECO))/orfs/results/asap7/fde_top/base/1_2_yosys.v \
	  > $(ECO)/1_synth.log 2>&1
	python3 eco/align_names.py $(TOP)/1_synth.v $(ECO)/orfs/results/asap7/fde_top/base/1_2_yosys.v $@
	cp $(ECO)/orfs/reports/asap7/fde_top/base/synth_stat.txt $(ECO)/1_synth_stat.txt
	grep -m1 -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Number of cells' $(ECO)/1_synth_stat.txt

# ------------------------------------------------------------------------------
#  ECO on the routed 1.0 top
# ------------------------------------------------------------------------------

# The lane's estimate nets are found by their logic function in the 1.0
# netlist, and the ECO logic is mapped with those nets' polarity.
$(ECO)/estimate_nets.tcl: $(TOP)/6_final.v eco/estimate_nets.py $(PLATFORM_DIR)/config.mk
	mkdir -p $(ECO)
	python3 eco/estimate_nets.py $(TOP)/6_final.v --platform $(PLATFORM_DIR) --out $@

$(ECO)/eco_logic.v: eco/ant_en_logic.v flow/eco_logic.tcl $(ECO)/estimate_nets.tcl
	ECO_DIR=$(ECO) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	  yosys -c flow/eco_logic.tcl > $(ECO)/eco_logic.log 2>&1

# Edit, placement, clock leaves, scan and hold repair on the 1.0 database
$(ECO)/5_eco_edit.odb: $(TOP)/6_final.odb $(ECO)/1_synth.v $(ECO)/eco_logic.v flow/eco.tcl flow/eco_spef.py flow/eco_place.tcl
	ECO_START=$(TOP)/6_final.odb ECO_SPEF_DIR=$(TOP) ECO_CHAINS=$(TOP)/scan_chains.txt \
	  $(call STAGE,fde_top,$(TOP_CORES),5_eco_edit,eco,ECO)

# Route of the touched nets with every 1.0 wire held. A route that leaves
# markers on held nets (exit status 3) runs again with those nets released.
ECO_ROUTE_ENV = ECO_ROUND=$(1) STAGE_DIR=$(ECO) PARTITION_DIR=$(ANTENNA) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_ROUTE_THREADS=$(TOP_CORES)
# Each attempt routes, and a check of its own session then names the nets to
# route again (flow/eco_route.py); status 3 asks for another attempt. Each
# reroute meets some new held neighbours (trial 11: 364, 102, 78, 70 and 23
# markers against held nets after the checks of its eight attempts, two of
# which went to a marker the router left), so the loop allows 16 attempts.
ECO_ROUTE = rm -f $(ECO)/$(1)_stuck.txt $(ECO)/$(1)_next.txt $(ECO)/$(1)_route*.log $(ECO)/$(1)_check*.log; \
	for attempt in $$(seq 1 16); do \
	  $(ECO_ROUTE_ENV) $(OPENROAD) -python -exit -no_init flow/eco_route.py \
	    > $(ECO)/$(1)_route$$attempt.log 2>&1; status=$$?; grep '^eco_route' $(ECO)/$(1)_route$$attempt.log; \
	  test $$status -eq 3 && continue; test $$status -eq 0 || exit $$status; \
	  $(ECO_ROUTE_ENV) ECO_STEP=check $(OPENROAD) -python -exit -no_init flow/eco_route.py \
	    > $(ECO)/$(1)_check$$attempt.log 2>&1; status=$$?; \
	  grep '^eco_route' $(ECO)/$(1)_check$$attempt.log | grep -v '^eco_route: marker'; \
	  test $$status -eq 0 && exit 0; test $$status -eq 3 || exit $$status; \
	done; exit 1

$(ECO)/5_eco.def: $(ECO)/5_eco_edit.odb flow/eco_route.py
	$(call ECO_ROUTE,5_eco)

$(ECO)/5_eco.odb: $(ECO)/5_eco.def flow/eco_load.tcl
	$(call STAGE,fde_top,$(TOP_CORES),5_eco,eco_load,ECO)

# Hold is repaired on the extracted wires of the routed ECO, and the nets of
# the hold buffers are routed again the same way.
$(ECO)/5_eco_extract.spef: $(ECO)/5_eco.odb flow/eco_hold.tcl flow/eco_place.tcl
	ECO_STEP=extract $(call STAGE,fde_top,$(TOP_CORES),5_eco_extract,eco_hold,ECO)

$(ECO)/5_eco_hold_edit.odb: $(ECO)/5_eco_extract.spef
	ECO_STEP=repair $(call STAGE,fde_top,$(TOP_CORES),5_eco_hold_edit,eco_hold,ECO)

$(ECO)/5_eco_hold.def: $(ECO)/5_eco_hold_edit.odb flow/eco_route.py
	$(call ECO_ROUTE,5_eco_hold)

$(ECO)/5_eco_hold.odb: $(ECO)/5_eco_hold.def flow/eco_load.tcl
	ECO_ROUND=5_eco_hold $(call STAGE,fde_top,$(TOP_CORES),5_eco_hold,eco_load,ECO)

$(ECO)/6_final.odb: $(ECO)/5_eco_hold.odb flow/final.tcl
	FINAL_SOURCE=5_eco_hold $(call STAGE,fde_top,$(TOP_CORES),6_final,final,ECO)

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(ANTENNA)/6_final.gds
	$(call STREAM,$(ECO),fde_top,$(TOP_MACRO_LEFS),$(abspath $(ANTENNA))/6_final.gds)

# ------------------------------------------------------------------------------
#  Sign-off of the ECO level
# ------------------------------------------------------------------------------

# The ECO level has the top's limits, its own frozen table and bounds, and the
# revised bench in the patched copy.
ECO_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
FLAT_ECO          := $(BUILD)/flat_eco
FLAT_ECO_RUNS      = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(FLAT_ECO)/$(mode)_$(corner).log))

signoff-eco: final-eco eco-source abstract-antenna signoff-antenna | signoff-top
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/fde_top_eco.toml $(SIGNOFF_FLAGS) -j $(ECO_SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/fde_top_eco; echo $$? > $(SIGNOFF_OUT)/fde_top_eco.status

checks-eco: final-eco final-antenna | signoff-eco
	mkdir -p $(CHECKS)
	python3 scripts/scan_shift_sim.py $(ECO)/6_final.odb $(ECO)/scan_chains.txt \
	  --partition $(ANTENNA)/6_final.odb $(ANTENNA)/scan_chains.txt --scratch $(CHECKS)/eco_shift
	python3 scripts/four_state_reset.py $(ECO)/6_final.v --partition $(ANTENNA)/6_final.v \
	  --scratch $(CHECKS)/eco_reset
	python3 scripts/vt_report.py $(ECO)/6_final.odb --level fde_top --out $(CHECKS)/fde_top_eco_vt.txt
	CHECK_LEVEL=fde_top CHECK_DB=$(ECO)/6_final.odb CHECK_CHAINS=1 $(CI_CHECK)
	python3 scripts/ir_levels.py $(SIGNOFF_OUT)/fde_top_eco $(SIGNOFF_OUT)/fde_antenna

flat-timing-eco: $(FLAT_ECO_RUNS)

$(FLAT_ECO)/%.log: scripts/flat_timing.tcl | signoff-eco
	mkdir -p $(FLAT_ECO)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_ECO) \
	  TOP_DIR=$(SIGNOFF_OUT)/fde_top_eco PARTITION_DIR=$(SIGNOFF_OUT)/fde_antenna \
	  PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -exit -threads 4 scripts/flat_timing.tcl > $@.tmp 2>&1; \
	  status=$$?; tail -8 $@.tmp; mv $@.tmp $@; exit $$status

# ------------------------------------------------------------------------------
#  Hand-off views of revision 1.1
# ------------------------------------------------------------------------------

# The same views from the ECO's layout and sign-off run, beside 1.0's. Pins
# and outline are kept, so the LEF abstract must equal 1.0's.
HANDOFF_ECO := $(BUILD)/handoff_eco

views-eco: final-eco
	$(MAKE) --no-print-directory views check-views HANDOFF_SOURCE=$(ECO) HANDOFF=$(HANDOFF_ECO) \
	  HANDOFF_WORK=$(BUILD)/handoff_eco_work SIGNED_TOP=$(SIGNOFF_OUT)/fde_top_eco
	$(MAKE) --no-print-directory $(HANDOFF)/fde_top.lef
	diff -I '^#' $(HANDOFF)/fde_top.lef $(HANDOFF_ECO)/fde_top.lef > $(BUILD)/handoff_eco_work/lef.diff \
	  && echo "views-eco: LEF abstract equals release 1.0's" \
	  || { echo "views-eco: LEF abstract differs from release 1.0's"; exit 1; }

# make views builds both releases' views; the call for 1.1 names its own folder.
ifeq ($(HANDOFF),$(BUILD)/handoff)
views: views-eco
endif
