`verilator_config
// The kit's cell models carry specify blocks and a timescale of their own
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule TIMESCALEMOD
