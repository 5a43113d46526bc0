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

# fields that the tags and NUM_CLASSES = 4 leave unused
[[allow]]
what = "constant_output"
names = ["egr_tag[16]", "egr_tag[17]", "egr_tag[18]", "egr_tag[19]", "egr_tag[20]", "egr_tag[21]", "egr_tag[22]", "egr_tag[23]",
         "egr_tag[24]", "egr_tag[25]", "egr_tag[26]", "egr_tag[27]", "egr_tag[28]", "egr_tag[29]", "egr_tag[30]", "egr_tag[31]"]
reason = "the egress tag's fields end at bit 15, the width that the partitions carry, so the upper half of the 32-bit tag is tied to 0"

[[allow]]
what = "constant_output"
names = ["ing_xoff[4]", "ing_xoff[5]", "ing_xoff[6]", "ing_xoff[7]"]
reason = "pause bits of classes at or above NUM_CLASSES (4) are 0; the port keeps its width for eight classes"

[[allow]]
what = "unread_input"
names = ["ing_tag[27]", "ing_tag[28]", "ing_tag[29]", "ing_tag[30]", "ing_tag[31]"]
reason = "neither ingress tag format has a field above bit 26"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every access is taken as a 32-bit word access at ahb_haddr[15:2]"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, as are IDLE and BUSY, so only ahb_htrans[1] is read"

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
hold = { scan_en = 0, scan_mode = 0, "u_egq*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into chains after synthesis; chains 0 to 3 enter the partitions through their scan inputs, which the RTL ties to 0 and which only scan shift reads"

# core reset
[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.q"]
reason = "core_rst_n is asynchronous at the pin and clears sync_cell_clear at the west end at once; it is released through two core_clk stages and carried on by register stages"

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["core_rst_n"]
to = ["u_ahb.u_ready_sync.stage1", "u_ahb.u_ready_sync.q"]
reason = "the core reset clears the core-ready level in the hclk domain at once; the level is set only through the two hclk stages"

# core-ready level
[[crossing]]
scheme = "synchroniser"
from = ["ready_level"]
reason = "the core-ready level, launched from one core_clk flop that loads table_ready only while the reset pipeline is out of reset, so a short core reset can't pass the table_ready of before it; set through two hclk stages that core_rst_n clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_ready_resync.q"]
reason = "the level that the hclk logic reads returns to core_clk through two stages and one more register before it lets ing_ready rise"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "four-phase request from the AHB-Lite slave, two core_clk stages at the west end"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "four-phase acknowledge to the AHB-Lite slave, two hclk stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_addr", "u_ahb.held_write", "u_ahb.held_wdata"]
reason = "held address, write flag and write data, without reset, loaded only at the request step and taken by the command registers after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held read data, without reset, loaded before the acknowledge rises and taken into ahb_hrdata after the acknowledge has passed its synchronizer"

# The partition ties its class bit 2 to 0 at NUM_CLASSES = 4, so its timing
# views give the pin no clock arc and the search takes it for an asynchronous
# source. The bit never changes.
[[crossing]]
scheme = "static"
from = ["u_egq0.dq_tag[15]", "u_egq1.dq_tag[15]", "u_egq2.dq_tag[15]", "u_egq3.dq_tag[15]"]
to = ["u_egress.egr_tag[15]"]
reason = "class bit 2 of the dequeued tag, tied to 0 inside the partition at NUM_CLASSES = 4"
