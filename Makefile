# Paroquet-RX build

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
NPROC ?= 8

include tools/tools.mk

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
