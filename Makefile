# Tenino-LDPC build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD := build

.PHONY: all help
all: help

help:
	@echo "make model     reference model test and case generation"
	@echo "make bench     signoff function checks of both levels"
	@echo "make ci        the continuous-integration test"
	@echo "make signoff   full rebuild and sign-off of both levels"

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include tests/proc/proc.mk
include tests/top/top.mk
include scripts/checks.mk
