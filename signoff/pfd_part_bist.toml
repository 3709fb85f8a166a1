# Power and IR drop of the partition with the memory test as the workload (the TAP-driven March C-
# run), beside the main configuration's all-channel workload. Run with --only power,ir,lvs: the top's
# memory-test run takes each partition's power from this run, and takes a run only once its inputs
# hold the partition's GDS, which lvs reads.
include = "signoff/pfd_part.toml"
name = "pfd_part"

[power]
workload = "test=tap"
