# the design's modes, macros, inserted scan, crossings and allowed structures, which release 2.0
# and its metal-only ECOs share

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's two-port SRAM, its power given by macro_mw through a copy of its view without power groups
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$build/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64/fakeregfile_128x64.sv"]

[[macro]]
name = "pll_dec"
lef = "macros/pll_dec/pll_dec.lef"
lib = { slow = "macros/pll_dec/pll_dec_ss.lib", typical = "macros/pll_dec/pll_dec_tt.lib", fast = "macros/pll_dec/pll_dec_ff.lib" }
model = ["macros/pll_dec/pll_dec_test_pkg.sv", "macros/pll_dec/pll_dec.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so scan_out is tied low in the RTL"

# scan outputs, first so that no other entry takes them
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "in functional mode scan_out shows the last flop of each chain, which nothing outside reads"

# PLL lock
[[crossing]]
scheme = "other"
from = ["u_pll.u_pll/lock"]
to = ["u_clkrst.lock_lost_latch"]
reason = "a drop of lock sets the lock-loss latch asynchronously, so a drop shorter than a ring cycle is kept; the latch is read through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.u_pll/lock"]
to = ["u_clkrst.u_lock_sync.first_stage"]
reason = "the PLL's lock output is asynchronous and reaches the ring domain through a two-flop synchronizer"

# ring and core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.register_request"]
reason = "the ring node's request to the core registers, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.register_acknowledge"]
reason = "the core registers' acknowledge to the ring node, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame"]
reason = "address, data and direction stay in the ring node's frame from the request until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.register_read_data"]
reason = "read data are loaded before the acknowledge rises and held until the request falls"

# resets
[[crossing]]
scheme = "other"
from = ["ring_rst_n", "rst_n", "u_ring.pll_control", "u_clkrst.ring_stages", "u_pll.u_pll/lock"]
to = ["u_clkrst.cold_hold"]
modes = ["func"]
reason = "ring_rst_n sets the cold reset at once, and rises only while the PLL is in reset and the core clock stopped; the release waits for the warm synchronizer's second stage, two edges after the warm reset's inputs cleared, so it sees them settled, and a reset that returns on that edge holds the core in reset with the cold reset done"

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "u_ring.pll_control", "u_clkrst.ring_stages"]
to = ["u_hdr_ready_gate.ring_live", "u_hdr_ready_gate.pll_live", "u_intake.u_coef_ready_gate.ring_live", "u_intake.u_coef_ready_gate.pll_live", "u_winfill.u_fill_ready_gate.ring_live", "u_winfill.u_fill_ready_gate.pll_live", "u_winfill.u_fetch_valid_gate.ring_live", "u_winfill.u_fetch_valid_gate.pll_live", "u_recon.u_recon_valid_gate.ring_live", "u_recon.u_recon_valid_gate.pll_live"]
modes = ["func"]
reason = "the PLL reset clears the handshake outputs' enables at once, while the core clock stops; it is released with the core in reset, when each enable's set input is already 1 and its handshake register is cleared on the same edge, so a late release only sets the enable one edge later with the output low either way"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_clkrst.lock_lost_latch"]
modes = ["func"]
reason = "the PLL reset only blocks the lock-loss latch's asynchronous set, because lock falls in every reset of the PLL; the latch is read through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.ring_stages"]
to = ["u_clkrst.warm_stages"]
modes = ["func"]
reason = "the synchronized ring reset asserts the PLL reset, which sets the core's warm reset synchronizer at once; it is released on the third core clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_ring.pll_control", "u_pll.u_pll/lock"]
modes = ["func"]
reason = "each reset asserts its synchronizer at once and is released on the third edge of its clock; the PLL reset and a loss of lock hold the core reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the resets come straight from the ports and are held while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.warm_stages"]
reason = "the core domain's reset state is shown to the ring domain through a two-flop synchronizer"

# test mode
[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode changes only while rst_n and ring_rst_n are low and scan_clk is low"


# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the ring and core clock trees; transparent while the clock is low, so shift has a half cycle of hold margin"

[[allow]]
what = "unread_input"
names = ["coef_data[23]", "coef_data[24]", "coef_data[25]", "coef_data[26]", "coef_data[27]", "coef_data[28]", "coef_data[29]", "coef_data[30]", "coef_data[31]", "coef_data[55]", "coef_data[56]", "coef_data[57]", "coef_data[58]", "coef_data[59]", "coef_data[60]", "coef_data[61]", "coef_data[62]"]
reason = "reserved bits of a token beat, zero and ignored by the interface specification, section Coefficient stream"
