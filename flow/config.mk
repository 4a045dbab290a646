export DESIGN_NAME = pawnee_ras
FLOW_CONFIG_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PLATFORM    = asap7

# SOURCES
export VERILOG_FILES      = $(FLOW_RTL)
export SDC_FILE           = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# MACROS
FLOW_MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeram7_256x34 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Mapping is done at the slow corner. LVT comes first so that flops and clock
# buffers are LVT; RVT stays loaded for the port driver (BUFx4_ASAP7_75t_R) and
# the clock gate cell. With SLVT as well, 30% of the cells came out SLVT against
# the limit of 25%, so synthesis maps to LVT and RVT only.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# rx_channel keeps its hierarchy so that its cells carry the u_rxN/ prefix the
# fences are built from.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL   = $(FLOW_CONFIG_DIR)/synth_keep.tcl

# ROUTING
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
