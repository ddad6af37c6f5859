include = "signoff/t2_demap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/t2_demap/results/1_synth.v"
odb = "build/t2_demap/results/6_final.odb"
gds = "build/t2_demap/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/t2_demap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t2_demap.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched into the netlist after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin is synchronized in its own clock domain by sync_2ff before any flip-flop uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.request", "u_fabric_reset.request", "u_core_reset.u_remote.stage2", "u_fabric_reset.u_remote.stage2"]
reason = "reset request and its acknowledge, each a level held until the other domain has answered, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wgray", "u_req_fifo.rgray", "u_beat_fifo.wgray", "u_beat_fifo.rgray"]
reason = "Gray-coded FIFO pointers, one bit changes per step, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.g_slot*", "u_beat_fifo.g_slot*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the synchronized read pointer frees them"
