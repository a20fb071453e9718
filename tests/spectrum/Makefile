# Spectrum unit tests: lint, the model cases, and a run that must fail.
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/spectrum/tests
FLOW_HOME ?= /opt/orfs/flow
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASES := impulse tone noise average peak snapshot random live

RTL := $(addprefix $(ROOT)/rtl/slice/, \
  sca_spectrum.sv sca_spectrum_window.sv sca_spectrum_window_rom.sv sca_spectrum_power.sv \
  sca_spectrum_update.sv sca_spectrum_snapshot.sv sca_fft_stage.sv sca_fft_delay.sv \
  sca_fft_delay_pair.sv sca_fft_delay_word.sv sca_fft_twiddle.sv sca_fft_twiddle_rom_256.sv \
  sca_fft_twiddle_rom_64.sv sca_fft_twiddle_rom_16.sv sca_fft_product.sv sca_fft_csa.sv sca_fft_adder.sv) \
  $(addprefix $(ROOT)/rtl/lib/, sca_regfile_64x64.sv sca_regfile_128x64.sv sca_clock_gate.sv)
MODELS := $(ROOT)/sim/models/fakeregfile_64x64.sv $(ROOT)/sim/models/fakeregfile_128x64.sv

.PHONY: all lint cases negative tables vectors $(CASES)

all: lint cases negative

lint:
	verilator --lint-only -Wall --top-module sca_spectrum lint.vlt $(RTL) $(MODELS) $(KIT_SEQ)

# Regenerated ROMs and vectors must match the committed ones
tables:
	mkdir -p $(BUILD)/tables
	python3 $(ROOT)/scripts/gen_spectrum_tables.py --out $(BUILD)/tables
	for f in $(BUILD)/tables/*.sv; do cmp $$f $(ROOT)/rtl/slice/$$(basename $$f) || exit 1; done

vectors:
	python3 gen_vectors.py --out $(BUILD)/cases
	for c in $(CASES); do diff -r -q $(BUILD)/cases/$$c $(ROOT)/tests/cases/spectrum/$$c || exit 1; done

$(BUILD)/tb.vvp: tb_spectrum.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_spectrum tb_spectrum.sv $(RTL) $(MODELS) $(KIT_SEQ) \
	  > $(BUILD)/compile.log 2>&1 || (cat $(BUILD)/compile.log; exit 1)

cases: $(CASES)

$(CASES): $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +case=$(ROOT)/tests/cases/spectrum/$@ > $(BUILD)/$@.log 2>&1; \
	  tail -2 $(BUILD)/$@.log; grep -q '^PASS' $(BUILD)/$@.log

# One expected bin is made wrong: the bench has to report it
negative: $(BUILD)/tb.vvp
	python3 gen_vectors.py --corrupt --out $(BUILD)/negative
	vvp -n $(BUILD)/tb.vvp +case=$(BUILD)/negative/impulse > $(BUILD)/negative.log 2>&1; \
	  grep -E 'ERROR|FAIL' $(BUILD)/negative.log | head -3; grep -q '^FAIL' $(BUILD)/negative.log
