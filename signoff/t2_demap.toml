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

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]"]
reason = "the read master issues 16-byte aligned INCR bursts of 16-byte beats, at most 16 beats long (interface document, ports and AXI read policy)"

[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]"]
reason = "bits [1:0] of a configuration packet's base address are ignored, and no other command word has a field there (interface document, command words)"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[0]", "m_axi_rdata[1]", "m_axi_rdata[2]", "m_axi_rdata[3]", "m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]", "m_axi_rdata[15]", "m_axi_rdata[24]", "m_axi_rdata[25]", "m_axi_rdata[32]", "m_axi_rdata[33]", "m_axi_rdata[34]", "m_axi_rdata[35]", "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[56]", "m_axi_rdata[57]", "m_axi_rdata[64]", "m_axi_rdata[65]", "m_axi_rdata[66]", "m_axi_rdata[67]", "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]", "m_axi_rdata[88]", "m_axi_rdata[89]", "m_axi_rdata[96]", "m_axi_rdata[97]", "m_axi_rdata[98]", "m_axi_rdata[99]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[120]", "m_axi_rdata[121]"]
reason = "requantization computes (I + 16) >> 5, (Q + 16) >> 5 and (csi + 4) >> 3, which no value of the four low bits of I and Q or the two low bits of csi can change, in each of the beat's four cells (interface document, DRAM cells)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin is synchronized in its own clock domain by sync_2ff before any flip-flop uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.request", "u_fabric_reset.request", "u_core_reset.u_remote.q", "u_fabric_reset.u_remote.q"]
reason = "reset request and its acknowledge, each a level held until the other domain has answered, into a two-flop synchronizer; the acknowledge leaves the remote synchronizer's last stage, which synthesis names by its output q"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wgray", "u_req_fifo.rgray", "u_beat_fifo.wgray", "u_beat_fifo.rgray", "u_req_fifo.wbin[2]", "u_req_fifo.rbin[2]", "u_beat_fifo.wbin[4]", "u_beat_fifo.rbin[4]"]
reason = "Gray-coded FIFO pointers, one bit changes per step, each into a two-flop synchronizer; a Gray pointer's top bit equals its binary count's, and synthesis keeps one register for both, named by the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.g_slot*", "u_beat_fifo.g_slot*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the synchronized read pointer frees them"
