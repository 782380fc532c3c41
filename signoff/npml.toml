include = "signoff/npml.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/npml/base/1_synth.v"
odb = "build/flow/results/asap7/npml/base/6_final.odb"
gds = "build/flow/results/asap7/npml/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-flop synchronizer"
