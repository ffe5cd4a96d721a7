include = "signoff/dorsten_cbu.limits.toml"
design = "$a1/design.json"
patience = 3

# The A1 build folder, written by make a1-source, a1-synth and a1; -D a1=FOLDER judges another change set
[vars]
a1 = "build/a1"
a0 = "build/dorsten_cbu"

# The layout after the changes, judged against the resynthesized A1 RTL
[files]
synth = "$a1/synth.v"
def = "$a1/final.def"
gds = "$a1/final.gds"

# A metal-only change of the routed A0 layout: the cells, their places, the clock tree, the
# pins and the outline stay, and so does every wire above M7. M1 is not listed, because each
# V1 via onto a spare cell's M1 pin brings its own M1 enclosure inside that pin; the GDS XOR
# of the two revisions holds every layer below V1, M1 included, to no difference.
[frozen]
start = "$a0/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dorsten_cbu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorsten_cbu.sdc"]

# Macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["$a1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$a1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$a1/src/tb/models/fakeram7_256x32.sv"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req", "u_ahb.hs_ahb_alive", "u_regs.hs_ack", "u_regs.hs_core_ready", "u_regs.hs_irq"]
reason = "four-phase register handshake, each domain's reset state and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_write", "u_ahb.hs_addr", "u_ahb.hs_wdata", "u_regs.hs_rdata"]
reason = "register command and read data, held stable while the handshake request or acknowledge that the other domain synchronizes is high"

# Faults in the late changes, planted in the patched A1 sources that the bench reads
[[fault]]
patch = "tests/cases/faults/a1_commit_cycle_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/a1_revoke_write_not_ahead.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/a1_next_index_current.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/a1_same_cycle_pair_unflagged.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/a1_release_cycle_unflagged.patch"
fails = "bench"

# A clear in the cycle of a loss is inside the window in which the ports allow either
# outcome, so the bench cannot see it, and the assertion bound into the error log does.
[[fault]]
patch = "tests/cases/faults/a1_clear_wins.patch"
command = "make lane-checks-bench LANE_TREE=build/a1/src LANE_BUILD=build/fault_lane_checks"
says = "a dropped denial left ERR_OVERFLOW clear"

[[fault]]
patch = "tests/cases/faults/a1_flag_read_bit.patch"
fails = "bench"
