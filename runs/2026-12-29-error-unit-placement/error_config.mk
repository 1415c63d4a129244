# nlc_lms_error synthesis settings for ORFS: the top's settings, but with
# ABC's area script, whose mapping ends in buffering and gate sizing.
# On gate delays alone at SS (no wires) the speed script left the error
# filter's section units 59 ps inside the period (864.6 ps into the high
# bank, 882 um2), and the area script 264 ps (658.4 ps, 1,111 um2). After
# placement the speed script's netlist had grown to 1,093 um2 and still
# missed the period by 128 ps in the section units.
export DESIGN_NAME = nlc_lms_error
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/nlc_pkg.sv $(PROJECT_ROOT)/rtl/nlc_top_pkg.sv \
                       $(PROJECT_ROOT)/rtl/nlc_lms_error.sv
# only its core_clk period is read here
export SDC_FILE = $(PROJECT_ROOT)/constraints/nlc_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
