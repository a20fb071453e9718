include = "signoff/sca_slice.limits.toml"
design = "designs/sca_slice.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["grant_data[50]", "grant_data[51]", "grant_data[52]"]
reason = "the grant word's port field: the top hands each grant to its own port's slice only"

[[allow]]
what = "constant_output"
names = ["rb_user[3]"]
reason = "packet types run from 1 to 4 (Interface specification, section Packets), so the top bit of the type is always 0"

[files]
synth = "build/sca_slice/results/asap7/sca_slice/base/1_2_yosys.v"
odb = "build/sca_slice/results/asap7/sca_slice/base/6_final.odb"
gds = "build/sca_slice/results/asap7/sca_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_slice_shift.sdc"]

# Slice port budgets: every port meets a register in the spine, and the
# outside share holds in all eight placements (Physical design of the slice).
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.30]
output_ns = [-0.05, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Counter saturation: each arm below needs 2^32 events of one kind, far more
# than any bench run can simulate.
[[coverage.exclude]]
module = "sca_burst_tracker"
text = ["end else if (count == '1) begin"]
reason = "the symbol count of a burst saturates only after 2^32 symbols, at most one in four cycles"

[[coverage.exclude]]
module = "sca_burst_tracker"
text = ["end else if (lost_sum[32]) begin"]
reason = "LOST_RECORDS saturates only after 2^32 lost records"

[[coverage.exclude]]
module = "sca_slice_registers"
text = ["dropped_grants <= dropped_sum[32] ? 32'hffffffff : dropped_sum[31:0];"]
reason = "DROPPED_GRANTS saturates only after 2^32 dropped grants"

[[coverage.exclude]]
module = "sca_spectrum_update"
text = ["if (frame_count != 32'hffff_ffff) begin"]
reason = "FRAME_COUNT saturates only after 2^32 frames of 256 samples"
