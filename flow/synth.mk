# ORFS synthesis of tre_engine at the slow corner, LVT and RVT only
TRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = tre_engine
export DESIGN_NICKNAME = tre_engine
export PLATFORM = asap7
export PLATFORM_DIR = $(TRE_ROOT)/build/tech/platform/asap7

# Sources
TRE_RTL ?= $(TRE_ROOT)/rtl/tre_pkg.sv $(filter-out %/tre_pkg.sv,$(sort $(wildcard $(TRE_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TRE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TRE_ROOT)/constraints/tre_engine.func.sdc

# Libraries: slow corner, LVT only. With LVT and RVT offered, ABC mapped three quarters of the
# logic to RVT, and placement of R13's RTL read -154.5 ps; LVT alone gave -133.1 ps at global
# placement against -269.4 (run R15). The backend stages still read both flavours, so repair and
# hold buffers can use RVT.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDITIONAL_LEFS = $(TRE_ROOT)/build/tech/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TRE_ROOT)/build/tech/lib/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping: the stock full and half adders make slow carry chains at this size, so adders go to
# ABC as plain logic. Multipliers are Booth encoded with a carry-save tree (-booth): the
# plain array map gave a 1.9 ns ripple path in the pacing multiply (run R04).
# ABC's area script maps onto NAND, NOR and AOI cells, which are faster here than the compound
# cells of its speed script (run R09); with LVT it gave -59.5 ps at global placement and -12.0 ps
# after placement repair, for 8.5% more cells (run R15).
# TRE_SYNTH_ARGS and TRE_ABC_AREA select the ABC script.
export ADDER_MAP_FILE =
TRE_SYNTH_ARGS ?= -noabc -booth
TRE_ABC_AREA ?= 1
export SYNTH_ARGS = $(TRE_SYNTH_ARGS)
export ABC_AREA = $(TRE_ABC_AREA)

# Flops keep the names of their RTL register elements
export SYNTH_SCRIPT = $(TRE_ROOT)/flow/synth_names.tcl
