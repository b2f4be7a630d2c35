include = "signoff/lompoc_kc_reduced.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/reduced/out/lompoc_kc_reduced.synth.v"
odb = "build/reduced/out/lompoc_kc_reduced.odb"
gds = "build/reduced/out/lompoc_kc_reduced.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[mode]]
name = "func"
sdc = ["constraints/lompoc_kc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lompoc_kc.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_refill.u_request_fifo.write_gray_q", "u_refill.u_request_fifo.write_binary_q[2]",
        "u_refill.u_request_fifo.read_gray_q", "u_refill.u_request_fifo.read_binary_q[2]",
        "u_refill.u_response_fifo.write_gray_q", "u_refill.u_response_fifo.write_binary_q[3]",
        "u_refill.u_response_fifo.read_gray_q", "u_refill.u_response_fifo.read_binary_q[3]",
        "u_refill.u_core_handshake.ack", "u_refill.u_core_handshake.state_q[1]",
        "u_refill.u_fabric_handshake.ack", "u_refill.u_fabric_handshake.state_q[1]"]
reason = "Gray-coded FIFO pointers (synthesis shares the top bit of the binary and Gray counts) and the reset handshake's flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchronizer; test_mode bypasses it outside the functional mode"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_sync.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchronizer; test_mode bypasses it outside the functional mode"

[[crossing]]
scheme = "qualified"
from = ["u_refill.u_request_fifo.g_word[*].word_q"]
reason = "request FIFO words, read by the fabric side only at entries that its synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_refill.u_response_fifo.g_word[*].word_q"]
reason = "response FIFO words, read by the core side only at entries that its synchronized write pointer shows as written"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "every burst reads one whole 512-byte window, so the length is always 15 and the address is window-aligned"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "SLVERR and DECERR both set rresp[1]; EXOKAY cannot come back for a read that is not exclusive, so bit 0 is not used"

# The reduced revision starts from the frozen, scan-inserted netlist of the base.
[frozen]
start = "build/base/out/lompoc_kc.scan.v"
keep = ["logic"]
