# ============================================================================
# fsc_slice.toml
# Sign-off configuration of the slice top level
# ============================================================================
include = "signoff/fsc_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/slice/1_synth.v"
odb   = "build/slice/6_final.odb"
gds   = "build/slice/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fsc_bank"
lef  = "build/bank/views/fsc_bank.lef"
gds  = "build/bank/6_final.gds"
lib  = { slow = "build/bank/views/fsc_bank_SS.lib", typical = "build/bank/views/fsc_bank_TT.lib", fast = "build/bank/views/fsc_bank_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fsc_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fsc_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "fsc_ahb_slave"
text = ["default: begin"]
reason = "The state register is reset to IDLE and only ever loaded with one of the six named states, so the default item that recovers from codes 6 and 7 cannot be reached."
