include = ["signoff/dorsten_cbu.limits.toml", "signoff/dorsten_cbu_b0.limits.toml"]
design = "$b0/design.json"
patience = 3

# The B0 build folder, written by make b0; -D b0=FOLDER judges another change set
[vars]
b0 = "build/b0"
a0 = "build/dorsten_cbu"

# The B0 layout, judged against the resynthesized A1 RTL
[files]
synth = "$b0/synth.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# A drop-in for A0's slot: the ports, every pin's shape and place, the pin order and the
# outline stay A0's, while the cells and wires are laid out afresh
[frozen]
start = "$a0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dorsten_cbu_a1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorsten_cbu_a1.sdc"]

# Macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["$b0/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$b0/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$b0/src/tb/models/fakeram7_256x32.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["memfill_araddr[0]", "memfill_araddr[1]", "memfill_araddr[2]", "memfill_araddr[3]"]
reason = "fill reads are single 16-byte beats at aligned addresses, so ARADDR[3:0] is always 0; the port keeps the AXI4 width"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes single transfers only, and HTRANS[0] only tells SEQ from NONSEQ"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.held", "u_ahb_reset.meta"]
modes = ["func"]
reason = "AHB-Lite reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["func"]
reason = "the synchronized core reset asserts asynchronously into the synchronous resets of the core's flip-flops and is held for at least 8 cycles, so a flip-flop that samples the assertion late is reset on the next edge; the release is synchronous"

# Synthesis builds the test-mode select of the slave's reset synchronizer as a gate whose
# consensus term the case analysis cannot block, so the raw reset reaches the slave's
# registers in the netlist as the core's does
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the synchronized AHB reset asserts asynchronously into the synchronous resets of the slave's flip-flops and is held for at least 8 hclk cycles, so a flip-flop that samples the assertion late is reset on the next edge; the release is synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req", "u_ahb.hs_ahb_alive", "u_regs.hs_ack", "u_regs.hs_core_ready", "u_regs.hs_irq"]
reason = "four-phase register handshake, each domain's reset state and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_write", "u_ahb.hs_addr", "u_ahb.hs_wdata", "u_regs.hs_rdata"]
reason = "register command and read data, held stable while the handshake request or acknowledge that the other domain synchronizes is high"
