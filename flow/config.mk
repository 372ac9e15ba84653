# ============================================================================
# config.mk  Synthesis settings for the ORFS run
# ============================================================================

# Design
export DESIGN_NAME             = ddb_channel
export DESIGN_NICKNAME         = ddb_channel
export PLATFORM                = asap7
export VERILOG_FILES           = $(RTL_FILES)
export SDC_FILE                = $(SDC_FUNC)
export ABC_CLOCK_PERIOD_IN_PS  = 889

# SRAM macro
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Library
# The platform defaults to the fast corner, so synthesis would size for the
# wrong one. LVT comes first because the first flavour gives the flops.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT

# Frontend and hierarchy
# Register arrays stay plain flip-flops. As inferred memories their write
# ports were merged and the words renumbered, so completed_rows[0] held the
# rows of slices 0 and 1, and the rtl comparison paired the wrong bits.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SLANG_ARGS        = --no-implicit-memories
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Mapping
# The stock full-adder map gives ripple chains of FAx1 and HAxp5 that miss
# the accumulator loop, so adders go through ABC with the Kogge-Stone
# lookahead instead. -noabc skips the generic ABC pass inside synth.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
