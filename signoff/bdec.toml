include = "signoff/bdec.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"
stage = "route"

[files]
synth = "$build/synth/bdec.v"
odb = "$build/$stage/bdec.odb"
gds = "$build/gds/bdec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cmd_req", "u_table_port.cmd_ack"]
reason = "four-phase request and acknowledge of the table-write handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_ring_node.u_core_sync.stage1"]
reason = "core reset as the ring node sees it, through a two-flop synchronizer on ring_clk; the node drops its command and takes no head while the core is in reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_write", "u_ring_node.cmd_table", "u_ring_node.cmd_index", "u_ring_node.body_word[*].word"]
reason = "ring command register, loaded only while request and acknowledge are low and copied by the core while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.cmd_result"]
reason = "read result, loaded one core cycle before the acknowledge rises and captured by the ring node while its synchronized acknowledge and its request are high; the core loads it again only with its next copy of a command, and the ring node drops its request within three ring cycles of a core reset, which lasts three ring periods at least, so the read is never done again before the capture"

# Structure of the final netlist
[[allow]]
what = "constant_output"
names = ["cpl_hdr[44]", "cpl_hdr[46]", "cpl_hdr[47]", "cpl_hdr[60]", "cpl_hdr[61]", "cpl_hdr[62]", "cpl_hdr[63]", "cpl_hdr[66]", "cpl_hdr[67]", "cpl_hdr[68]", "cpl_hdr[69]", "cpl_hdr[70]", "cpl_hdr[71]", "cpl_hdr[72]", "cpl_hdr[73]", "cpl_hdr[74]", "cpl_hdr[75]", "cpl_hdr[78]", "cpl_hdr[79]", "cpl_hdr[80]", "cpl_hdr[81]", "cpl_hdr[83]", "cpl_hdr[87]", "cpl_hdr[89]", "cpl_hdr[91]"]
reason = "reserved and fixed bits of the completion record (zero fields, the completion status bits above the unsupported-request bit, the upper bits of length, the completer ID's top nibble, and the two kind bits common to 0x4A, 0x0A and 0xFF), as the interface specification's Completion port table gives them"

[[allow]]
what = "unread_input"
names = ["fwr_data[0]", "fwr_data[1]", "fwr_data[2]", "fwr_data[3]", "fwr_data[4]", "fwr_data[5]", "fwr_data[6]", "fwr_data[7]", "fwr_data[8]", "fwr_data[9]", "fwr_data[10]", "fwr_data[11]", "fwr_data[12]", "fwr_data[13]", "fwr_data[14]", "req_hdr[0]", "req_hdr[1]", "req_hdr[106]", "req_hdr[107]", "req_hdr[110]", "req_hdr[111]", "req_hdr[112]", "req_hdr[113]", "req_hdr[115]", "req_hdr[119]", "req_hdr[125]", "req_hdr[127]"]
reason = "fields that the interface specification marks as ignored: firmware response bits 14:0, the header's reserved bits, LN, TH, TD, EP and address type, and the fmt bits other than the data bit"
