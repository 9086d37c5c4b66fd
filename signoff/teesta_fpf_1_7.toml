# Sign-off configuration of release 1.7: the 1.6 portrait derivative with
# its two RTL corrections, synthesised and laid out anew on 1.6's outline and
# pins, held to the portrait limits
include = ["signoff/teesta_fpf_portrait.limits.toml"]
name = "teesta_fpf_1_7"
design = "correction/design.json"

# The longest gate-level run once ran past its time-out on a loaded machine,
# so every time-out is doubled, as for 1.1.
patience = 2

[files]
synth = "build/correction/flow/synth/teesta_fpf.v"
def = "build/correction/flow/8_eco.def"
gds = "build/correction/flow/8_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM's own simulation model, since the kit's ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The slave treats NONSEQ and SEQ alike, so htrans[0] has nothing to decide
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "single transfers and bursts are served alike: only htrans[1] (a transfer is active) is read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["frame_active", "u_regs.event_ack_h", "u_regs.event_req_c", "u_regs.grid_ack_c", "u_regs.grid_req_h",
        "u_regs.snap_ack_h", "u_regs.snap_req_c"]
reason = "request and acknowledge toggles of the grid, snapshot and status handshakes, and the frame-active level, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.grid_rx", "u_regs.grid_ry", "u_regs.grid_rz_send", "u_regs.grid_index_gx", "u_regs.grid_index_gy"]
reason = "a grid word and its index stay still from the request toggle until the acknowledge, and the core captures them when the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_hold"]
reason = "the configuration stays still during the snapshot handshake, and the core copies it when the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.event_hold"]
reason = "status counts stay still from the core's request toggle until the acknowledge, and the register port captures them when the synchronised request changes"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin enters only its two reset synchronisers, one in each clock domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset pin enters only its two reset synchronisers, one in each clock domain"

# The SoC takes 1.7 in place of 1.6: ports, pin shapes, pin order and the
# outline are those of the 1.6 final layout.
[frozen]
start = "build/portrait/flow/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Released hand-off views of 1.7: every build must give them again
[[rebuilt]]
committed = "views/teesta_fpf_1_7.lef"
built = "build/correction/flow/views/teesta_fpf.lef"

[[rebuilt]]
committed = "views/teesta_fpf_1_7_slow.lib"
built = "build/correction/flow/views/teesta_fpf_slow.lib"

[[rebuilt]]
committed = "views/teesta_fpf_1_7_fast.lib"
built = "build/correction/flow/views/teesta_fpf_fast.lib"
