include = ["signoff/verden_sca.limits.toml", "signoff/verden_sca.bumps.toml"]
design = "designs/verden_sca.json"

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
what = "constant_output"
names = ["axis_tkeep[0]", "axis_tkeep[1]", "axis_tkeep[2]", "axis_tkeep[3]", "axis_tkeep[4]", "axis_tkeep[5]", "axis_tkeep[6]", "axis_tkeep[7]"]
reason = "axis_tkeep is 16'hffff or 16'h00ff (Interface specification, sections Top-level ports and AXI4-Stream output), so its low byte is always 1"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr[1:0] is ignored (Interface specification, section APB and registers): registers are 32-bit words"

# Clock-domain crossings of the top (Interface specification, sections Resets
# and APB and registers). The APB bridge crosses pclk and clk with a
# four-phase request and acknowledge: each side holds its data while its
# handshake signal is high, and the other side takes the data on its
# synchronized copy of that signal.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb_core.acknowledge"]
reason = "four-phase handshake of the APB crossing; each signal stays high until the other side's synchronized copy answers it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_flag_sync.first_stage", "u_core_flag_sync.second_stage", "u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "the core reset pin, asserted asynchronously and released through a two-stage synchronizer into clk (u_core_reset_sync) and into pclk (u_core_flag_sync)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "the APB reset pin, asserted asynchronously and released through a two-stage synchronizer into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_wdata", "u_apb.held_strb", "u_apb.held_address"]
reason = "held while u_apb.request is high; u_apb_core takes them when its synchronized request (u_request_sync) rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.answer_error", "u_apb_core.answer_rdata"]
reason = "held while u_apb_core.acknowledge is high; u_apb takes them on its synchronized acknowledge (u_acknowledge_sync)"

[files]
synth = "build/verden_sca/results/asap7/verden_sca/base/1_2_yosys.v"
odb = "build/verden_sca/results/asap7/verden_sca/base/6_final.odb"
gds = "build/verden_sca/results/asap7/verden_sca/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/verden_sca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verden_sca_shift.sdc"]

# The routed slice, with views written from its final database and SPEF
[[macro]]
name = "sca_slice"
lef = "build/verden_sca/slice_final/sca_slice.lef"
lib = { slow = "build/verden_sca/slice_final/sca_slice_slow.lib", typical = "build/verden_sca/slice_final/sca_slice_typical.lib", fast = "build/verden_sca/slice_final/sca_slice_fast.lib" }
gds = "build/verden_sca/slice_final/sca_slice.gds"
report = "build/signoff/sca_slice/report.json"

# The specification gives scan ports a budget in shift only; in func they
# carry the core clock's output budget so that nothing is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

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
