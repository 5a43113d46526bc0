include = "signoff/oqs.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# the partition's views, written from its routed database, one corner a session
[[macro]]
name = "egq"
lef = "build/egq/abstract/egq.lef"
gds = "build/egq/6_final.gds"
lib = { slow = "build/egq/abstract/egq_slow.lib", typical = "build/egq/abstract/egq_typical.lib", fast = "build/egq/abstract/egq_fast.lib" }

[files]
synth = "build/oqs/1_2_yosys.v"
odb = "build/oqs/6_final.odb"
gds = "build/oqs/6_final.gds"

# lockup latches join the partitions' chains on the falling clock phase
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the chains of two partitions, inserted with scan"

[[mode]]
name = "func"
sdc = ["constraints/oqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oqs_shift.sdc"]

# hresetn is the AHB-Lite reset and keeps the bus's budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

# in scan shift every port but the scan ports holds still, at the scan budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into chains after synthesis"
