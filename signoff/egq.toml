include = "signoff/egq.limits.toml"
design = "designs/egq.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[files]
synth = "build/egq/1_2_yosys.v"
odb = "build/egq/6_final.odb"
gds = "build/egq/6_final.gds"

[[timing.port]]
name = ["bc_*", "cfg_*", "gr_valid", "gr_port*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["dq_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["fr_*", "gr_hold*"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "constant_output"
names = ["dq_tag[15]", "fr_class[2]"]
reason = "the top bit of the class, which is 0 with NUM_CLASSES = 4; the ports keep their width for eight classes"

[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the DWRR quantum takes the low 12 bits of the configuration word"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-mode logic; the port is kept so that both levels have the same scan controls"

[[mode]]
name = "func"
sdc = ["constraints/egq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into chains after synthesis"
