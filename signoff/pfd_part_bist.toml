# Power and IR drop of the partition with the memory test as the workload (the TAP-driven March C-
# run), beside the main configuration's all-channel workload. Run with --only power,ir.
include = "signoff/pfd_part.toml"
name = "pfd_part"

[power]
workload = "test=tap"
