# ==============================================================================
#  handoff.mk : hand-off views of the top for chip integration
# ==============================================================================

# Included by the Makefile, which sets TOP, ANTENNA, HANDOFF, SIGNOFF_OUT and
# STAGE. HANDOFF_SOURCE, HANDOFF, HANDOFF_WORK and SIGNED_TOP select another
# layout of the top, such as the ECO's.

.PHONY: views check-views check-views-gds check-views-lef check-views-liberty \
        check-views-timing check-views-faults

HANDOFF_SOURCE  ?= $(TOP)
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_CORES   ?= 2
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast
SIGNED_TOP      ?= $(SIGNOFF_OUT)/fde_top
SIGNED_ANTENNA  := $(SIGNOFF_OUT)/fde_antenna
CORNER_CODE_slow    := SS
CORNER_CODE_typical := TT
CORNER_CODE_fast    := FF

SIGNED_SPEF = $(foreach code,SS TT FF,$(SIGNED_TOP)/parasitics/$(code).spef $(SIGNED_ANTENNA)/parasitics/$(code).spef)

HANDOFF_VIEWS = \
  $(HANDOFF)/fde_top.gds \
  $(HANDOFF)/fde_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fde_top_$(corner).lib) \
  $(HANDOFF)/fde_top.v $(HANDOFF)/fde_antenna.v $(HANDOFF)/fde_top_hier.v $(HANDOFF)/spef_instances.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fde_top_$(corner).spef $(HANDOFF)/fde_antenna_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fde_top_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/fde_top_vt.txt $(HANDOFF)/fde_antenna_vt.txt

HANDOFF_STAGE = HANDOFF_TOP=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF) HANDOFF_SIGNOFF=$(SIGNED_TOP) \
  $(call STAGE,fde_top,$(HANDOFF_CORES),$(1),$(2),HANDOFF_WORK)

views: $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
#  Sign-off runs of these databases
# ------------------------------------------------------------------------------

# The parasitics and the signed-off slack belong to the netlists that the
# sign-off runs exported, which must equal the final ones.
$(HANDOFF_WORK)/signed.stamp: $(HANDOFF_SOURCE)/6_final.v $(ANTENNA)/6_final.v \
                              $(SIGNED_TOP)/layout/final.v $(SIGNED_ANTENNA)/layout/final.v
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)
	cmp -s $(HANDOFF_SOURCE)/6_final.v $(SIGNED_TOP)/layout/final.v || \
	  { echo "views: $(SIGNED_TOP) is not a sign-off run of $(HANDOFF_SOURCE)/6_final.v"; exit 1; }
	cmp -s $(ANTENNA)/6_final.v $(SIGNED_ANTENNA)/layout/final.v || \
	  { echo "views: $(SIGNED_ANTENNA) is not a sign-off run of $(ANTENNA)/6_final.v"; exit 1; }
	touch $@

# ------------------------------------------------------------------------------
#  Layout and abstract
# ------------------------------------------------------------------------------

# The top's stream already holds the partitions' layout. The fake SRAMs stay
# empty cells.
$(HANDOFF)/fde_top.gds: $(HANDOFF_SOURCE)/6_final.gds $(ANTENNA)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/6_final.gds $@

$(HANDOFF)/fde_top.lef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)
	$(call HANDOFF_STAGE,handoff_lef,handoff_lef)

# ------------------------------------------------------------------------------
#  Timing models and constraints
# ------------------------------------------------------------------------------

# One corner a session, with the partitions' views of that corner.
$(HANDOFF)/fde_top_%.lib: $(HANDOFF_WORK)/signed.stamp $(HANDOFF_SOURCE)/6_final.odb $(ANTENNA_VIEWS) $(SIGNED_SPEF) \
                          constraints/fde_top.sdc flow/handoff_liberty.tcl flow/handoff_libraries.tcl
	HANDOFF_CORNER=$* $(call HANDOFF_STAGE,handoff_liberty_$*,handoff_liberty)

# The constraints of one mode at one corner, with every port delay's
# reference register resolved.
$(HANDOFF)/fde_top_%.sdc: $(HANDOFF_WORK)/signed.stamp $(HANDOFF_SOURCE)/6_final.odb $(ANTENNA_VIEWS) $(SIGNED_SPEF) \
                          constraints/fde_top.sdc flow/handoff_sdc.tcl flow/handoff_libraries.tcl
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call HANDOFF_STAGE,handoff_sdc_$*,handoff_sdc)

# ------------------------------------------------------------------------------
#  Netlists and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF)/fde_top.v: $(HANDOFF_WORK)/signed.stamp
	cp $(HANDOFF_SOURCE)/6_final.v $@

$(HANDOFF)/fde_antenna.v: $(HANDOFF_WORK)/signed.stamp
	cp $(ANTENNA)/6_final.v $@

# Both levels in one file, linked in sta from the cell and SRAM Liberty alone,
# with the list of instances that each SPEF serves.
$(HANDOFF)/fde_top_hier.v $(HANDOFF)/spef_instances.txt &: $(HANDOFF_WORK)/signed.stamp flow/handoff_netlist.tcl
	HANDOFF_TOP_NETLIST=$(HANDOFF_SOURCE)/6_final.v HANDOFF_PARTITION_NETLIST=$(ANTENNA)/6_final.v \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_WORK)/liberty_netlist PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -exit -threads 1 flow/handoff_netlist.tcl > $(HANDOFF_WORK)/handoff_netlist.log 2>&1; \
	  status=$$?; tail -2 $(HANDOFF_WORK)/handoff_netlist.log; exit $$status

$(HANDOFF)/fde_top_%.spef: $(HANDOFF_WORK)/signed.stamp $(SIGNED_SPEF)
	cp $(SIGNED_TOP)/parasitics/$(CORNER_CODE_$*).spef $@

$(HANDOFF)/fde_antenna_%.spef: $(HANDOFF_WORK)/signed.stamp $(SIGNED_SPEF)
	cp $(SIGNED_ANTENNA)/parasitics/$(CORNER_CODE_$*).spef $@

# ------------------------------------------------------------------------------
#  Vt reports
# ------------------------------------------------------------------------------

$(HANDOFF)/fde_top_vt.txt: $(HANDOFF_SOURCE)/6_final.odb scripts/vt_report.py
	mkdir -p $(HANDOFF)
	python3 scripts/vt_report.py $(HANDOFF_SOURCE)/6_final.odb --level fde_top --out $@

$(HANDOFF)/fde_antenna_vt.txt: $(ANTENNA)/6_final.odb scripts/vt_report.py
	mkdir -p $(HANDOFF)
	python3 scripts/vt_report.py $(ANTENNA)/6_final.odb --level fde_antenna --out $@

# ------------------------------------------------------------------------------
#  Checks of the views
# ------------------------------------------------------------------------------

HANDOFF_CHECKS  = $(HANDOFF_WORK)/checks
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
TIMING_CHECKS   = $(foreach view,abstract,$(foreach mode,$(HANDOFF_MODES),\
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(view)_$(mode)_$(corner).log)))

LEF_CHECK = LEVEL=fde_top PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(HANDOFF_WORK) \
  CHECK_ODB=$(HANDOFF_SOURCE)/6_final.odb $(OPENROAD) -exit -no_init -threads 1 scripts/handoff_lef_check.tcl
LIBERTY_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit -threads 1 scripts/handoff_liberty_check.tcl

# The timing sessions run without the sign-off tool on the path or in the
# environment. The signoff command shares its folder with sta, so sta is
# reached through a folder of its own.
STA_BINARY  := $(shell command -v sta)
TIMING_CHECK = env -i PATH=$(abspath $(HANDOFF_WORK))/bin:/usr/bin:/bin HOME=$(HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
  SIGNED_OFF=$(abspath $(SIGNED_TOP)) $(1) sta -no_init -exit -threads 1 scripts/handoff_timing_check.tcl

$(HANDOFF_WORK)/bin/sta:
	mkdir -p $(dir $@)
	ln -sf $(STA_BINARY) $@

check-views: check-views-gds check-views-lef check-views-liberty check-views-timing

check-views-gds: $(HANDOFF)/fde_top.gds $(HANDOFF)/fde_top.lef
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_PYTHON) scripts/handoff_gds_check.py $(HANDOFF)/fde_top.gds \
	  --partition-gds $(ANTENNA)/6_final.gds --lef $(HANDOFF)/fde_top.lef --out $(HANDOFF_CHECKS)/gds.txt

check-views-lef: $(HANDOFF)/fde_top.lef $(HANDOFF_SOURCE)/6_final.odb
	mkdir -p $(HANDOFF_CHECKS)
	CHECK_LEF=$(HANDOFF)/fde_top.lef $(LEF_CHECK) > $(HANDOFF_CHECKS)/lef.log 2>&1; \
	  status=$$?; grep handoff_lef_check $(HANDOFF_CHECKS)/lef.log; exit $$status

check-views-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fde_top_$(corner).lib) \
                     $(HANDOFF)/fde_top_hier.v $(HANDOFF)/fde_top.lef
	mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_DIR=$(HANDOFF) CHECK_SCRATCH=$(HANDOFF_CHECKS)/liberty $(LIBERTY_CHECK) \
	  > $(HANDOFF_CHECKS)/liberty.log 2>&1; \
	  status=$$?; grep handoff_liberty_check $(HANDOFF_CHECKS)/liberty.log; exit $$status

# Each mode and corner in a fresh sta session: the top netlist and SPEF with
# the partition's Liberty view, as sign-off timed it. Every worst slack must
# lie within 1 ps of the signed-off one, and a session without a PASS fails.
# The hierarchical netlist times the partitions from their own netlist and
# SPEF rather than their timing model, so its slack differs from the top's
# sign-off by construction (13.7 ps of hold at SS on the first hand-off); it
# is judged by flat timing instead.
check-views-timing: $(TIMING_CHECKS)
	@grep -h '^handoff_timing: [a-z]' $(TIMING_CHECKS)
	@status=0; for log in $(TIMING_CHECKS); do \
	  grep -q '^handoff_timing: PASS' $$log || { echo "check-views-timing: FAIL $$log"; status=1; }; \
	  done; exit $$status

$(HANDOFF_CHECKS)/timing_%.log: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/bin/sta scripts/handoff_timing_check.tcl \
                                flow/handoff_libraries.tcl
	mkdir -p $(HANDOFF_CHECKS)
	-$(call TIMING_CHECK,CHECK_VIEW=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_CORNER=$(word 3,$(subst _, ,$*)) CHECK_OUT=$(abspath $(HANDOFF_CHECKS)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
	  PARTITION_LIB=$(abspath $(ANTENNA))/fde_antenna_$(word 3,$(subst _, ,$*)).lib) > $@ 2>&1

# Each check must fail on a damaged copy of its input: an abstract whose
# obstructions cover the whole box, timing models that lost a port, the top's
# SPEF read for the partitions, constraints that source the sign-off helper,
# and a netlist without the partition.
check-views-faults: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/bin/sta
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/views
	ln -s $(abspath $(HANDOFF))/fde_top_hier.v $(HANDOFF_FAULTS)/views/fde_top_hier.v
	awk '/^  SIZE/ { size = $$2 " " $$4 } /^  OBS/ { inside = 1 } \
	  inside && /RECT/ { $$0 = "      RECT 0 0 " size " ;" } { print }' \
	  $(HANDOFF)/fde_top.lef > $(HANDOFF_FAULTS)/views/fde_top.lef
	CHECK_LEF=$(HANDOFF_FAULTS)/views/fde_top.lef $(LEF_CHECK) > $(HANDOFF_FAULTS)/lef.log 2>&1; \
	  test $$? -eq 1 && grep -q "reaches into the notch" $(HANDOFF_FAULTS)/lef.log
	for corner in $(HANDOFF_CORNERS); do \
	  sed 's/pin("eq_valid")/pin("eq_valid_q")/' $(HANDOFF)/fde_top_$$corner.lib \
	    > $(HANDOFF_FAULTS)/views/fde_top_$$corner.lib; \
	done
	HANDOFF_DIR=$(HANDOFF_FAULTS)/views CHECK_SCRATCH=$(HANDOFF_FAULTS)/liberty $(LIBERTY_CHECK) \
	  > $(HANDOFF_FAULTS)/liberty.log 2>&1; \
	  test $$? -eq 1 && grep -q "port eq_valid is missing" $(HANDOFF_FAULTS)/liberty.log
	for file in spef_instances.txt fde_top_slow.spef fde_top_func_slow.sdc; do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULTS)/views/$$file; done
	ln -s $(abspath $(HANDOFF))/fde_top_slow.spef $(HANDOFF_FAULTS)/views/fde_antenna_slow.spef
	$(call TIMING_CHECK,CHECK_VIEW=hier CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_OUT=$(abspath $(HANDOFF_FAULTS))/timing HANDOFF_DIR=$(abspath $(HANDOFF_FAULTS))/views) \
	  > $(HANDOFF_FAULTS)/spef.log 2>&1; \
	  test $$? -eq 1 && grep -q "drivers without parasitics" $(HANDOFF_FAULTS)/spef.log
	rm $(HANDOFF_FAULTS)/views/fde_top_func_slow.sdc
	(echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/fde_top_func_slow.sdc) \
	  > $(HANDOFF_FAULTS)/views/fde_top_func_slow.sdc
	$(call TIMING_CHECK,CHECK_VIEW=hier CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_OUT=$(abspath $(HANDOFF_FAULTS))/timing HANDOFF_DIR=$(abspath $(HANDOFF_FAULTS))/views) \
	  > $(HANDOFF_FAULTS)/timing.log 2>&1; \
	  test $$? -eq 1 && grep -q "is not plain SDC" $(HANDOFF_FAULTS)/timing.log
	: > $(HANDOFF_FAULTS)/empty.v
	HANDOFF_TOP_NETLIST=$(HANDOFF_SOURCE)/6_final.v HANDOFF_PARTITION_NETLIST=$(HANDOFF_FAULTS)/empty.v \
	  HANDOFF_DIR=$(HANDOFF_FAULTS) HANDOFF_SCRATCH=$(HANDOFF_FAULTS)/liberty_netlist PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -exit -threads 1 flow/handoff_netlist.tcl > $(HANDOFF_FAULTS)/netlist.log 2>&1; \
	  test $$? -eq 1 && grep -q "is a black box" $(HANDOFF_FAULTS)/netlist.log
	@echo "check-views-faults: PASS, every check failed on its damaged input"
