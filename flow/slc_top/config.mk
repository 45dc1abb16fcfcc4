export PLATFORM         = asap7
export DESIGN_NAME      = slc_top
export DESIGN_NICKNAME  = slc_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# mk/flow.mk passes the file list, so that the list is kept in one place.
export VERILOG_FILES      = $(TOP_VERILOG)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/slc_top.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The slice is hardened on its own and stands here as a macro, by its
# abstract and its slow timing view, so synthesis keeps it whole. The front
# end reads every RTL file, the slice's SRAM wrappers too, so the slice's
# SRAM libraries are read as well, although no SRAM of the slice is mapped.
# mk/flow.mk passes its build folder as an absolute path, so that a run in
# another folder reads the slice views copied there.
FLOW_BUILD_DIR ?= $(PROJECT_ROOT)/build
SLICE_VIEWS     = $(FLOW_BUILD_DIR)/slc_slice/views
TOP_MACROS  = fakeregfile_128x64
SLICE_SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(SLICE_VIEWS)/slc_slice.lef
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS) $(SLICE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                         $(SLICE_VIEWS)/slc_slice_slow.lib

# SYNTHESIS
# The same mapping as the slice: slow corner, LVT first, SLVT for the worst
# paths only.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 938
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0

# Each channel stays a module of its own. Flattened, synthesis merges the
# registers that are equal in every lane (configuration, injection and reset
# stages) into one flop that drives all four slices across the strip. The
# front end names each instance's module after its path.
CHANNELS                  = $(foreach lane,0 1 2 3,slc_channel$$slc_top.g_lane[$(lane)].u_channel)
export SYNTH_KEEP_MODULES = $(CHANNELS)
