# nlc_top synthesis settings for ORFS
export DESIGN_NAME = nlc_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The tile is hardened on its own and stays a black box here, so its RTL is
# read only for its ports.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/nlc_pkg.sv $(PROJECT_ROOT)/rtl/nlc_top_pkg.sv \
                       $(filter-out %_pkg.sv, $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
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

# The LMS sums are mapped by ABC on their own. In the flat netlist ABC left a
# 4-operand sum 68 ps short of the period on gate delays alone (no wires, SS),
# and kept apart it met the period by 350 ps. The module keeps its hierarchy
# in the netlist, so its instances are named u_lms/... after linking.
export SYNTH_KEEP_MODULES = nlc_lms$$nlc_top.u_lms

# The LMS error filter is synthesized on its own (error_config.mk) and its
# netlist is added to this one, so it is a black box here like the tile.
export SYNTH_BLACKBOXES = nlc_tile nlc_lms_error
