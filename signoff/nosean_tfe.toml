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
# to make it is the routed database again, filled.
[files]
synth = "build/nosean_tfe/synth.v"
odb   = "build/nosean_tfe/eco/nosean_tfe.odb"
gds   = "build/nosean_tfe/eco/nosean_tfe.gds"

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
