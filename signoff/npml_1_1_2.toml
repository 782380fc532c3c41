name = "npml"
include = "signoff/npml.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/npml/change_1_1_2/1_2_yosys.v"
odb = "build/flow/results/asap7/npml/change_1_1_2/6_final.odb"
gds = "build/flow/results/asap7/npml/change_1_1_2/6_final.gds"

# Release 1.1.2's change stage works on release 1.1.1's final database. It adds the new cones' cells, removes the
# gates that the moved pins left dead, and moves no other cell. The list below is written from the stage's record
# by make frozen-except.
[frozen]
start = "build/flow/results/asap7/npml/change_1_1_1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_100045_",
  "_100046_",
  "_100051_",
  "_100052_",
  "_100053_",
  "_100054_",
  "_100055_",
  "_166988_",
  "_166989_",
  "_166990_",
  "eco_3",
  "eco_67",
  "place9169",
  "place9287",
  "place9288",
  "place9289",
  "u_ring_node.u_core_reset_sync.q$_DFF_P_",
  "u_ring_node.u_core_reset_sync.sync_meta$_DFF_P_",
]
reason = "gates of the old input cones of the changed points, dead once the new cones drive them, and the two registers of the new synchronizer, which join a leaf of the ring_clk tree"

[[mode]]
name = "func"
sdc = ["constraints/npml_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npml_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where the ring_clk flops at the head of scan chain 0 meet the clk flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_meta", "u_core_reset.release_stable"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_node.u_core_reset_sync.sync_meta"]
modes = ["func"]
reason = "the ring node sees the core reset pin through a two-flop synchronizer of ring_clk, which takes the link down"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_meta", "u_ring_reset.release_stable"]
modes = ["func"]
reason = "the ring reset pin asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_handshake.acknowledge"]
reason = "four-phase register handshake, request and acknowledge each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.core_ready", "u_ring_node.ring_ready"]
reason = "each domain's ready flag is a register of its own clock, synchronized by two flops of the other"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held stable while the request is high, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.acknowledge_data"]
reason = "held while the acknowledge is high, and taken on the synchronized acknowledge"
