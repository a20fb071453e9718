# GATE-LEVEL APB ACCESSES
# Stands in for the sign-off's gate-level simulation of the top while that
# fails in its own Verilator model (signoff/pending, verden_sca:gatesim).
GATE_APB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PYTHON ?= python3
GATE_APB_WORK ?= $(GATE_APB_ROOT)/build/gate_apb
GATE_APB_TOP_NETLIST ?= $(GATE_APB_ROOT)/build/verden_sca/results/asap7/verden_sca/base/6_final.v
GATE_APB_SLICE_NETLIST ?= $(GATE_APB_ROOT)/build/sca_slice/results/asap7/sca_slice/base/6_final.v
GATE_APB_RUN = $(PYTHON) $(GATE_APB_ROOT)/tests/gate_apb/run.py $(GATE_APB_TOP_NETLIST) $(GATE_APB_SLICE_NETLIST)

.PHONY: gate-apb test-gate-apb

gate-apb:
	$(GATE_APB_RUN) --work $(GATE_APB_WORK)/final

# The check must fail when apb_psel never reaches the chip
test-gate-apb:
	! $(GATE_APB_RUN) --work $(GATE_APB_WORK)/break --break-psel > $(GATE_APB_WORK)/break.log 2>&1
	grep -q "^FAIL read ID (0x0000): no pready in 400 pclk cycles" $(GATE_APB_WORK)/break.log
	grep -q "^GATE APB FAIL: 5 of 6 checks failed" $(GATE_APB_WORK)/break.log
	@echo "test-gate-apb: the check failed on the broken wrapper as expected"
