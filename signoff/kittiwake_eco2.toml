include = "signoff/kittiwake_eco2.limits.toml"
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

[frozen]
start = "build/eco1/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ['_32481_', '_32586_', '_32642_', '_32652_', '_34992_', '_34993_', '_34994_', '_38920_', '_38921_', '_38922_', '_39527_', '_39528_', '_39561_', '_39593_', '_39594_', '_39595_', '_39643_', '_39644_', '_39645_', '_39646_', '_39692_', '_40944_', '_40945_', '_40946_', '_40947_', '_41465_', '_41466_', '_41467_', '_41468_', '_41469_', '_41470_', '_42566_', '_43873_', '_43878_', '_43900_', '_43936_', '_43937_', '_43938_', '_43939_', '_43940_', '_43992_', '_44095_', '_44097_', '_44100_', '_44101_', '_44145_', '_44147_', '_44148_', '_44150_', '_44151_', '_44330_', 'place10794', 'place10829', 'place11411', 'place11635', 'place11780', 'place12527', 'u_core.u_config_unit.node_valid$_DFF_PN0__19579', 'u_core.u_core_reset_sync.stage_1$_DFF_PN0__19653', 'u_core.u_token_switch.g_output\[2\].u_arbiter.window\[0\]$_DFF_PN1__21050', 'u_core.u_token_switch.u_local_arbiter.window\[0\]$_DFF_PN1__21081', 'u_core.u_token_switch.local_due\[0\]$_DFFE_PN0P_', 'u_core.u_token_switch.local_due\[1\]$_DFFE_PN0P_', 'u_core.u_token_switch.local_due\[2\]$_DFFE_PN0P_', 'u_core.u_token_switch.local_due\[3\]$_DFFE_PN0P_']
reason = "the layout of Release 1.2 stays in place; the exceptions are the 61 logic cells that the netlist change of the new output arbitration leaves without a load, which are removed, and the four local_due registers that it adds to the token switch, which join the core_clk tree"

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
from = ["u_core.u_link_*.core_run", "u_core.u_link_*.u_receiver.link_up", "u_core.u_link_*.u_receiver.read_gray", "u_core.u_link_*.u_receiver.write_gray", "u_core.u_link_*.u_transmitter.read_gray", "u_core.u_link_*.u_transmitter.write_gray", "u_core.u_link_*.u_transmitter.flush_request", "u_core.u_link_*.u_transmitter.flush_done", "u_core.u_link_*.u_receiver.read_pointer[8]", "u_core.u_link_*.u_transmitter.write_pointer[3]"]
reason = "Gray pointers of the link buffers and transmit queues, the link enable, the link status and the flush handshake of each transmit queue cross through two-flop synchronizers; synthesis merges a Gray pointer's top bit with the binary pointer's, which is the same signal"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_*.u_transmitter.g_entry[*].entry_token"]
to = ["u_core.u_link_*.u_transmitter.low_flag", "u_core.u_link_*.u_transmitter.low_nibble", "u_core.u_link_*.u_transmitter.out_data"]
reason = "transmit queue entries are written on core_clk and read on link_clk only after the synchronized write pointer shows them"
