include = "signoff/channel_port.limits.toml"
design = "designs/channel_port.json"

[vars]
build = "build"
layout = "$build/channel_port/results"

[files]
synth = "$build/channel_port/synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/channel_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_port.shift.sdc"]

# PORT BUDGETS
# The core_* wires are registered at both ends, and the top takes half the core period for its side.
# The top launches the core_* inputs from its own registers and promises their earliest arrival, 30 ps
# after the mean clock arrival at the port's registers (Honolulu-TME plan, Core-side budget).
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_pct = [3.2, 50.0]
output_pct = [0.0, 50.0]

# The chain ends meet the top's chains, which take 30% of the period on their side.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The tester holds the functional pins during shift, which gives them 30% of the shift period each way.
[[timing.port]]
name = ["core_*", "ch_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
# The port holds no memory, but its bench runs the whole top, whose fakerams need their models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk_core and clk_ch trees"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ch_n"]
modes = ["func"]
reason = "raw resets enter only their two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ch_n"]
modes = ["shift"]
reason = "raw resets enter only their two-flop reset synchronizers, on scan_clk in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.u_write_pointer.gray*", "u_request_fifo.u_read_pointer.gray*",
        "u_write_data_fifo.u_write_pointer.gray*", "u_write_data_fifo.u_read_pointer.gray*",
        "u_read_data_fifo.u_write_pointer.gray*", "u_read_data_fifo.u_read_pointer.gray*"]
gated_by = ["u_core_reset_sync.reset_n_sync*", "u_channel_reset_sync.reset_n_sync*",
            "u_core_handshake.flush_state*", "u_channel_handshake.flush_state*"]
modes = ["func"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers, cleared while their side is flushed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_handshake.request*", "u_core_handshake.acknowledge*",
        "u_channel_handshake.request*", "u_channel_handshake.acknowledge*"]
gated_by = ["u_core_reset_sync.reset_n_sync*", "u_channel_reset_sync.reset_n_sync*"]
modes = ["func"]
reason = "flush handshake levels into two-flop synchronizers, cleared by the side's own reset"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry*.entry*", "u_write_data_fifo.g_entry*.entry*", "u_read_data_fifo.g_entry*.entry*"]
modes = ["func"]
reason = "FIFO words are read only behind the synchronized write pointer, so they are stable when sampled"

[[crossing]]
scheme = "other"
from = ["core_*"]
modes = ["shift"]
reason = "functional inputs are cut in shift, where scan_en holds every scan flop on SI"

# POWER
# The specification sets its targets at SS, so power and IR drop are judged there too. The activity is
# the workload run's mixed part; its slow-tier part after a core reset only measures host acceptance.
[power]
corner = "SS"
to_ns = "workload_mixed_end_ns"
