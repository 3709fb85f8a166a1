include = ["signoff/pfd_top.limits.toml", "signoff/pfd_top.bumps.toml"]
design = "designs/pfd_top.json"
patience = 3

# The partition's power comes from its own sign-off run: the all-channel workload here, the memory
# test in signoff/pfd_top_bist.toml, which make runs with -D part_run=pfd_part_bist.
[vars]
part_run = "pfd_part"

[files]
synth = "build/pfd_top/1_synth.v"
odb = "build/pfd_top/6_final.odb"
gds = "build/pfd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfd_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfd_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pfd_top.bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The partition is hardened once and placed four times; its views come from its own run.
[[macro]]
name = "pfd_part"
lef = "build/pfd_part/pfd_part.lef"
gds = "build/pfd_part/6_final.gds"
lib = { slow = "build/pfd_part/pfd_part_SS.lib", typical = "build/pfd_part/pfd_part_TT.lib", fast = "build/pfd_part/pfd_part_FF.lib" }
report = "build/signoff/$part_run/report.json"

# Each top scan segment ends in a lockup latch before the partition's chain or the ring_clk flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latches hold scan data for half a cycle where a chain crosses into a partition or from clk to ring_clk flops, so that shift tolerates the skew between the branches"

# The event word's unused field bits and the top bits of its kind are constant.
[[allow]]
what = "constant_output"
names = ["evt_data[25]", "evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]", "evt_data[32]", "evt_data[33]", "evt_data[34]", "evt_data[35]", "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[62]", "evt_data[63]"]
reason = "evt_data[56:25] is used by no event kind, and kinds 1 to 3 leave evt_data[63:62] at zero (Interface of Telde-PFD, section Event port)"

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low and ties the partitions' scan_in pins low, and the flow swaps in scan flops and stitches the chains, through lockup latches into the partitions' scan_in pins, after global placement; those pins are read only in shift"


# The bump feed points are generated with the top's grid and committed, since the configuration
# must be readable before any build.
[[rebuilt]]
committed = "signoff/pfd_top.bumps.toml"
built = "build/pfd_top/bumps.toml"

# CROSSINGS
# In test_mode the synchronized resets are replaced by the raw pins, which the tester drives with
# the clocks stopped or in step, so capture mode has an entry of its own ahead of the others.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n", "trst_n"]
reason = "in test_mode the reset pins bypass the synchronizers and reach the registers directly; the tester changes them only between capture cycles"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ring_hub.hold_addr_reg", "u_ring_hub.hold_bad_reg", "u_ring_hub.hold_wdata_reg", "u_ring_hub.reply_write_reg", "u_ring_hub.done_rdata_reg", "u_ring_hub.done_error_reg"]
reason = "in test_mode the control points replace the synchronized request and acknowledge with scan registers, so the held access fields and the answer are scan data; each capture pulses clk or ring_clk alone, so the launching side never changes them under the capturing side"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "rst_n and ring_rst_n are released through the two-flop reset synchronizers u_rst_sync and u_ring_rst_sync, and reach only synchronizer chains otherwise"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously, with tck stopped too, as IEEE 1149.1 requires; the TAP's outputs to clk cross through u_bist_ctrl.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.ring_req_reg", "u_ring_hub.ack_reg", "u_tap.mbist_start_reg", "u_bist_ctrl.status_done_reg"]
reason = "the ring request and its acknowledge, the BIST start and BIST done are levels held until the other side answers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.hold_addr_reg", "u_ring_hub.hold_bad_reg", "u_ring_hub.hold_wdata_reg", "u_ring_hub.reply_write_reg"]
reason = "the ring side holds the access fields while its request is high, and the clk side loads them only in its idle state on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.done_rdata_reg", "u_ring_hub.done_error_reg"]
reason = "the clk side holds the answer while its acknowledge is high, and the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.status_fail_reg"]
reason = "the fail flags are held while BIST done is high, and MBIST_STATUS captures them masked by the synchronized done"

[[crossing]]
scheme = "static"
from = ["scan_lockup_*_ring_clk"]
reason = "the lockup latches feed only the partitions' scan_in pins, which reach the SI pins of scan flops; those capture only in shift mode, where clk and ring_clk are one clock"
