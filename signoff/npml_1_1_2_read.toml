include = "signoff/npml_1_1_2.toml"

# Read mode at reader offsets: both readers delayed by 16 samples, so that both delay memories are read every
# cycle and written one cycle in eight through the sustained read.
[power]
workload = "test=workload,seed=1 +offsets=16,16"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
