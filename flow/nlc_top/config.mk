# nlc_top synthesis settings for ORFS
export DESIGN_NAME = nlc_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The tile is hardened on its own and stays a black box here, so its RTL is
# read only for its ports.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/nlc_pkg.sv $(PROJECT_ROOT)/rtl/nlc_top_pkg.sv \
                       $(filter-out %_pkg.sv, $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES = nlc_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/nlc_top/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/nlc_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT

# The stock adder map (FAx1, HAxp5) gives slow adders, so they are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The LMS sums and the LMS error filter are mapped by ABC on their own. In
# the flat netlist ABC left a 4-operand sum 68 ps and the error filter 52 ps
# short of the period on gate delays alone (no wires, SS), and kept apart
# they met it by 350 ps and 95 ps, for 50 um2 more cell area (3,271 against
# 3,222 um2, 0.9 points of the top's starting utilization). The modules keep
# their hierarchy in the netlist, so their instances are named u_lms/... and
# u_lms_error/... after linking.
export SYNTH_KEEP_MODULES = nlc_lms$$nlc_top.u_lms nlc_lms_error$$nlc_top.u_lms_error
