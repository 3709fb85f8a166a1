include = "signoff/pfd_part.limits.toml"
design = "designs/pfd_part.json"

[files]
synth = "build/pfd_part/1_synth.v"
odb = "build/pfd_part/6_final.odb"
gds = "build/pfd_part/6_final.gds"

# The top registers both sides of every partition port and keeps 60% of the period for its side.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/pfd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfd_part.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfd_part.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pfd_part.bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# The partition reads channel bits [4:0]; the top checks bits [6:5] against the stream number.
[[allow]]
what = "unread_input"
names = ["s_tuser[5]", "s_tuser[6]"]
reason = "the channel number within the partition is TUSER[4:0]; bits [6:5] select the stream and are checked by the top's stream distribution"

[[allow]]
what = "constant_output"
names = ["res_data[63]"]
reason = "record bit 63 is reserved and always 0, and synthesis ties the port once the record queue's head read is defined for every pointer code"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low, and the flow swaps in scan flops and stitches the chains after global placement"

# The partition's own bench reaches the stager checks that the top's header check hides,
# and holds res_ready low to fill the record FIFO. A fault is named by parts of the instance
# path joined by ':', because a flattened netlist renames the hierarchy above the macro.
[[extra_bench]]
top = "pfd_part_tb"
files = ["macros/fakeram_256x64.sv", "macros/fakeram_256x128.sv", "model/pfd_model_pkg.sv", "tb/pfd_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic", "+test=memory +stuck_macro=g_bank5.u_thumb_ram5 +stuck_bit=17 +stuck_value=0", "+test=capture", "+test=reset"]
