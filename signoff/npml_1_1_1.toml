name = "npml"
include = "signoff/npml.limits.toml"
design = "build/release_1_1_1/rtl/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/npml/change_1_1_1/1_2_yosys.v"
odb = "build/flow/results/asap7/npml/change_1_1_1/6_final.odb"
gds = "build/flow/results/asap7/npml/change_1_1_1/6_final.gds"

# Release 1.1.1's change stage works on release 1.1's final database. It adds the new cones' cells, removes the
# gates that the moved pins left dead, and moves no other cell. The list below is written from the stage's record
# by make frozen-except.
[frozen]
start = "build/flow/results/asap7/npml/change/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_107179_",
  "_107180_",
  "_107183_",
  "_107184_",
  "_107186_",
  "_107187_",
  "_107188_",
  "_107190_",
  "_107191_",
  "_107192_",
  "_107194_",
  "_107195_",
  "_107196_",
  "_107198_",
  "_107199_",
  "_107200_",
  "_107202_",
  "_107203_",
  "_107204_",
  "_107206_",
  "_107207_",
  "_107208_",
  "_164773_",
  "_164774_",
  "_164775_",
  "eco_58",
  "eco_59",
  "eco_60",
  "eco_61",
  "eco_70",
  "eco_71",
  "eco_72",
  "place9725",
]
reason = "gates of the old input cones of the changed registers, dead once the new cones drive those registers"

[[mode]]
name = "func"
sdc = ["build/release_1_1_1/constraints/npml_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release_1_1_1/constraints/npml_shift.sdc"]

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
