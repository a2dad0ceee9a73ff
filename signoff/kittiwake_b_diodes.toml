# Level kittiwake_b on the database of Release 2.1: revision B's finished database (Release 2.0) with a diode at
# each input of the hard macros and beside each other gate on those nets (flow/revb_diodes.tcl). The rest is
# the configuration of Release 2.0 (signoff/kittiwake_b.toml), which make keeps for the released database.
name = "kittiwake_b"
include = "signoff/kittiwake_b.limits.toml"
design = "build/revb/src/design.json"

[files]
synth = "build/revb/flow/synth.v"
odb = "build/revb_diodes/flow/final.odb"
gds = "build/revb_diodes/flow/final.gds"

[frozen]
start = "build/revb/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds diodes and routes their nets again; every cell of Release 2.0 stays in place"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_link_*_out_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF lies beyond the output pads' Liberty limit but inside their delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to the link domain"

# clock and reset pins, driven from the board
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "link_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

# scan pins against core_clk at its pad, as the tester drives and strobes them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [1.0, 4.0]
output_ns = [-1.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# in shift mode every pin is the tester's, against core_clk at its pad
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# clock-domain crossings
# first, because a chain may end on a flop that also feeds a synchronizer
[[crossing]]
scheme = "other"
from = ["u_core.u_link_*"]
to = ["scan_out"]
modes = ["func"]
reason = "each scan chain ends on a link-domain flop, and scan_out is observed only in shift mode, where core_clk clocks every chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.stage_1", "u_core.u_core_reset_sync.stage_2", "u_core.u_link_reset_sync.stage_1", "u_core.u_link_reset_sync.stage_2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*.core_run", "u_core.u_link_*.u_receiver.link_up", "u_core.u_link_*.u_receiver.read_gray", "u_core.u_link_*.u_receiver.write_gray", "u_core.u_link_*.u_transmitter.read_gray", "u_core.u_link_*.u_transmitter.write_gray", "u_core.u_link_*.u_transmitter.flush_request", "u_core.u_link_*.u_transmitter.flush_done", "u_core.u_link_*.u_receiver.read_pointer[8]", "u_core.u_link_*.u_receiver.write_pointer[8]", "u_core.u_link_*.u_transmitter.write_pointer[3]"]
reason = "Gray pointers of the link buffers and transmit queues, the link enable, the link status and the flush handshake of each transmit queue cross through two-flop synchronizers; synthesis merges a Gray pointer's top bit with the binary pointer's, which is the same signal"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_*.u_transmitter.g_entry[*].entry_token"]
to = ["u_core.u_link_*.u_transmitter.low_flag", "u_core.u_link_*.u_transmitter.low_nibble", "u_core.u_link_*.u_transmitter.out_data"]
reason = "transmit queue entries are written on core_clk and read on link_clk only after the synchronized write pointer shows them"
