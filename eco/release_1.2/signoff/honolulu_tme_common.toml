# MODES
[[mode]]
name = "func"
sdc = ["constraints/honolulu_tme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/honolulu_tme.shift.sdc"]

# PORT BUDGETS
# In shift the chain ends take 30% of the scan period each way, as at the port. In functional mode the
# chains are idle and the chip holds the scan pins; 10% of the core period each way keeps them timed.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# The tester holds the functional pins during shift, which gives them 30% of the shift period each way.
[[timing.port]]
name = ["host_*", "ch*", "apb_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened port: its views are written by the flow from the placed and routed port.
[[macro]]
name = "channel_port"
lef = "$port/abstract/channel_port.lef"
gds = "$port/results/6_final.gds"
lib = { slow = "$port/abstract/channel_port_slow.lib", typical = "$port/abstract/channel_port_typical.lib", fast = "$port/abstract/channel_port_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between trees or out of a port"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register block ignores the protection type and grants every access"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_port*"]
modes = ["func"]
reason = "the raw core reset runs to every port, whose own reset synchronizer takes it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "apb_presetn"]
modes = ["func"]
reason = "raw resets enter only their two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "apb_presetn"]
modes = ["shift"]
reason = "raw resets enter only their two-flop reset synchronizers, on scan_clk in shift"

[[crossing]]
scheme = "other"
from = ["rst_ch*_n"]
modes = ["func"]
reason = "each channel reset runs straight to its port, whose own reset synchronizer takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_apb.request_toggle*", "u_registers.u_core.acknowledge_toggle*"]
gated_by = ["u_registers.u_pclk_reset.reset_n_sync*"]
modes = ["func"]
reason = "access and acknowledge toggles into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_pclk_reset.reset_n_sync*"]
modes = ["func"]
reason = "the APB reset level enters the core domain through a plain two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_apb.access_*", "u_registers.u_core.response_*"]
modes = ["func"]
reason = "address, data and response are held from the toggle until the acknowledge"


# POWER
# The specification sets its targets at SS, so power and IR drop are judged there too.
[power]
corner = "SS"
