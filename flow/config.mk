# ============================================================================
# config.mk
# ORFS synthesis settings of the kortrijk_spn block
# ============================================================================

KORTRIJK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM    = asap7
export DESIGN_NAME = kortrijk_spn

# ============================================================================
# Sources
# ============================================================================

export SYNTH_HDL_FRONTEND = slang

export VERILOG_FILES = $(KORTRIJK_HOME)/rtl/kortrijk_spn.sv \
                       $(KORTRIJK_HOME)/rtl/spn_frontend.sv \
                       $(KORTRIJK_HOME)/rtl/spn_line_buffer.sv \
                       $(KORTRIJK_HOME)/rtl/spn_window.sv \
                       $(KORTRIJK_HOME)/rtl/spn_sequencer.sv \
                       $(KORTRIJK_HOME)/rtl/spn_gather.sv \
                       $(KORTRIJK_HOME)/rtl/spn_weighted_sum.sv \
                       $(KORTRIJK_HOME)/rtl/spn_divider.sv \
                       $(KORTRIJK_HOME)/rtl/spn_normalize.sv \
                       $(KORTRIJK_HOME)/rtl/spn_guidance_delay.sv \
                       $(KORTRIJK_HOME)/rtl/spn_output.sv \
                       $(KORTRIJK_HOME)/rtl/spn_sram_256x256.sv \
                       $(KORTRIJK_HOME)/rtl/spn_clock_gate.sv

export SDC_FILE = $(KORTRIJK_HOME)/flow/constraints/kortrijk_spn.sdc

# ============================================================================
# SRAM
# ============================================================================

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ============================================================================
# Library
# ============================================================================

# The platform defaults to the fast corner
export CORNER = WC

# The first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT SLVT

# The platform assigns this list after the design settings are read, so it is
# overridden here and repeats the platform's own entries. DFFHQx4 has no scan
# twin, and without it every flop maps to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_*

# ============================================================================
# Mapping
# ============================================================================

# The grade's period, passed by the project's make
ifeq ($(CLOCK_PERIOD_PS),)
$(error CLOCK_PERIOD_PS is not set; the project's make passes the grade's period)
endif
export ABC_CLOCK_PERIOD_IN_PS = $(CLOCK_PERIOD_PS)

# The stock full and half adder cells are slow at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1
