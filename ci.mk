# CI
# The top is checked early on its synthesized netlist, so CI places only the slice.
.PHONY: ci early-top-synth
ci:
	bash scripts/ci.sh

early-top-synth: $(TOP_STAMPS)/synth.done
	signoff run signoff/verden_sca.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff-early-top-synth
