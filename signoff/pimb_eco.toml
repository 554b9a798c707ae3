include = "signoff/pimb.limits.toml"
name = "pimb-eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/pimb.v"
def = "build/eco/final/pimb.def"
gds = "build/eco/final/pimb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the interface ignores the byte address bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.meta", "u_core_reset.u_sync.release_n"]
modes = ["func", "shift"]
reason = "the core reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.meta", "u_apb_reset.release_n"]
modes = ["func", "shift"]
reason = "the APB reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["capture"]
reason = "in capture test_mode passes each reset pin around its synchronizer to the reset registers, and the tester drives the pin as an input timed to its clock, so recovery, removal and the register inputs are timed in capture instead"

[[crossing]]
scheme = "synchroniser"
from = ["u_access.access_ack", "u_apb.access_request", "u_apb.arm_request", "u_apb.cancel_request", "u_swap.arm_done", "u_swap.core_armed"]
reason = "request and acknowledge levels of the handshakes, each held until the other side answers"

[[crossing]]
scheme = "other"
from = ["u_core_reset.flag_set"]
to = ["u_apb.u_core_flag.flag"]
reason = "the core reset sets the sticky flag in the APB domain at its asynchronous set pin, so that a core reset is seen with apb_clk stopped; the flag is read only through the two stages of u_apb.u_core_flag.u_sync, and the core_reset bench run covers it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_fcw[*].u_fcw.q", "u_apb.g_slot[*].u_slot.q", "u_apb.u_delay.q", "u_apb.u_swap_at.q", "u_apb.u_term_sel.q", "u_apb.u_term_conj.q"]
to = ["u_swap.u_pending.q"]
reason = "the shadow cannot change while armed, and the pending bank loads it once, enabled by the synchronized arm request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_access.q"]
to = ["u_access.u_request.q"]
reason = "address and write data of a core access, held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_access.access_read_data"]
to = ["u_apb.prdata_q"]
reason = "read data of a core access, held while the synchronized acknowledge is high"

# HAND-OFF VIEWS
# The revision 1.1 views, committed beside those of release 1.0.
[[rebuilt]]
committed = "views/1.1/pimb.lef"
built = "build/eco/final/pimb.lef"

[[rebuilt]]
committed = "views/1.1/pimb_slow.lib"
built = "build/eco/final/pimb_slow.lib"

[[rebuilt]]
committed = "views/1.1/pimb_fast.lib"
built = "build/eco/final/pimb_fast.lib"

[[rebuilt]]
committed = "views/1.1/pimb_func.sdc"
built = "build/eco/final/pimb_func.sdc"

[[rebuilt]]
committed = "views/1.1/pimb_shift.sdc"
built = "build/eco/final/pimb_shift.sdc"

[[rebuilt]]
committed = "views/1.1/pimb_capture.sdc"
built = "build/eco/final/pimb_capture.sdc"

[[rebuilt]]
committed = "views/1.1/pimb_scan_chains.txt"
built = "build/eco/final/pimb_scan_chains.txt"

# POWER
# The workload loads all four tables over APB before the carriers start; the window is the
# traffic that follows, at the full sample rate and the 491.52 MSps pattern.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
