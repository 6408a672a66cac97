# ==============================================================================
# nosean_tfe.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/nosean_tfe.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The ECO stage's database (make eco) is the one signed off; with no edit
# to make it is the routed database again, filled. -D eco=eco2 judges the
# second round's (make eco ECO_FROM=eco).
[vars]
eco = "eco"

[files]
synth = "build/nosean_tfe/synth.v"
odb   = "build/nosean_tfe/$eco/nosean_tfe.odb"
gds   = "build/nosean_tfe/$eco/nosean_tfe.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit's model of the register file has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement, after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The interface gives each egress segment's length in bytes as 16 times its
# word count (Egress sideband), so its four low bits are always zero.
[[allow]]
what   = "constant_output"
names  = ["eg0_len[0]", "eg0_len[1]", "eg0_len[2]", "eg0_len[3]",
          "eg1_len[0]", "eg1_len[1]", "eg1_len[2]", "eg1_len[3]",
          "eg2_len[0]", "eg2_len[1]", "eg2_len[2]", "eg2_len[3]",
          "eg3_len[0]", "eg3_len[1]", "eg3_len[2]", "eg3_len[3]"]
reason = "byte length of whole 16-byte words: the low four bits are zero by the interface"

# Bits 53:52 of an acknowledgment are reserved and ignored by the interface.
[[allow]]
what   = "unread_input"
names  = ["ack_data[52]", "ack_data[53]"]
reason = "reserved acknowledgment bits, ignored by the interface"

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The register ring crossing of the specification (Clocking, Register ring
# crossing): a request toggle from rr_clk to clk, an acknowledge toggle back,
# and each half's reset state as a level, each through tfe_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_toggle", "u_regs.core_down", "u_rr_node.req_toggle", "u_rr_node.ring_down", "u_rr_node.ring_up"]
reason = "the ring crossing's request and acknowledge toggles and the two halves' reset levels, each into a tfe_sync two-flop synchronizer"

# Each reset is asserted asynchronously into its synchronizer and released
# through it (tfe_reset_sync).
[[crossing]]
scheme = "reset"
from   = ["rr_rst_n"]
to     = ["u_ring_reset.release_meta", "u_ring_reset.release_sync"]
reason = "ring reset into its tfe_reset_sync chain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.release_meta", "u_core_reset.release_sync"]
reason = "core reset into its tfe_reset_sync chain"

# The ring node loads the request fields when it takes a request, one rr_clk
# cycle before its toggle, and the register block loads the answer fields on
# the edge of its toggle. None of them has a reset, and each half clears its
# toggle only once it sees the other half down, so the fields hold from the
# toggle until the other side has taken them, through a reset of either
# domain. Each side takes them on the enable that its synchronized toggle
# gives.
[[crossing]]
scheme = "qualified"
from   = ["u_rr_node.req_data", "u_rr_node.req_write", "u_rr_node.req_address"]
to     = ["u_regs.write_data", "u_regs.write", "u_regs.address"]
reason = "request fields without reset, loaded only when the node takes a request, a cycle before its toggle, which a ring reset does not move; taken by the core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_data", "u_regs.ack_status"]
to     = ["u_rr_node.answer_data", "u_rr_node.answer_status"]
reason = "answer fields without reset, loaded only with the acknowledge toggle, which is cleared only once the node is seen down, so they hold until the node has taken them, through a core reset too; taken on the synchronized acknowledge toggle"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------------------

# The kit ships a model of the RVT clock gate only.
[sim]
models = ["model/ICGx1_ASAP7_75t_L.v"]

# ------------------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------------------

# In functional mode the chip top holds the scan data ports static. They take
# an outside budget of 100 ps, so that the path from each port to its chain
# end is timed within one clk cycle.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
