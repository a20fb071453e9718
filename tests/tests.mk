# PROJECT SIMULATION TESTS
TESTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3

.PHONY: test-latency test-reset-x

test-latency:
	$(PYTHON) $(TESTS_ROOT)/tests/latency/run.py

test-reset-x:
	$(PYTHON) $(TESTS_ROOT)/tests/reset_x/run.py
