include = "signoff/kittiwake_eco2.limits.toml"
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

[frozen]
start = "build/eco1/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ['_25440_', '_25442_', '_25445_', '_25446_', '_25447_', '_25449_', '_25450_', '_25451_', '_25452_', '_25453_', '_25454_', '_25455_', '_25456_', '_25457_', '_25458_', '_25459_', '_25460_', '_25461_', '_25462_', '_25463_', '_25479_', '_25480_', '_25481_', '_25482_', '_25483_', '_25484_', '_26112_', '_26115_', '_26116_', '_26117_', '_26118_', '_26119_', '_26121_', '_26122_', '_26123_', '_26126_', '_26127_', '_26128_', '_26129_', '_26130_', '_26160_', '_26174_', '_26175_', '_26178_', '_26179_', '_26180_', '_26181_', '_26182_', '_26183_', '_26184_', '_26185_', '_26186_', '_26187_', '_26188_', '_26189_', '_26190_', '_26191_', '_26192_', '_26193_', '_26194_', '_26195_', '_26196_', '_26197_', '_26198_', '_26199_', '_26200_', '_31389_', '_31390_', '_31391_', '_31392_', '_31393_', '_31394_', '_31395_', '_31396_', '_31398_', '_31399_', '_31400_', '_31401_', '_31402_', '_31403_', '_31404_', '_31405_', '_31406_', '_31407_', '_31408_', '_31409_', '_31410_', '_31411_', '_31412_', '_31413_', '_31414_', '_31415_', '_31417_', '_31418_', '_31419_', '_32472_', '_32473_', '_32481_', '_32484_', '_32489_', '_32490_', '_32491_', '_32492_', '_32493_', '_32494_', '_32545_', '_32546_', '_32547_', '_32548_', '_32549_', '_32550_', '_32551_', '_32553_', '_32554_', '_32555_', '_32556_', '_32557_', '_32558_', '_32559_', '_32560_', '_32561_', '_32562_', '_32563_', '_32564_', '_32565_', '_32566_', '_32567_', '_32568_', '_32569_', '_32570_', '_32571_', '_32572_', '_32573_', '_32574_', '_32575_', '_32576_', '_32577_', '_32578_', '_32579_', '_32580_', '_32581_', '_32582_', '_32583_', '_32586_', '_32587_', '_32588_', '_32589_', '_32591_', '_32592_', '_32594_', '_32595_', '_32596_', '_32597_', '_32598_', '_32642_', '_32643_', '_32644_', '_32645_', '_32646_', '_32647_', '_32652_', '_32653_', '_34992_', '_34993_', '_34994_', '_38920_', '_38921_', '_38922_', '_38944_', '_38954_', '_38955_', '_38975_', '_38976_', '_38977_', '_38986_', '_38987_', '_39017_', '_39018_', '_39027_', '_39028_', '_39370_', '_39371_', '_39372_', '_39402_', '_39403_', '_39404_', '_39472_', '_39473_', '_39474_', '_39475_', '_39481_', '_39485_', '_39486_', '_39487_', '_39488_', '_39491_', '_39492_', '_39498_', '_39499_', '_39500_', '_39504_', '_39505_', '_39506_', '_39507_', '_39510_', '_39511_', '_39512_', '_39513_', '_39514_', '_39515_', '_39516_', '_39517_', '_39518_', '_39521_', '_39523_', '_39524_', '_39525_', '_39526_', '_39527_', '_39528_', '_39530_', '_39538_', '_39539_', '_39540_', '_39541_', '_39542_', '_39543_', '_39544_', '_39545_', '_39546_', '_39547_', '_39548_', '_39549_', '_39550_', '_39551_', '_39552_', '_39553_', '_39554_', '_39555_', '_39556_', '_39557_', '_39558_', '_39559_', '_39560_', '_39561_', '_39565_', '_39566_', '_39567_', '_39568_', '_39569_', '_39570_', '_39571_', '_39572_', '_39573_', '_39574_', '_39575_', '_39576_', '_39577_', '_39580_', '_39581_', '_39582_', '_39583_', '_39584_', '_39586_', '_39587_', '_39591_', '_39592_', '_39593_', '_39594_', '_39595_', '_39604_', '_39607_', '_39609_', '_39610_', '_39611_', '_39612_', '_39613_', '_39617_', '_39618_', '_39619_', '_39620_', '_39621_', '_39622_', '_39623_', '_39627_', '_39628_', '_39629_', '_39632_', '_39633_', '_39636_', '_39638_', '_39639_', '_39640_', '_39641_', '_39642_', '_39643_', '_39644_', '_39645_', '_39646_', '_39692_', '_39884_', '_39885_', '_39886_', '_39887_', '_39888_', '_39889_', '_39890_', '_39891_', '_39892_', '_39893_', '_39894_', '_39895_', '_39896_', '_39897_', '_39898_', '_39899_', '_39900_', '_39987_', '_40944_', '_40945_', '_40946_', '_40947_', '_40953_', '_40954_', '_40955_', '_41463_', '_41464_', '_41465_', '_41466_', '_41467_', '_41468_', '_41469_', '_41470_', '_41543_', '_41843_', '_41928_', '_42107_', '_42566_', '_42664_', '_43314_', '_43315_', '_43316_', '_43873_', '_43878_', '_43900_', '_43934_', '_43935_', '_43936_', '_43937_', '_43938_', '_43939_', '_43940_', '_43992_', '_44095_', '_44097_', '_44100_', '_44101_', '_44145_', '_44147_', '_44148_', '_44150_', '_44151_', '_44330_', 'place10794', 'place10829', 'place10888', 'place10890', 'place10992', 'place11411', 'place11635', 'place11780', 'place12284', 'place12460', 'place12527', 'place12788', 'place12795', 'u_core.u_config_unit.node_valid$_DFF_PN0__19579', 'u_core.u_core_reset_sync.stage_1$_DFF_PN0__19653', 'u_core.u_token_switch.g_output\[2\].u_arbiter.window\[0\]$_DFF_PN1__21050', 'u_core.u_token_switch.u_local_arbiter.window\[0\]$_DFF_PN1__21081', 'wire23667', 'u_core.u_token_switch.local_due\[0\]$_DFFE_PN0P_', 'u_core.u_token_switch.local_due\[1\]$_DFFE_PN0P_', 'u_core.u_token_switch.local_due\[2\]$_DFFE_PN0P_', 'u_core.u_token_switch.local_due\[3\]$_DFFE_PN0P_']
reason = "the layout of Release 1.2 stays in place; the exceptions are the 381 logic cells that the netlist change of the new output arbitration replaces or leaves without a load, which are removed, and the four local_due registers that it adds to the token switch, which join the core_clk tree"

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
