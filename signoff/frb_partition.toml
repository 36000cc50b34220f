include = "signoff/frb_partition.limits.toml"
design = "designs/frb_partition.json"

[files]
synth = "build/frb_partition/1_synth.v"
odb = "build/frb_partition/6_final.odb"
gds = "build/frb_partition/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories and pads, which the chip's bench builds around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["sdc/frb_partition.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/frb_partition.sdc"]
vars = { mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched in the layout flow; the chip drives scan_en from its scan enable gate, which is 1 only while test_mode and the scan_en pin are both 1, and with it at 0 every scan flop takes its functional data and every clock gate's test enable is 0"

[[allow]]
what = "constant_output"
names = ["record_data[63]"]
reason = "the top bit of a record's kind, 0 for every pins and mask record that a partition sends"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock mux or reset bypass, so test_mode reaches it only to keep the scan ports alike at both levels"

# port budgets: the top's register and wire take 5 ns of the period, 20 ns in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# release 1.2's power target: 25% below release 1.1's 20.798 mW on the same workload (run 57)
[[goal]]
figure = "power_mw"
max = 15.60
