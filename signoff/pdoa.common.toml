# Sign-off settings of both configurations

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pdoa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdoa_shift.sdc"]

# scan chains are stitched in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after the first global placement"

# lockup latches stand where a chain passes between the two clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain that passes between core_clk and fab_clk keeps its hold there through a lockup latch"

# the slave serves single transfers, so burst type, protection and HTRANS[0] are not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every transfer is served alike: HTRANS[1] alone tells an active one, and burst and protection change nothing"

# crossings between core_clk and fab_clk
# the fabric reset's parallel first stage tells the AHB slave of the release; the slave's
# ready needs it in the cycle after the first edge, so it is listed on its reason
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.release_seen"]
reason = "the parallel first stage of the fabric reset synchronizer feeds the AHB slave's held flag and, through one gate, ahb_hreadyout: a transfer taken at the first fab_clk edge after the port rises must see ready low at the next edge, and one taken at an edge in the reset must see it high, so the output needs the edge's sample in that cycle; a first stage made metastable by a release at that edge has the rest of the cycle less the 2.25 ns output budget to settle, which is not analysed further; the testbench checks both cases and resets again over a held transfer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "each reset port reaches only the asynchronous pins of its own two-flop reset synchronizer, and the fabric reset also a parallel first stage that tells the AHB slave of the release"

# the slave holds an address phase taken in the last two cycles of its reset
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
gated_by = ["ahb_hready", "ahb_hsel", "ahb_htrans[1]", "u_ahb.held_pending", "u_fab_reset_sync.stage2"]
reason = "u_ahb.held_pending is the second stage behind u_fab_reset_sync.release_seen; the bus's ready, select and transfer type of the same clock set it, and it clears itself on a waiting data phase while the port reset is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.enable", "u_enable_sync.stage2", "u_handshake.request", "u_handshake.acknowledge", "u_core_reset_sync.stage2"]
reason = "the enable, its copy fed back from the core, the request and acknowledge of the host handshake, and the core reset state each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.start_freq", "u_ahb.gain_shift", "u_ahb.window_start", "u_ahb.window_log2", "u_ahb.threshold", "u_ahb.cal_offset", "u_ahb.angle_entry"]
reason = "the configuration is static while the enable or its core copy is set, and the core loads its shadows only after the synchronized enable rises"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.request_data", "u_handshake.response_held"]
reason = "request and response data are held from before the request or acknowledge is raised until it has been seen through its synchronizer"
