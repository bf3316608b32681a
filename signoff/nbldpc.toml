include = "signoff/nbldpc.limits.toml"
design = "design.json"
# The rtl proof ran at lower effort in a loaded whole run (1,938 macro inputs undecided, none when run alone).
patience = 8

# The flow's results folder: base by default, eco after a timing ECO (signoff run ... -D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/nbldpc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/nbldpc/$variant/6_final.odb"
gds = "build/flow/results/asap7/nbldpc/$variant/6_final.gds"

# Outline fixed from the frozen netlist: die 314.906 x 225.987 um (71,165 um2), core 310.824 x 221.670 um
[[goal]]
figure = "core_area_um2"
max = 68901

[[mode]]
name = "func"
sdc = ["constraints/nbldpc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nbldpc_mbist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nbldpc_scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan is added on the database after the floorplan (flow/scan_swap.tcl, flow/scan_stitch.tcl).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports are tied off in the RTL; the flow swaps the flops for scan flops and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the ring_clk flops to the clk flops, open while the clock is low"

# Resets: each pin into a two-flop synchronizer of each clock that must see it (Design specification,
# Clocks and resets). In the scan mode test_mode bypasses the synchronizers, so that mode has its own entry.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_core_reset.u_sync.first", "u_control.u_core_reset_ring.u_sync.first"]
modes = ["func", "mbist"]
reason = "asynchronous core reset pin, asserted and released through a two-flop synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_control.u_ring_reset.u_sync.first", "u_control.u_ring_reset_core.u_sync.first"]
modes = ["func", "mbist"]
reason = "asynchronous ring reset pin, asserted and released through a two-flop synchronizer in each clock"

# Register accesses: a four-phase handshake with the request and acknowledge synchronized
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_crossing.request", "u_control.u_ring_crossing.acknowledge"]
reason = "handshake request (ring_clk to clk) and acknowledge (clk to ring_clk), each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.access_address", "u_control.u_ring_node.access_data", "u_control.u_ring_node.request_command[0]"]
to = ["u_control.u_ring_crossing.access_address", "u_control.u_ring_crossing.access_data", "u_control.u_ring_crossing.access_write"]
reason = "request fields held from the request's rise until the acknowledge returns; the clk side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.reply_data", "u_control.u_registers.reply_status[1]"]
to = ["u_control.u_ring_crossing.read_data", "u_control.u_ring_crossing.status"]
reason = "reply held from the acknowledge's rise until the request falls; the ring_clk side loads it on the synchronized acknowledge"

# Scan mode: the tester drives clk and ring_clk in phase at the shift period, test_mode takes the
# reset synchronizers out of the path, and the scan SDC times every path between the clocks as
# synchronous, hold included.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "u_control.u_ring_crossing.request", "u_control.u_ring_crossing.acknowledge", "u_control.u_ring_node.access_address", "u_control.u_ring_node.access_data", "u_control.u_ring_node.request_command[0]", "u_control.u_registers.reply_data", "u_control.u_registers.reply_status[1]"]
modes = ["scan"]
reason = "scan test clocks both domains in phase from the tester, and the scan mode times these paths as synchronous"
