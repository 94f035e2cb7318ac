export PLATFORM = asap7
export DESIGN_NAME = lea_top
export DESIGN_NICKNAME = lea_top

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/lea_top.func.sdc

# SYNTHESIS
# The partition is hardened on its own and stays a black box here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lea_lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# SRAMS
# Only the partition holds them, but their wrappers are among the sources.
RAM_VIEWS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LEFS = $(RAM_VIEWS)
export ADDITIONAL_LIBS = $(RAM_VIEWS:$(PLATFORM_DIR)/lef/%.lef=$(PLATFORM_DIR)/lib/NLDM/%.lib)
