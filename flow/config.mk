# Synthesis settings for OpenROAD-flow-scripts
export DESIGN_NAME = skip_engine
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# Slow corner, with LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# With the stock adder map and the generic ABC pass, the quantizer's multipliers miss
# this clock at the slow corner, so both are off.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat netlist with register names kept, and no source paths in it
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
