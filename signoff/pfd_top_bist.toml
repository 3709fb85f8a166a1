# Power and IR drop of the top with the memory test as the workload (the TAP-driven March C- run on
# all 39 macros), beside the main configuration's all-channel workload. Run with --only power,ir.
include = "signoff/pfd_top.toml"
name = "pfd_top"

[power]
workload = "test=tap"
