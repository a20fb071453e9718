# Spectrum unit tests: lint, the model cases, a run that must fail and each FFT stage on its own.
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/spectrum/tests
FLOW_HOME ?= /opt/orfs/flow
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASES := impulse tone noise average peak snapshot random live pause

# Stage parameters as in sca_spectrum: width, delay, rotation, storage
STAGES := stage1 stage2 stage3 stage4 stage5 stage6 stage7 stage8
stage1_PARAMETERS := 15 128 0 1
stage2_PARAMETERS := 16 64 1 2
stage3_PARAMETERS := 18 32 0 0
stage4_PARAMETERS := 19 16 1 0
stage5_PARAMETERS := 20 8 0 0
stage6_PARAMETERS := 21 4 1 0
stage7_PARAMETERS := 22 2 0 0
stage8_PARAMETERS := 23 1 1 0
STAGE_RTL ?= $(ROOT)/rtl
STAGE_BUILD ?= $(BUILD)/stages

RTL := $(addprefix $(ROOT)/rtl/slice/, \
  sca_spectrum.sv sca_spectrum_window.sv sca_spectrum_window_rom.sv sca_spectrum_power.sv \
  sca_spectrum_update.sv sca_spectrum_snapshot.sv sca_fft_stage.sv sca_fft_delay.sv \
  sca_fft_delay_pair.sv sca_fft_delay_word.sv sca_fft_twiddle.sv sca_fft_twiddle_rom_256.sv \
  sca_fft_twiddle_rom_64.sv sca_fft_twiddle_rom_16.sv sca_fft_product.sv sca_fft_csa.sv sca_fft_adder.sv) \
  $(addprefix $(ROOT)/rtl/lib/, sca_regfile_64x64.sv sca_regfile_128x64.sv sca_clock_gate.sv)
MODELS := $(ROOT)/sim/models/fakeregfile_64x64.sv $(ROOT)/sim/models/fakeregfile_128x64.sv

.PHONY: all lint cases negative tables vectors stages sweep $(CASES) $(STAGES)

all: lint cases negative stages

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

# A pause after every count of samples of a frame, written to the build folder
sweep: $(BUILD)/tb.vvp
	python3 gen_vectors.py --sweep --out $(BUILD)/cases
	vvp -n $(BUILD)/tb.vvp +case=$(BUILD)/cases/sweep > $(BUILD)/sweep.log 2>&1; \
	  tail -2 $(BUILD)/sweep.log; grep -q '^PASS' $(BUILD)/sweep.log

# One expected bin is made wrong: the bench has to report it
negative: $(BUILD)/tb.vvp
	python3 gen_vectors.py --corrupt --out $(BUILD)/negative
	vvp -n $(BUILD)/tb.vvp +case=$(BUILD)/negative/impulse > $(BUILD)/negative.log 2>&1; \
	  grep -E 'ERROR|FAIL' $(BUILD)/negative.log | head -3; grep -q '^FAIL' $(BUILD)/negative.log

# Each stage with its inputs paused at every point of a period
stages: $(STAGES)

$(STAGES):
	mkdir -p $(STAGE_BUILD)
	set -- $($@_PARAMETERS); iverilog -g2012 -o $(STAGE_BUILD)/$@.vvp -s tb_fft_stage \
	  -Ptb_fft_stage.WIDTH=$$1 -Ptb_fft_stage.DELAY=$$2 -Ptb_fft_stage.ROTATE=$$3 -Ptb_fft_stage.STORAGE=$$4 \
	  tb_fft_stage.sv $(addprefix $(STAGE_RTL)/slice/, sca_fft_stage.sv sca_fft_delay.sv \
	  sca_fft_delay_pair.sv sca_fft_delay_word.sv sca_fft_adder.sv) \
	  $(addprefix $(STAGE_RTL)/lib/, sca_regfile_64x64.sv sca_clock_gate.sv) \
	  $(ROOT)/sim/models/fakeregfile_64x64.sv $(KIT_SEQ) > $(STAGE_BUILD)/$@.compile.log 2>&1 \
	  || (cat $(STAGE_BUILD)/$@.compile.log; exit 1)
	vvp -n $(STAGE_BUILD)/$@.vvp > $(STAGE_BUILD)/$@.log 2>&1; \
	  tail -2 $(STAGE_BUILD)/$@.log; grep -q '^PASS' $(STAGE_BUILD)/$@.log
