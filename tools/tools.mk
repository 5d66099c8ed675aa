# Tool bindings

# Simulator: four-state event simulation of RTL and netlists
SIM ?= poppy sim
SIM_THREADS ?= 4
SIM_FLAGS ?= --threads $(SIM_THREADS) --timescale 1ns/1ps

# Open simulator used by the sign-off bench, kept in step with SIM
VERILATOR ?= verilator

# Synthesis, place and route, equivalence
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
PNR ?= laypnr
PNR_EXE ?= $(shell command -v laypnr)
EQUIV ?= eqcheck
