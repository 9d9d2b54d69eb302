PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/views

export PLATFORM = sky130hd
export DESIGN_NAME = rebinner
export DESIGN_NICKNAME = rebinner

# design
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_FILES = $(RTL_FILES)
# the radial tap count is the one define that the RTL, the bench and this flow read from design.json;
# a trial synthesis overrides it on the command line, in a build folder of its own
TAPS ?= $(shell python3 -c 'import json; print(json.load(open("$(PROJECT_DIR)/design.json"))["defines"]["REBINNER_TAPS"])')
export VERILOG_DEFINES = -DREBINNER_TAPS=$(TAPS)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# sram macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)

# corners
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# the lane products come from rtl/carry_save_multiplier.sv in carry-save form, and flow/synth_arithmetic.tcl
# maps those modules alone to the kit's full adder before the main synthesis. The platform's adder map
# stays off: its extract_fa would turn every carry-propagate adder into a ripple of full adders.
# Those adders keep the flow's Kogge-Stone map, and abc maps them with the area script, whose mapping
# is delay driven.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_arithmetic.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_ARGS =
export ABC_CLOCK_PERIOD_IN_PS = 13333
# keeping the module boundaries stops yosys from merging equal registers of the two lanes, and gives
# the cell count of each unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
