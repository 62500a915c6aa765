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
# Power
# ----------------------------------------------------------------------------
# Bumps of 16 um at a 50 um pitch for each rail, VSS 25 um north of VDD.
# Each bump feeds the M9 strap of its net under it at five points across
# the pad.
[power]
sources.VDD = [
    ["M9", 15.70, 19.00], ["M9", 15.70, 22.00], ["M9", 15.70, 25.00], ["M9", 15.70, 28.00], ["M9", 15.70, 31.00],
    ["M9", 65.70, 19.00], ["M9", 65.70, 22.00], ["M9", 65.70, 25.00], ["M9", 65.70, 28.00], ["M9", 65.70, 31.00],
    ["M9", 115.70, 19.00], ["M9", 115.70, 22.00], ["M9", 115.70, 25.00], ["M9", 115.70, 28.00], ["M9", 115.70, 31.00],
    ["M9", 165.70, 19.00], ["M9", 165.70, 22.00], ["M9", 165.70, 25.00], ["M9", 165.70, 28.00], ["M9", 165.70, 31.00],
    ["M9", 215.70, 19.00], ["M9", 215.70, 22.00], ["M9", 215.70, 25.00], ["M9", 215.70, 28.00], ["M9", 215.70, 31.00],
    ["M9", 265.70, 19.00], ["M9", 265.70, 22.00], ["M9", 265.70, 25.00], ["M9", 265.70, 28.00], ["M9", 265.70, 31.00],
    ["M9", 315.70, 19.00], ["M9", 315.70, 22.00], ["M9", 315.70, 25.00], ["M9", 315.70, 28.00], ["M9", 315.70, 31.00],
    ["M9", 365.70, 19.00], ["M9", 365.70, 22.00], ["M9", 365.70, 25.00], ["M9", 365.70, 28.00], ["M9", 365.70, 31.00],
    ["M9", 415.70, 19.00], ["M9", 415.70, 22.00], ["M9", 415.70, 25.00], ["M9", 415.70, 28.00], ["M9", 415.70, 31.00],
    ["M9", 465.70, 19.00], ["M9", 465.70, 22.00], ["M9", 465.70, 25.00], ["M9", 465.70, 28.00], ["M9", 465.70, 31.00],
    ["M9", 515.70, 19.00], ["M9", 515.70, 22.00], ["M9", 515.70, 25.00], ["M9", 515.70, 28.00], ["M9", 515.70, 31.00],
    ["M9", 565.70, 19.00], ["M9", 565.70, 22.00], ["M9", 565.70, 25.00], ["M9", 565.70, 28.00], ["M9", 565.70, 31.00],
    ["M9", 615.70, 19.00], ["M9", 615.70, 22.00], ["M9", 615.70, 25.00], ["M9", 615.70, 28.00], ["M9", 615.70, 31.00],
    ["M9", 665.70, 19.00], ["M9", 665.70, 22.00], ["M9", 665.70, 25.00], ["M9", 665.70, 28.00], ["M9", 665.70, 31.00],
    ["M9", 715.70, 19.00], ["M9", 715.70, 22.00], ["M9", 715.70, 25.00], ["M9", 715.70, 28.00], ["M9", 715.70, 31.00],
    ["M9", 15.70, 69.00], ["M9", 15.70, 72.00], ["M9", 15.70, 75.00], ["M9", 15.70, 78.00], ["M9", 15.70, 81.00],
    ["M9", 65.70, 69.00], ["M9", 65.70, 72.00], ["M9", 65.70, 75.00], ["M9", 65.70, 78.00], ["M9", 65.70, 81.00],
    ["M9", 115.70, 69.00], ["M9", 115.70, 72.00], ["M9", 115.70, 75.00], ["M9", 115.70, 78.00], ["M9", 115.70, 81.00],
    ["M9", 165.70, 69.00], ["M9", 165.70, 72.00], ["M9", 165.70, 75.00], ["M9", 165.70, 78.00], ["M9", 165.70, 81.00],
    ["M9", 215.70, 69.00], ["M9", 215.70, 72.00], ["M9", 215.70, 75.00], ["M9", 215.70, 78.00], ["M9", 215.70, 81.00],
    ["M9", 265.70, 69.00], ["M9", 265.70, 72.00], ["M9", 265.70, 75.00], ["M9", 265.70, 78.00], ["M9", 265.70, 81.00],
    ["M9", 315.70, 69.00], ["M9", 315.70, 72.00], ["M9", 315.70, 75.00], ["M9", 315.70, 78.00], ["M9", 315.70, 81.00],
    ["M9", 365.70, 69.00], ["M9", 365.70, 72.00], ["M9", 365.70, 75.00], ["M9", 365.70, 78.00], ["M9", 365.70, 81.00],
    ["M9", 415.70, 69.00], ["M9", 415.70, 72.00], ["M9", 415.70, 75.00], ["M9", 415.70, 78.00], ["M9", 415.70, 81.00],
    ["M9", 465.70, 69.00], ["M9", 465.70, 72.00], ["M9", 465.70, 75.00], ["M9", 465.70, 78.00], ["M9", 465.70, 81.00],
    ["M9", 515.70, 69.00], ["M9", 515.70, 72.00], ["M9", 515.70, 75.00], ["M9", 515.70, 78.00], ["M9", 515.70, 81.00],
    ["M9", 565.70, 69.00], ["M9", 565.70, 72.00], ["M9", 565.70, 75.00], ["M9", 565.70, 78.00], ["M9", 565.70, 81.00],
    ["M9", 615.70, 69.00], ["M9", 615.70, 72.00], ["M9", 615.70, 75.00], ["M9", 615.70, 78.00], ["M9", 615.70, 81.00],
    ["M9", 665.70, 69.00], ["M9", 665.70, 72.00], ["M9", 665.70, 75.00], ["M9", 665.70, 78.00], ["M9", 665.70, 81.00],
    ["M9", 715.70, 69.00], ["M9", 715.70, 72.00], ["M9", 715.70, 75.00], ["M9", 715.70, 78.00], ["M9", 715.70, 81.00],
    ["M9", 15.70, 119.00], ["M9", 15.70, 122.00], ["M9", 15.70, 125.00], ["M9", 15.70, 128.00], ["M9", 15.70, 131.00],
    ["M9", 65.70, 119.00], ["M9", 65.70, 122.00], ["M9", 65.70, 125.00], ["M9", 65.70, 128.00], ["M9", 65.70, 131.00],
    ["M9", 115.70, 119.00], ["M9", 115.70, 122.00], ["M9", 115.70, 125.00], ["M9", 115.70, 128.00], ["M9", 115.70, 131.00],
    ["M9", 165.70, 119.00], ["M9", 165.70, 122.00], ["M9", 165.70, 125.00], ["M9", 165.70, 128.00], ["M9", 165.70, 131.00],
    ["M9", 215.70, 119.00], ["M9", 215.70, 122.00], ["M9", 215.70, 125.00], ["M9", 215.70, 128.00], ["M9", 215.70, 131.00],
    ["M9", 265.70, 119.00], ["M9", 265.70, 122.00], ["M9", 265.70, 125.00], ["M9", 265.70, 128.00], ["M9", 265.70, 131.00],
    ["M9", 315.70, 119.00], ["M9", 315.70, 122.00], ["M9", 315.70, 125.00], ["M9", 315.70, 128.00], ["M9", 315.70, 131.00],
    ["M9", 365.70, 119.00], ["M9", 365.70, 122.00], ["M9", 365.70, 125.00], ["M9", 365.70, 128.00], ["M9", 365.70, 131.00],
    ["M9", 415.70, 119.00], ["M9", 415.70, 122.00], ["M9", 415.70, 125.00], ["M9", 415.70, 128.00], ["M9", 415.70, 131.00],
    ["M9", 465.70, 119.00], ["M9", 465.70, 122.00], ["M9", 465.70, 125.00], ["M9", 465.70, 128.00], ["M9", 465.70, 131.00],
    ["M9", 515.70, 119.00], ["M9", 515.70, 122.00], ["M9", 515.70, 125.00], ["M9", 515.70, 128.00], ["M9", 515.70, 131.00],
    ["M9", 565.70, 119.00], ["M9", 565.70, 122.00], ["M9", 565.70, 125.00], ["M9", 565.70, 128.00], ["M9", 565.70, 131.00],
    ["M9", 615.70, 119.00], ["M9", 615.70, 122.00], ["M9", 615.70, 125.00], ["M9", 615.70, 128.00], ["M9", 615.70, 131.00],
    ["M9", 665.70, 119.00], ["M9", 665.70, 122.00], ["M9", 665.70, 125.00], ["M9", 665.70, 128.00], ["M9", 665.70, 131.00],
    ["M9", 715.70, 119.00], ["M9", 715.70, 122.00], ["M9", 715.70, 125.00], ["M9", 715.70, 128.00], ["M9", 715.70, 131.00],
    ["M9", 15.70, 169.00], ["M9", 15.70, 172.00], ["M9", 15.70, 175.00], ["M9", 15.70, 178.00], ["M9", 15.70, 181.00],
    ["M9", 65.70, 169.00], ["M9", 65.70, 172.00], ["M9", 65.70, 175.00], ["M9", 65.70, 178.00], ["M9", 65.70, 181.00],
    ["M9", 115.70, 169.00], ["M9", 115.70, 172.00], ["M9", 115.70, 175.00], ["M9", 115.70, 178.00], ["M9", 115.70, 181.00],
    ["M9", 165.70, 169.00], ["M9", 165.70, 172.00], ["M9", 165.70, 175.00], ["M9", 165.70, 178.00], ["M9", 165.70, 181.00],
    ["M9", 215.70, 169.00], ["M9", 215.70, 172.00], ["M9", 215.70, 175.00], ["M9", 215.70, 178.00], ["M9", 215.70, 181.00],
    ["M9", 265.70, 169.00], ["M9", 265.70, 172.00], ["M9", 265.70, 175.00], ["M9", 265.70, 178.00], ["M9", 265.70, 181.00],
    ["M9", 315.70, 169.00], ["M9", 315.70, 172.00], ["M9", 315.70, 175.00], ["M9", 315.70, 178.00], ["M9", 315.70, 181.00],
    ["M9", 365.70, 169.00], ["M9", 365.70, 172.00], ["M9", 365.70, 175.00], ["M9", 365.70, 178.00], ["M9", 365.70, 181.00],
    ["M9", 415.70, 169.00], ["M9", 415.70, 172.00], ["M9", 415.70, 175.00], ["M9", 415.70, 178.00], ["M9", 415.70, 181.00],
    ["M9", 465.70, 169.00], ["M9", 465.70, 172.00], ["M9", 465.70, 175.00], ["M9", 465.70, 178.00], ["M9", 465.70, 181.00],
    ["M9", 515.70, 169.00], ["M9", 515.70, 172.00], ["M9", 515.70, 175.00], ["M9", 515.70, 178.00], ["M9", 515.70, 181.00],
    ["M9", 565.70, 169.00], ["M9", 565.70, 172.00], ["M9", 565.70, 175.00], ["M9", 565.70, 178.00], ["M9", 565.70, 181.00],
    ["M9", 615.70, 169.00], ["M9", 615.70, 172.00], ["M9", 615.70, 175.00], ["M9", 615.70, 178.00], ["M9", 615.70, 181.00],
    ["M9", 665.70, 169.00], ["M9", 665.70, 172.00], ["M9", 665.70, 175.00], ["M9", 665.70, 178.00], ["M9", 665.70, 181.00],
    ["M9", 715.70, 169.00], ["M9", 715.70, 172.00], ["M9", 715.70, 175.00], ["M9", 715.70, 178.00], ["M9", 715.70, 181.00],
    ["M9", 15.70, 219.00], ["M9", 15.70, 222.00], ["M9", 15.70, 225.00], ["M9", 15.70, 228.00], ["M9", 15.70, 231.00],
    ["M9", 65.70, 219.00], ["M9", 65.70, 222.00], ["M9", 65.70, 225.00], ["M9", 65.70, 228.00], ["M9", 65.70, 231.00],
    ["M9", 115.70, 219.00], ["M9", 115.70, 222.00], ["M9", 115.70, 225.00], ["M9", 115.70, 228.00], ["M9", 115.70, 231.00],
    ["M9", 165.70, 219.00], ["M9", 165.70, 222.00], ["M9", 165.70, 225.00], ["M9", 165.70, 228.00], ["M9", 165.70, 231.00],
    ["M9", 215.70, 219.00], ["M9", 215.70, 222.00], ["M9", 215.70, 225.00], ["M9", 215.70, 228.00], ["M9", 215.70, 231.00],
    ["M9", 265.70, 219.00], ["M9", 265.70, 222.00], ["M9", 265.70, 225.00], ["M9", 265.70, 228.00], ["M9", 265.70, 231.00],
    ["M9", 315.70, 219.00], ["M9", 315.70, 222.00], ["M9", 315.70, 225.00], ["M9", 315.70, 228.00], ["M9", 315.70, 231.00],
    ["M9", 365.70, 219.00], ["M9", 365.70, 222.00], ["M9", 365.70, 225.00], ["M9", 365.70, 228.00], ["M9", 365.70, 231.00],
    ["M9", 415.70, 219.00], ["M9", 415.70, 222.00], ["M9", 415.70, 225.00], ["M9", 415.70, 228.00], ["M9", 415.70, 231.00],
    ["M9", 465.70, 219.00], ["M9", 465.70, 222.00], ["M9", 465.70, 225.00], ["M9", 465.70, 228.00], ["M9", 465.70, 231.00],
    ["M9", 515.70, 219.00], ["M9", 515.70, 222.00], ["M9", 515.70, 225.00], ["M9", 515.70, 228.00], ["M9", 515.70, 231.00],
    ["M9", 565.70, 219.00], ["M9", 565.70, 222.00], ["M9", 565.70, 225.00], ["M9", 565.70, 228.00], ["M9", 565.70, 231.00],
    ["M9", 615.70, 219.00], ["M9", 615.70, 222.00], ["M9", 615.70, 225.00], ["M9", 615.70, 228.00], ["M9", 615.70, 231.00],
    ["M9", 665.70, 219.00], ["M9", 665.70, 222.00], ["M9", 665.70, 225.00], ["M9", 665.70, 228.00], ["M9", 665.70, 231.00],
    ["M9", 715.70, 219.00], ["M9", 715.70, 222.00], ["M9", 715.70, 225.00], ["M9", 715.70, 228.00], ["M9", 715.70, 231.00],
    ["M9", 15.70, 269.00], ["M9", 15.70, 272.00], ["M9", 15.70, 275.00], ["M9", 15.70, 278.00], ["M9", 15.70, 281.00],
    ["M9", 65.70, 269.00], ["M9", 65.70, 272.00], ["M9", 65.70, 275.00], ["M9", 65.70, 278.00], ["M9", 65.70, 281.00],
    ["M9", 115.70, 269.00], ["M9", 115.70, 272.00], ["M9", 115.70, 275.00], ["M9", 115.70, 278.00], ["M9", 115.70, 281.00],
    ["M9", 165.70, 269.00], ["M9", 165.70, 272.00], ["M9", 165.70, 275.00], ["M9", 165.70, 278.00], ["M9", 165.70, 281.00],
    ["M9", 215.70, 269.00], ["M9", 215.70, 272.00], ["M9", 215.70, 275.00], ["M9", 215.70, 278.00], ["M9", 215.70, 281.00],
    ["M9", 265.70, 269.00], ["M9", 265.70, 272.00], ["M9", 265.70, 275.00], ["M9", 265.70, 278.00], ["M9", 265.70, 281.00],
    ["M9", 315.70, 269.00], ["M9", 315.70, 272.00], ["M9", 315.70, 275.00], ["M9", 315.70, 278.00], ["M9", 315.70, 281.00],
    ["M9", 365.70, 269.00], ["M9", 365.70, 272.00], ["M9", 365.70, 275.00], ["M9", 365.70, 278.00], ["M9", 365.70, 281.00],
    ["M9", 415.70, 269.00], ["M9", 415.70, 272.00], ["M9", 415.70, 275.00], ["M9", 415.70, 278.00], ["M9", 415.70, 281.00],
    ["M9", 465.70, 269.00], ["M9", 465.70, 272.00], ["M9", 465.70, 275.00], ["M9", 465.70, 278.00], ["M9", 465.70, 281.00],
    ["M9", 515.70, 269.00], ["M9", 515.70, 272.00], ["M9", 515.70, 275.00], ["M9", 515.70, 278.00], ["M9", 515.70, 281.00],
    ["M9", 565.70, 269.00], ["M9", 565.70, 272.00], ["M9", 565.70, 275.00], ["M9", 565.70, 278.00], ["M9", 565.70, 281.00],
    ["M9", 615.70, 269.00], ["M9", 615.70, 272.00], ["M9", 615.70, 275.00], ["M9", 615.70, 278.00], ["M9", 615.70, 281.00],
    ["M9", 665.70, 269.00], ["M9", 665.70, 272.00], ["M9", 665.70, 275.00], ["M9", 665.70, 278.00], ["M9", 665.70, 281.00],
    ["M9", 715.70, 269.00], ["M9", 715.70, 272.00], ["M9", 715.70, 275.00], ["M9", 715.70, 278.00], ["M9", 715.70, 281.00],
    ["M9", 15.70, 319.00], ["M9", 15.70, 322.00], ["M9", 15.70, 325.00], ["M9", 15.70, 328.00], ["M9", 15.70, 331.00],
    ["M9", 65.70, 319.00], ["M9", 65.70, 322.00], ["M9", 65.70, 325.00], ["M9", 65.70, 328.00], ["M9", 65.70, 331.00],
    ["M9", 115.70, 319.00], ["M9", 115.70, 322.00], ["M9", 115.70, 325.00], ["M9", 115.70, 328.00], ["M9", 115.70, 331.00],
    ["M9", 165.70, 319.00], ["M9", 165.70, 322.00], ["M9", 165.70, 325.00], ["M9", 165.70, 328.00], ["M9", 165.70, 331.00],
    ["M9", 215.70, 319.00], ["M9", 215.70, 322.00], ["M9", 215.70, 325.00], ["M9", 215.70, 328.00], ["M9", 215.70, 331.00],
    ["M9", 265.70, 319.00], ["M9", 265.70, 322.00], ["M9", 265.70, 325.00], ["M9", 265.70, 328.00], ["M9", 265.70, 331.00],
    ["M9", 315.70, 319.00], ["M9", 315.70, 322.00], ["M9", 315.70, 325.00], ["M9", 315.70, 328.00], ["M9", 315.70, 331.00],
    ["M9", 365.70, 319.00], ["M9", 365.70, 322.00], ["M9", 365.70, 325.00], ["M9", 365.70, 328.00], ["M9", 365.70, 331.00],
    ["M9", 415.70, 319.00], ["M9", 415.70, 322.00], ["M9", 415.70, 325.00], ["M9", 415.70, 328.00], ["M9", 415.70, 331.00],
    ["M9", 465.70, 319.00], ["M9", 465.70, 322.00], ["M9", 465.70, 325.00], ["M9", 465.70, 328.00], ["M9", 465.70, 331.00],
    ["M9", 515.70, 319.00], ["M9", 515.70, 322.00], ["M9", 515.70, 325.00], ["M9", 515.70, 328.00], ["M9", 515.70, 331.00],
    ["M9", 565.70, 319.00], ["M9", 565.70, 322.00], ["M9", 565.70, 325.00], ["M9", 565.70, 328.00], ["M9", 565.70, 331.00],
    ["M9", 615.70, 319.00], ["M9", 615.70, 322.00], ["M9", 615.70, 325.00], ["M9", 615.70, 328.00], ["M9", 615.70, 331.00],
    ["M9", 665.70, 319.00], ["M9", 665.70, 322.00], ["M9", 665.70, 325.00], ["M9", 665.70, 328.00], ["M9", 665.70, 331.00],
    ["M9", 715.70, 319.00], ["M9", 715.70, 322.00], ["M9", 715.70, 325.00], ["M9", 715.70, 328.00], ["M9", 715.70, 331.00],
]
sources.VSS = [
    ["M9", 12.50, 44.00], ["M9", 12.50, 47.00], ["M9", 12.50, 50.00], ["M9", 12.50, 53.00], ["M9", 12.50, 56.00],
    ["M9", 62.50, 44.00], ["M9", 62.50, 47.00], ["M9", 62.50, 50.00], ["M9", 62.50, 53.00], ["M9", 62.50, 56.00],
    ["M9", 112.50, 44.00], ["M9", 112.50, 47.00], ["M9", 112.50, 50.00], ["M9", 112.50, 53.00], ["M9", 112.50, 56.00],
    ["M9", 162.50, 44.00], ["M9", 162.50, 47.00], ["M9", 162.50, 50.00], ["M9", 162.50, 53.00], ["M9", 162.50, 56.00],
    ["M9", 212.50, 44.00], ["M9", 212.50, 47.00], ["M9", 212.50, 50.00], ["M9", 212.50, 53.00], ["M9", 212.50, 56.00],
    ["M9", 262.50, 44.00], ["M9", 262.50, 47.00], ["M9", 262.50, 50.00], ["M9", 262.50, 53.00], ["M9", 262.50, 56.00],
    ["M9", 312.50, 44.00], ["M9", 312.50, 47.00], ["M9", 312.50, 50.00], ["M9", 312.50, 53.00], ["M9", 312.50, 56.00],
    ["M9", 362.50, 44.00], ["M9", 362.50, 47.00], ["M9", 362.50, 50.00], ["M9", 362.50, 53.00], ["M9", 362.50, 56.00],
    ["M9", 412.50, 44.00], ["M9", 412.50, 47.00], ["M9", 412.50, 50.00], ["M9", 412.50, 53.00], ["M9", 412.50, 56.00],
    ["M9", 462.50, 44.00], ["M9", 462.50, 47.00], ["M9", 462.50, 50.00], ["M9", 462.50, 53.00], ["M9", 462.50, 56.00],
    ["M9", 512.50, 44.00], ["M9", 512.50, 47.00], ["M9", 512.50, 50.00], ["M9", 512.50, 53.00], ["M9", 512.50, 56.00],
    ["M9", 562.50, 44.00], ["M9", 562.50, 47.00], ["M9", 562.50, 50.00], ["M9", 562.50, 53.00], ["M9", 562.50, 56.00],
    ["M9", 612.50, 44.00], ["M9", 612.50, 47.00], ["M9", 612.50, 50.00], ["M9", 612.50, 53.00], ["M9", 612.50, 56.00],
    ["M9", 662.50, 44.00], ["M9", 662.50, 47.00], ["M9", 662.50, 50.00], ["M9", 662.50, 53.00], ["M9", 662.50, 56.00],
    ["M9", 712.50, 44.00], ["M9", 712.50, 47.00], ["M9", 712.50, 50.00], ["M9", 712.50, 53.00], ["M9", 712.50, 56.00],
    ["M9", 12.50, 94.00], ["M9", 12.50, 97.00], ["M9", 12.50, 100.00], ["M9", 12.50, 103.00], ["M9", 12.50, 106.00],
    ["M9", 62.50, 94.00], ["M9", 62.50, 97.00], ["M9", 62.50, 100.00], ["M9", 62.50, 103.00], ["M9", 62.50, 106.00],
    ["M9", 112.50, 94.00], ["M9", 112.50, 97.00], ["M9", 112.50, 100.00], ["M9", 112.50, 103.00], ["M9", 112.50, 106.00],
    ["M9", 162.50, 94.00], ["M9", 162.50, 97.00], ["M9", 162.50, 100.00], ["M9", 162.50, 103.00], ["M9", 162.50, 106.00],
    ["M9", 212.50, 94.00], ["M9", 212.50, 97.00], ["M9", 212.50, 100.00], ["M9", 212.50, 103.00], ["M9", 212.50, 106.00],
    ["M9", 262.50, 94.00], ["M9", 262.50, 97.00], ["M9", 262.50, 100.00], ["M9", 262.50, 103.00], ["M9", 262.50, 106.00],
    ["M9", 312.50, 94.00], ["M9", 312.50, 97.00], ["M9", 312.50, 100.00], ["M9", 312.50, 103.00], ["M9", 312.50, 106.00],
    ["M9", 362.50, 94.00], ["M9", 362.50, 97.00], ["M9", 362.50, 100.00], ["M9", 362.50, 103.00], ["M9", 362.50, 106.00],
    ["M9", 412.50, 94.00], ["M9", 412.50, 97.00], ["M9", 412.50, 100.00], ["M9", 412.50, 103.00], ["M9", 412.50, 106.00],
    ["M9", 462.50, 94.00], ["M9", 462.50, 97.00], ["M9", 462.50, 100.00], ["M9", 462.50, 103.00], ["M9", 462.50, 106.00],
    ["M9", 512.50, 94.00], ["M9", 512.50, 97.00], ["M9", 512.50, 100.00], ["M9", 512.50, 103.00], ["M9", 512.50, 106.00],
    ["M9", 562.50, 94.00], ["M9", 562.50, 97.00], ["M9", 562.50, 100.00], ["M9", 562.50, 103.00], ["M9", 562.50, 106.00],
    ["M9", 612.50, 94.00], ["M9", 612.50, 97.00], ["M9", 612.50, 100.00], ["M9", 612.50, 103.00], ["M9", 612.50, 106.00],
    ["M9", 662.50, 94.00], ["M9", 662.50, 97.00], ["M9", 662.50, 100.00], ["M9", 662.50, 103.00], ["M9", 662.50, 106.00],
    ["M9", 712.50, 94.00], ["M9", 712.50, 97.00], ["M9", 712.50, 100.00], ["M9", 712.50, 103.00], ["M9", 712.50, 106.00],
    ["M9", 12.50, 144.00], ["M9", 12.50, 147.00], ["M9", 12.50, 150.00], ["M9", 12.50, 153.00], ["M9", 12.50, 156.00],
    ["M9", 62.50, 144.00], ["M9", 62.50, 147.00], ["M9", 62.50, 150.00], ["M9", 62.50, 153.00], ["M9", 62.50, 156.00],
    ["M9", 112.50, 144.00], ["M9", 112.50, 147.00], ["M9", 112.50, 150.00], ["M9", 112.50, 153.00], ["M9", 112.50, 156.00],
    ["M9", 162.50, 144.00], ["M9", 162.50, 147.00], ["M9", 162.50, 150.00], ["M9", 162.50, 153.00], ["M9", 162.50, 156.00],
    ["M9", 212.50, 144.00], ["M9", 212.50, 147.00], ["M9", 212.50, 150.00], ["M9", 212.50, 153.00], ["M9", 212.50, 156.00],
    ["M9", 262.50, 144.00], ["M9", 262.50, 147.00], ["M9", 262.50, 150.00], ["M9", 262.50, 153.00], ["M9", 262.50, 156.00],
    ["M9", 312.50, 144.00], ["M9", 312.50, 147.00], ["M9", 312.50, 150.00], ["M9", 312.50, 153.00], ["M9", 312.50, 156.00],
    ["M9", 362.50, 144.00], ["M9", 362.50, 147.00], ["M9", 362.50, 150.00], ["M9", 362.50, 153.00], ["M9", 362.50, 156.00],
    ["M9", 412.50, 144.00], ["M9", 412.50, 147.00], ["M9", 412.50, 150.00], ["M9", 412.50, 153.00], ["M9", 412.50, 156.00],
    ["M9", 462.50, 144.00], ["M9", 462.50, 147.00], ["M9", 462.50, 150.00], ["M9", 462.50, 153.00], ["M9", 462.50, 156.00],
    ["M9", 512.50, 144.00], ["M9", 512.50, 147.00], ["M9", 512.50, 150.00], ["M9", 512.50, 153.00], ["M9", 512.50, 156.00],
    ["M9", 562.50, 144.00], ["M9", 562.50, 147.00], ["M9", 562.50, 150.00], ["M9", 562.50, 153.00], ["M9", 562.50, 156.00],
    ["M9", 612.50, 144.00], ["M9", 612.50, 147.00], ["M9", 612.50, 150.00], ["M9", 612.50, 153.00], ["M9", 612.50, 156.00],
    ["M9", 662.50, 144.00], ["M9", 662.50, 147.00], ["M9", 662.50, 150.00], ["M9", 662.50, 153.00], ["M9", 662.50, 156.00],
    ["M9", 712.50, 144.00], ["M9", 712.50, 147.00], ["M9", 712.50, 150.00], ["M9", 712.50, 153.00], ["M9", 712.50, 156.00],
    ["M9", 12.50, 194.00], ["M9", 12.50, 197.00], ["M9", 12.50, 200.00], ["M9", 12.50, 203.00], ["M9", 12.50, 206.00],
    ["M9", 62.50, 194.00], ["M9", 62.50, 197.00], ["M9", 62.50, 200.00], ["M9", 62.50, 203.00], ["M9", 62.50, 206.00],
    ["M9", 112.50, 194.00], ["M9", 112.50, 197.00], ["M9", 112.50, 200.00], ["M9", 112.50, 203.00], ["M9", 112.50, 206.00],
    ["M9", 162.50, 194.00], ["M9", 162.50, 197.00], ["M9", 162.50, 200.00], ["M9", 162.50, 203.00], ["M9", 162.50, 206.00],
    ["M9", 212.50, 194.00], ["M9", 212.50, 197.00], ["M9", 212.50, 200.00], ["M9", 212.50, 203.00], ["M9", 212.50, 206.00],
    ["M9", 262.50, 194.00], ["M9", 262.50, 197.00], ["M9", 262.50, 200.00], ["M9", 262.50, 203.00], ["M9", 262.50, 206.00],
    ["M9", 312.50, 194.00], ["M9", 312.50, 197.00], ["M9", 312.50, 200.00], ["M9", 312.50, 203.00], ["M9", 312.50, 206.00],
    ["M9", 362.50, 194.00], ["M9", 362.50, 197.00], ["M9", 362.50, 200.00], ["M9", 362.50, 203.00], ["M9", 362.50, 206.00],
    ["M9", 412.50, 194.00], ["M9", 412.50, 197.00], ["M9", 412.50, 200.00], ["M9", 412.50, 203.00], ["M9", 412.50, 206.00],
    ["M9", 462.50, 194.00], ["M9", 462.50, 197.00], ["M9", 462.50, 200.00], ["M9", 462.50, 203.00], ["M9", 462.50, 206.00],
    ["M9", 512.50, 194.00], ["M9", 512.50, 197.00], ["M9", 512.50, 200.00], ["M9", 512.50, 203.00], ["M9", 512.50, 206.00],
    ["M9", 562.50, 194.00], ["M9", 562.50, 197.00], ["M9", 562.50, 200.00], ["M9", 562.50, 203.00], ["M9", 562.50, 206.00],
    ["M9", 612.50, 194.00], ["M9", 612.50, 197.00], ["M9", 612.50, 200.00], ["M9", 612.50, 203.00], ["M9", 612.50, 206.00],
    ["M9", 662.50, 194.00], ["M9", 662.50, 197.00], ["M9", 662.50, 200.00], ["M9", 662.50, 203.00], ["M9", 662.50, 206.00],
    ["M9", 712.50, 194.00], ["M9", 712.50, 197.00], ["M9", 712.50, 200.00], ["M9", 712.50, 203.00], ["M9", 712.50, 206.00],
    ["M9", 12.50, 244.00], ["M9", 12.50, 247.00], ["M9", 12.50, 250.00], ["M9", 12.50, 253.00], ["M9", 12.50, 256.00],
    ["M9", 62.50, 244.00], ["M9", 62.50, 247.00], ["M9", 62.50, 250.00], ["M9", 62.50, 253.00], ["M9", 62.50, 256.00],
    ["M9", 112.50, 244.00], ["M9", 112.50, 247.00], ["M9", 112.50, 250.00], ["M9", 112.50, 253.00], ["M9", 112.50, 256.00],
    ["M9", 162.50, 244.00], ["M9", 162.50, 247.00], ["M9", 162.50, 250.00], ["M9", 162.50, 253.00], ["M9", 162.50, 256.00],
    ["M9", 212.50, 244.00], ["M9", 212.50, 247.00], ["M9", 212.50, 250.00], ["M9", 212.50, 253.00], ["M9", 212.50, 256.00],
    ["M9", 262.50, 244.00], ["M9", 262.50, 247.00], ["M9", 262.50, 250.00], ["M9", 262.50, 253.00], ["M9", 262.50, 256.00],
    ["M9", 312.50, 244.00], ["M9", 312.50, 247.00], ["M9", 312.50, 250.00], ["M9", 312.50, 253.00], ["M9", 312.50, 256.00],
    ["M9", 362.50, 244.00], ["M9", 362.50, 247.00], ["M9", 362.50, 250.00], ["M9", 362.50, 253.00], ["M9", 362.50, 256.00],
    ["M9", 412.50, 244.00], ["M9", 412.50, 247.00], ["M9", 412.50, 250.00], ["M9", 412.50, 253.00], ["M9", 412.50, 256.00],
    ["M9", 462.50, 244.00], ["M9", 462.50, 247.00], ["M9", 462.50, 250.00], ["M9", 462.50, 253.00], ["M9", 462.50, 256.00],
    ["M9", 512.50, 244.00], ["M9", 512.50, 247.00], ["M9", 512.50, 250.00], ["M9", 512.50, 253.00], ["M9", 512.50, 256.00],
    ["M9", 562.50, 244.00], ["M9", 562.50, 247.00], ["M9", 562.50, 250.00], ["M9", 562.50, 253.00], ["M9", 562.50, 256.00],
    ["M9", 612.50, 244.00], ["M9", 612.50, 247.00], ["M9", 612.50, 250.00], ["M9", 612.50, 253.00], ["M9", 612.50, 256.00],
    ["M9", 662.50, 244.00], ["M9", 662.50, 247.00], ["M9", 662.50, 250.00], ["M9", 662.50, 253.00], ["M9", 662.50, 256.00],
    ["M9", 712.50, 244.00], ["M9", 712.50, 247.00], ["M9", 712.50, 250.00], ["M9", 712.50, 253.00], ["M9", 712.50, 256.00],
    ["M9", 12.50, 294.00], ["M9", 12.50, 297.00], ["M9", 12.50, 300.00], ["M9", 12.50, 303.00], ["M9", 12.50, 306.00],
    ["M9", 62.50, 294.00], ["M9", 62.50, 297.00], ["M9", 62.50, 300.00], ["M9", 62.50, 303.00], ["M9", 62.50, 306.00],
    ["M9", 112.50, 294.00], ["M9", 112.50, 297.00], ["M9", 112.50, 300.00], ["M9", 112.50, 303.00], ["M9", 112.50, 306.00],
    ["M9", 162.50, 294.00], ["M9", 162.50, 297.00], ["M9", 162.50, 300.00], ["M9", 162.50, 303.00], ["M9", 162.50, 306.00],
    ["M9", 212.50, 294.00], ["M9", 212.50, 297.00], ["M9", 212.50, 300.00], ["M9", 212.50, 303.00], ["M9", 212.50, 306.00],
    ["M9", 262.50, 294.00], ["M9", 262.50, 297.00], ["M9", 262.50, 300.00], ["M9", 262.50, 303.00], ["M9", 262.50, 306.00],
    ["M9", 312.50, 294.00], ["M9", 312.50, 297.00], ["M9", 312.50, 300.00], ["M9", 312.50, 303.00], ["M9", 312.50, 306.00],
    ["M9", 362.50, 294.00], ["M9", 362.50, 297.00], ["M9", 362.50, 300.00], ["M9", 362.50, 303.00], ["M9", 362.50, 306.00],
    ["M9", 412.50, 294.00], ["M9", 412.50, 297.00], ["M9", 412.50, 300.00], ["M9", 412.50, 303.00], ["M9", 412.50, 306.00],
    ["M9", 462.50, 294.00], ["M9", 462.50, 297.00], ["M9", 462.50, 300.00], ["M9", 462.50, 303.00], ["M9", 462.50, 306.00],
    ["M9", 512.50, 294.00], ["M9", 512.50, 297.00], ["M9", 512.50, 300.00], ["M9", 512.50, 303.00], ["M9", 512.50, 306.00],
    ["M9", 562.50, 294.00], ["M9", 562.50, 297.00], ["M9", 562.50, 300.00], ["M9", 562.50, 303.00], ["M9", 562.50, 306.00],
    ["M9", 612.50, 294.00], ["M9", 612.50, 297.00], ["M9", 612.50, 300.00], ["M9", 612.50, 303.00], ["M9", 612.50, 306.00],
    ["M9", 662.50, 294.00], ["M9", 662.50, 297.00], ["M9", 662.50, 300.00], ["M9", 662.50, 303.00], ["M9", 662.50, 306.00],
    ["M9", 712.50, 294.00], ["M9", 712.50, 297.00], ["M9", 712.50, 300.00], ["M9", 712.50, 303.00], ["M9", 712.50, 306.00],
    ["M9", 12.50, 344.00], ["M9", 12.50, 347.00], ["M9", 12.50, 350.00], ["M9", 12.50, 353.00], ["M9", 12.50, 356.00],
    ["M9", 62.50, 344.00], ["M9", 62.50, 347.00], ["M9", 62.50, 350.00], ["M9", 62.50, 353.00], ["M9", 62.50, 356.00],
    ["M9", 112.50, 344.00], ["M9", 112.50, 347.00], ["M9", 112.50, 350.00], ["M9", 112.50, 353.00], ["M9", 112.50, 356.00],
    ["M9", 162.50, 344.00], ["M9", 162.50, 347.00], ["M9", 162.50, 350.00], ["M9", 162.50, 353.00], ["M9", 162.50, 356.00],
    ["M9", 212.50, 344.00], ["M9", 212.50, 347.00], ["M9", 212.50, 350.00], ["M9", 212.50, 353.00], ["M9", 212.50, 356.00],
    ["M9", 262.50, 344.00], ["M9", 262.50, 347.00], ["M9", 262.50, 350.00], ["M9", 262.50, 353.00], ["M9", 262.50, 356.00],
    ["M9", 312.50, 344.00], ["M9", 312.50, 347.00], ["M9", 312.50, 350.00], ["M9", 312.50, 353.00], ["M9", 312.50, 356.00],
    ["M9", 362.50, 344.00], ["M9", 362.50, 347.00], ["M9", 362.50, 350.00], ["M9", 362.50, 353.00], ["M9", 362.50, 356.00],
    ["M9", 412.50, 344.00], ["M9", 412.50, 347.00], ["M9", 412.50, 350.00], ["M9", 412.50, 353.00], ["M9", 412.50, 356.00],
    ["M9", 462.50, 344.00], ["M9", 462.50, 347.00], ["M9", 462.50, 350.00], ["M9", 462.50, 353.00], ["M9", 462.50, 356.00],
    ["M9", 512.50, 344.00], ["M9", 512.50, 347.00], ["M9", 512.50, 350.00], ["M9", 512.50, 353.00], ["M9", 512.50, 356.00],
    ["M9", 562.50, 344.00], ["M9", 562.50, 347.00], ["M9", 562.50, 350.00], ["M9", 562.50, 353.00], ["M9", 562.50, 356.00],
    ["M9", 612.50, 344.00], ["M9", 612.50, 347.00], ["M9", 612.50, 350.00], ["M9", 612.50, 353.00], ["M9", 612.50, 356.00],
    ["M9", 662.50, 344.00], ["M9", 662.50, 347.00], ["M9", 662.50, 350.00], ["M9", 662.50, 353.00], ["M9", 662.50, 356.00],
    ["M9", 712.50, 344.00], ["M9", 712.50, 347.00], ["M9", 712.50, 350.00], ["M9", 712.50, 353.00], ["M9", 712.50, 356.00],
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "fsc_ahb_slave"
text = ["default: begin"]
reason = "The state register is reset to IDLE and only ever loaded with one of the six named states, so the default item that recovers from codes 6 and 7 cannot be reached."
