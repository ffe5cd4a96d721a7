# C0's locked limits hold all of its limits on their own: the block's file would set 0.909 ns first
include = ["signoff/dorsten_cbu_c0.limits.toml"]
design = "$c0/design.json"
patience = 3

# The C0 build folder, written by make c0; -D c0=FOLDER judges another change set
[vars]
c0 = "build/c0"
a0 = "build/dorsten_cbu"

# The C0 layout, judged against C0's RTL: A1's with its timing patches
[files]
synth = "$c0/synth.v"
def = "$c0/final.def"
gds = "$c0/final.gds"

# A drop-in for A0's slot: the ports, every pin's shape and place, the pin order and the
# outline stay A0's, while the cells and wires are laid out afresh
[frozen]
start = "$a0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dorsten_cbu_c0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorsten_cbu_c0.sdc"]

# Macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["$c0/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$c0/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$c0/src/tb/models/fakeram7_256x32.sv"]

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

# Cell area at most A0's, which C0's timing changes may spend up to
[[goal]]
figure = "cell_area_um2"
max = 13189.7
