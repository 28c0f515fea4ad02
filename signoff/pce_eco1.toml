# ECO 1: release 1.2's routed block with the DRAIN_COUNT register added by a functional ECO. The design and bench
# are the patched copy that make builds from eco/ under build/pce_eco1/src; the limits are the locked ones
include = ["signoff/pce.limits.toml", "signoff/pce.sources.toml"]
design = "build/pce_eco1/design.json"
patience = 4

[files]
synth = "build/pce_eco1/1_synth.v"
odb = "build/pce_eco1/6_final.odb"
gds = "build/pce_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.v"]

# scan ports are idle in the functional mode and keep the shift budget there, against each chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

# every other port keeps half the shift period in the shift mode, as the scan ports do
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the scan ports are tied off in the RTL"

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_arid", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst has one fixed ID, 64 beats of 32 bytes and INCR type, as the interface specification gives them"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]", "axi_awaddr[10]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]"]
reason = "bursts start on 2 KB boundaries, so the low 11 address bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid"]
reason = "one ID is used for writes and one for reads, so the returned IDs carry nothing"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the refill counts the 64 beats of each burst itself"

# crossings
# the ring node moves a register access between ring_clk and clk by a four-phase handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n", "ft_rst_n", "ring_rst_n"]
reason = "each reset pin is synchronized in its own domain by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg", "u_ring_node.restart_reg",
        "u_ring_node.restart_seen_reg", "u_ring_node.core_ready_reg"]
gated_by = ["core_reset_held_reg"]
reason = "request and acknowledge of the four-phase handshake, and the restart and core-ready flags, each into a two-flop synchronizer. The second stages on the clk side clear in a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address[*]_reg", "u_ring_node.request_data[*]_reg", "u_ring_node.request_write_reg"]
reason = "address, data and direction are held while the request is high, and taken in clk after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data[*]_reg"]
reason = "read data is held while the acknowledge is high, and taken in ring_clk after its synchronizer"

[power]
workload = "test=workload"
