export PLATFORM = asap7
export DESIGN_NAME = lea_lane
export DESIGN_NICKNAME = lea_lane

# The partition's own sources, as listed for sign-off.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/lea_lane.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/lea_lane.func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# SRAMS
RAM_VIEWS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LEFS = $(RAM_VIEWS)
export ADDITIONAL_LIBS = $(RAM_VIEWS:$(PLATFORM_DIR)/lef/%.lef=$(PLATFORM_DIR)/lib/NLDM/%.lib)
