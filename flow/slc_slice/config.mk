export PLATFORM         = asap7
export DESIGN_NAME      = slc_slice
export DESIGN_NICKNAME  = slc_slice

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# mk/flow.mk passes the file list, so that the list is kept in one place.
export VERILOG_FILES      = $(SLICE_VERILOG)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/slc_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# The slow corner sets the mapping, and LVT comes first so that flops and clock
# buffers are LVT. SLVT is offered for the worst paths only, against the 35% cap.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 938
export SYNTH_HIERARCHICAL    = 1
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export ABC_AREA              = 0
