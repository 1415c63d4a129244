# nlc_lms_error synthesis settings for ORFS: the top's settings, but ABC may
# map to SLVT cells beside LVT ones (LVT first, so flip-flops stay LVT).
# On gate delays alone at SS (no wires) the section units met the period by
# 58.8 ps with LVT only and by 187.6 ps with SLVT as well, at the same cell
# area (882 and 881 um2, 2,375 SLVT cells of 7,274); placed in the top, LVT
# only had missed it by 128.1 ps (runs/2026-12-29-error-unit-placement.rst).
# ABC's area script was faster still on gate delays alone (1,111 um2), but
# its placement missed by 223.7 ps.
export DESIGN_NAME = nlc_lms_error
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/nlc_pkg.sv $(PROJECT_ROOT)/rtl/nlc_top_pkg.sv \
                       $(PROJECT_ROOT)/rtl/nlc_lms_error.sv
# only its core_clk period is read here
export SDC_FILE = $(PROJECT_ROOT)/constraints/nlc_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
