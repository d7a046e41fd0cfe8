# ==============================================================================
#  fde_antenna.mk : synthesis settings of the antenna partition
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = fde_antenna
export DESIGN_NICKNAME = fde_antenna
export SDC_FILE        = $(PROJECT_DIR)/constraints/fde_antenna.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------

# RVT comes first, so flops, ties, clock buffers and fill are RVT and LVT is
# only taken where ABC needs the speed.
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC

# The stock full-adder map and the inner ABC pass of synth give slow
# multipliers at this size, so both are left out.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

MACRO_MASTERS          = fakeregfile_128x64 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*
