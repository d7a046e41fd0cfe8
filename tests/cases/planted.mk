# ==============================================================================
#  planted.mk : project checks failing on planted faults
# ==============================================================================

BUILD   ?= build
ANTENNA ?= $(BUILD)/fde_antenna
PLANTED ?= $(BUILD)/scan/planted

.PHONY: planted planted-vt planted-shift planted-reset

planted: planted-vt planted-shift planted-reset

# One SLVT cell, and an RVT share of 25% that taps, fill and decap would lift
# to 50%.
planted-vt:
	mkdir -p $(PLANTED)
	python3 scripts/vt_report.py tests/cases/vt_slvt.v > $(PLANTED)/vt_slvt.log; \
	  test $$? -eq 1 && grep -q "FAIL 1 SLVT" $(PLANTED)/vt_slvt.log
	python3 scripts/vt_report.py tests/cases/vt_low_rvt.v > $(PLANTED)/vt_low_rvt.log; \
	  test $$? -eq 1 && grep -q "FAIL RVT share 25.0%" $(PLANTED)/vt_low_rvt.log

# The stitched partition with the middle chain link cut.
planted-shift: $(ANTENNA)/4_stitch.odb
	mkdir -p $(PLANTED)
	python3 tests/cases/scan_cut_link.py $(ANTENNA)/4_stitch.odb $(PLANTED)/scan_cut.v
	python3 scripts/scan_shift_sim.py $(PLANTED)/scan_cut.v $(ANTENNA)/scan_chains.txt \
	  --scratch $(PLANTED)/shift > $(PLANTED)/scan_cut.log; \
	  test $$? -eq 1 && grep -q "never emerges" $(PLANTED)/scan_cut.log

# The partition's synthesized netlist with the seq_done flop never clocked.
planted-reset: $(ANTENNA)/1_synth.v
	mkdir -p $(PLANTED)
	python3 tests/cases/reset_stop_clock.py $(ANTENNA)/1_synth.v $(PLANTED)/reset_stop.v \
	  'u_slot_ctrl.seq_done$$_SDFF_PP0_'
	python3 scripts/four_state_reset.py $(PLANTED)/reset_stop.v --scratch $(PLANTED)/reset \
	  > $(PLANTED)/reset_stop.log; \
	  test $$? -eq 1 && grep -q "FAIL  seq_done" $(PLANTED)/reset_stop.log
