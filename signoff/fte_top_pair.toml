include = ["signoff/fte_top_pair.limits.toml", "signoff/fte_top.power.toml"]
name = "fte_top_pair"
design = "design.json"

# the two-slot shard's views, from its own flow; -D shard_views=DIR points a run
# at other views, which need all three corners
[vars]
shard_views = "build/fte_shard_pair"

# The specification's locked cell counts are ceilings, twice the planned
# sizes (about 12,000 a shard, 16,000 in the spine), so the size bar is the
# locked count itself rather than 1.5 times it.
[limits]
size_ratio = 1.0

[files]
synth = "build/fte_top/1_synth.v"
def = "build/fte_top_pair/6_final.def"
gds = "build/fte_top_pair/6_final.gds"

# The top's own layout is release 1.0's: its DEF is a byte copy of the frozen
# top's, which flow/spare_top.mk compares, and the sign-off command refuses a
# DEF start that is the final layout itself. The table therefore starts from
# the frozen top's netlist.
[frozen]
start = "build/fte_top/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fte_shard"
lef = "$shard_views/fte_shard.lef"
gds = "build/fte_shard_pair/6_final.gds"
report = "build/signoff/fte_shard_pair/report.json"
lib = { slow = "$shard_views/fte_shard_slow.lib", typical = "$shard_views/fte_shard_typical.lib", fast = "$shard_views/fte_shard_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The Jerboa-FTE interface, AHB-Lite registers: only word transfers, so
# HADDR[1:0] are ignored; HTRANS[1] alone tells a transfer from IDLE and BUSY;
# CONFIG and COUNTER_SELECT take only their fields' bits of HWDATA.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]",
  "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bits that the interface specification ignores: the address's byte lane, NONSEQ against SEQ, and HWDATA outside the register fields"

# In func mode the scan ports carry no function: scan_en and scan_mode are held
# low and nothing outside drives scan_in or samples scan_out. This budget only
# keeps them timed; the specification's 4.0 ns in shift mode is the one a
# tester uses.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The resets and clocks have no budget in the specification. core_rst_n is
# asynchronous: its delay only anchors the port, and a set_max_delay bounds it
# to its synchronizer. hresetn is released synchronously to hclk and takes
# the AHB-Lite budget. Both are driven like the other ports.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sender.request", "u_ahb_slave.counter_request"]
reason = "configuration and counter-read requests from hclk, four-phase handshakes into two-stage synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_receiver.running", "u_cfg_receiver.need", "u_cfg_receiver.acknowledge", "u_counter_reader.acknowledge", "u_core_control.core_ready"]
reason = "the core's state and acknowledges, into two-stage synchronizers on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sender.hold"]
reason = "the configuration word is held from before the request rises until the acknowledge falls, and the core captures it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.counter_select"]
reason = "the counter select stays unchanged while a counter read is pending, and the core loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counter_reader.value"]
reason = "the counter value is held from before the acknowledge rises until the next request, and the hclk side takes it only on its synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the two-stage reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.*"]
modes = ["func"]
reason = "asynchronous assertion, released through the two-stage reset synchronizer u_ahb_reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.hresetn_sampled", "u_ahb_slave.phase", "u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.ahb_hrdata"]
modes = ["func"]
reason = "AHB-Lite releases HRESETn synchronously to HCLK, so the address-phase capture samples it as data; the SDC times it as an AHB-Lite input on hclk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "in scan modes scan_mode takes both resets from the ports past their synchronizers, and the tester drives them in step with the test clocks"
