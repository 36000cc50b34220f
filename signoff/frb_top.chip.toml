# the chip as released and as changed by ECO 1: views, corners, power, modes, ports and crossings
[vars]
partition_views = "build/frb_partition/views"
stage = "6_final"

# the pads' timing views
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
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# inside the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "frb_partition"
lef = "$partition_views/frb_partition.lef"
gds = "build/frb_partition/6_final.gds"
# the partition's own sign-off run (make signoff-partition), which the top's levels and LVS read
report = "build/signoff-partition/report.json"
lib = { slow = "$partition_views/frb_partition_slow.lib", typical = "$partition_views/frb_partition_typ.lib", fast = "$partition_views/frb_partition_fast.lib" }

# the core's supply enters where the ring's straps reach each VDD and VSS pad, one point a pad on the
# piece of its strap that overlaps the pad most, as printed by flow/top/supply_sources.tcl on the
# final database (LEVEL=frb_top LEVEL_DIR=flow/top BUILD=build/frb_top STAGE=6_final openroad ...)
[power]
sources.VDD = [["TopMetal2", 3040.00, 546.00], ["TopMetal2", 3040.00, 1713.00], ["TopMetal2", 494.00, 3040.00], ["TopMetal2", 2902.00, 3040.00], ["TopMetal2", 854.00, 301.00], ["TopMetal2", 2536.00, 301.00], ["TopMetal2", 301.00, 1446.00], ["TopMetal2", 301.00, 2568.00]]
sources.VSS = [["TopMetal2", 3031.00, 446.65], ["TopMetal2", 3031.00, 1773.65], ["TopMetal1", 542.15, 3031.00], ["TopMetal1", 2809.65, 3031.00], ["TopMetal1", 774.00, 310.00], ["TopMetal1", 2616.00, 310.00], ["TopMetal2", 310.00, 384.65], ["TopMetal2", 310.00, 1506.65]]

[[mode]]
name = "func"
sdc = ["sdc/frb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/frb_top.shift.sdc"]

[[timing.macro_pin]]
name = ["u_pad_cap_clk/pad", "u_pad_cap_valid/pad", "u_pad_cap_data_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board loads each output with 10 pF, beyond the Liberty limits of sg13g2_IOPadOut30mA (2.6 pF, tables to 30 pF) and sg13g2_IOPadOut16mA (2.1 pF, tables to 15 pF)"

# the board drives every input like the kit's 16 mA output pad
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"

# scan test drives and strobes every pin from the tester
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [15.0, 15.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [15.0, 15.0]

[[timing.port]]
name = "cap_data*"
modes = ["shift"]
output_ns = [15.0, 15.0]
load_ff = 10000

[[timing.port]]
name = "cap_valid"
modes = ["shift"]
output_ns = [15.0, 15.0]
load_ff = 10000

[[timing.port]]
name = "cap_clk"
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = "scan_out*"
load_ff = 10000

[[crossing]]
scheme = "synchroniser"
from = ["u_port_*.write_gray", "u_port_*.dropped_gray", "u_event_fifo_*.read_gray", "u_event_fifo_*.read_pointer[9]", "u_config_fifo.write_gray", "u_config_fifo.write_pointer[2]", "u_config_fifo.read_gray", "u_config_fifo.read_pointer[2]", "u_record_fifo.write_gray", "u_record_fifo.read_gray"]
reason = "Gray-coded FIFO pointers and dropped-frame counters, which change one bit a step and reach a two-stage synchronizer within 1 ns. A Gray pointer's top bit equals its binary pointer's, so synthesis keeps one register for both, under either name (the configuration FIFO's bit 2, an event FIFO's bit 9)"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_*.notice_toggle", "u_event_fifo_*.notice_acknowledge", "u_event_fifo_*.u_reset_handshake.request", "u_port_*.u_reset_handshake.acknowledge", "u_record_fifo.u_write_handshake.request", "u_record_fifo.u_read_handshake.acknowledge"]
reason = "handshakes: drop notice toggle and acknowledge, and the request and acknowledge of the port and capture link soft resets, each a level held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted asynchronously and released through a reset synchronizer in each of the six clock domains"

[[crossing]]
scheme = "qualified"
from = ["u_port_*.notice_pointer"]
to = ["u_event_fifo_*.notice_word"]
reason = "word address of the first event after a drop, held in the receive clock until the synchronized notice toggle loads it in the core"

[[crossing]]
scheme = "qualified"
from = ["u_config_fifo.entries"]
to = ["u_config_fifo.frame"]
reason = "configuration frames in the four-entry flop FIFO from fclk_a, read in the core only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_part_*.record_data[63]"]
reason = "the top bit of a record's kind, 0 for every pins and mask record that a partition sends, so its timing view has no arc to it"


[[inserted]]
hold = { scan_en = 0, "u_part_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched in the layout flow ahead of each partition's chain, so each partition's scan_in now follows the last flop of its segment; the chains shift only while the scan enable gate's output, scan_en and test_mode both 1, is 1, and with scan_en at 0 no flop or partition reads its scan data and every clock gate's test enable is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to the next, transparent while the launching clock is low"
