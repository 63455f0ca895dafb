# ============================================================================
# kortrijk_spn_1g2.toml
# Sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = "signoff/kortrijk_spn_1g2.limits.toml"
design  = "build/1g2/design.json"
patience = 4

[files]
synth = "build/1g2/flow/1_synth.v"
odb   = "build/1g2/flow/6_final.odb"
gds   = "build/1g2/flow/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The grade's period and reset budget, which the shared SDC reads
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "833", RESET_BUDGET_PS = "420" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ============================================================================
# Ports outside the specification's table
# ============================================================================

# The clock port's source is modelled by the stream driver
[[timing.port]]
name   = "clk"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports carry no data in function, and keep the stream budget there so
# that every path from and to them stays timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ============================================================================
# Macros
# ============================================================================

# The kit's model ORs writes into the stored word, so every simulation uses ours
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# ============================================================================
# Committed hand-off views
# ============================================================================

# The committed text views equal those that make views has just built
[[rebuilt]]
committed = "views/1g2/kortrijk_spn.lef"
built     = "build/1g2/views/kortrijk_spn.lef"

[[rebuilt]]
committed = "views/1g2/kortrijk_spn_*.lib"
built     = "build/1g2/views/kortrijk_spn_*.lib"
