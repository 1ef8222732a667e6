# Dorado-FEA synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME     = fea
export DESIGN_NICKNAME = fea
export PLATFORM        = asap7

# Sources
export VERILOG_FILES = $(FEA_ROOT)/rtl/fea_pkg.sv \
                       $(filter-out %/fea_pkg.sv,$(sort $(wildcard $(FEA_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(FEA_ROOT)/constraints/fea_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries: slow corner, LVT base with SLVT for the critical paths
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Mapping for a 1 ns clock at the slow corner. The stock adder map
# (FAx1, HAxp5) and Yosys's own ABC pass give slower carry chains.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Keep each module's cells under its instance name, which the floorplan
# queries. Small modules need the zero threshold to stay separate.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
