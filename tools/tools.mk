# Tool bindings

# Simulator: four-state event simulation of RTL and netlists
SIM ?= poppy sim
SIM_THREADS ?= 4
SIM_FLAGS ?= --threads $(SIM_THREADS) --timescale 1ns/1ps

# Open simulator used by the sign-off bench, kept in step with SIM
VERILATOR ?= verilator

# Synthesis, place and route, equivalence
SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
PNR ?= laypnr
PNR_EXE ?= $(shell command -v laypnr)
EQUIV ?= eqcheck

# Synthesis by the team's script, and the line of its log that gives size and slack
SYNTH_SCRIPT ?= $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY ?= grep -h "FLOW-040"

# Place and route engine run on a script, for reports and utilities
PNR_THREADS ?= 4
PNR_BATCH ?= $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit
include tools/equiv.mk

# Settings of the router's own for the top flow
# Its repair otherwise buffers nets against crosstalk, which no limit of
# the block asks for and which overflowed the top's global routes.
# After detailed routing it repairs once more on extracted wires.
TOP_PNR_SETTINGS ?= PNR_AIM_PARTS="-noise_cures 0" POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl)
