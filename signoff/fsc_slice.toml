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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and its two chains are stitched after synthesis"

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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = [
    "miss_data[126]", "miss_data[127]", "miss_data[128]", "miss_data[129]", "miss_data[130]", "miss_data[131]", "miss_data[132]", "miss_data[133]",
    "miss_data[134]", "miss_data[135]",
    "evict_data[188]", "evict_data[189]", "evict_data[190]", "evict_data[191]", "evict_data[192]", "evict_data[193]", "evict_data[194]", "evict_data[195]",
    "evict_data[196]", "evict_data[197]", "evict_data[198]", "evict_data[199]", "evict_data[200]", "evict_data[201]", "evict_data[202]", "evict_data[203]",
    "evict_data[204]", "evict_data[205]", "evict_data[206]", "evict_data[207]", "evict_data[208]", "evict_data[209]", "evict_data[210]", "evict_data[211]",
    "evict_data[212]", "evict_data[213]", "evict_data[214]", "evict_data[215]", "evict_data[216]", "evict_data[217]", "evict_data[218]", "evict_data[219]",
    "evict_data[220]", "evict_data[221]", "evict_data[222]", "evict_data[223]", "evict_data[224]", "evict_data[225]", "evict_data[226]", "evict_data[227]",
    "evict_data[228]", "evict_data[229]", "evict_data[230]", "evict_data[231]", "evict_data[232]", "evict_data[233]", "evict_data[234]", "evict_data[235]",
    "evict_data[236]", "evict_data[237]", "evict_data[238]", "evict_data[239]", "evict_data[240]", "evict_data[241]", "evict_data[242]", "evict_data[243]",
    "evict_data[244]", "evict_data[245]", "evict_data[246]", "evict_data[247]", "evict_data[248]", "evict_data[249]", "evict_data[250]", "evict_data[251]",
    "evict_data[252]", "evict_data[253]", "evict_data[254]", "evict_data[255]",
]
reason = "zero fields of the miss record (bits 135 to 126) and the evict record (bits 255 to 188), always 0 by the interface specification"

[[allow]]
what = "unread_input"
names = [
    "fill_data[71]", "fill_data[72]", "fill_data[73]", "fill_data[74]", "fill_data[75]", "fill_data[76]", "fill_data[77]", "fill_data[78]",
    "fill_data[79]", "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]", "fill_data[85]", "fill_data[86]",
    "fill_data[87]", "fill_data[88]", "fill_data[89]", "fill_data[90]", "fill_data[91]", "fill_data[92]", "fill_data[93]", "fill_data[94]",
    "fill_data[95]", "fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]", "fill_data[100]", "fill_data[101]", "fill_data[102]",
    "fill_data[103]", "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]", "fill_data[110]",
    "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]",
    "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]",
    "fill_data[127]", "fill_data[128]", "fill_data[129]", "fill_data[130]", "fill_data[131]", "fill_data[132]", "fill_data[133]", "fill_data[134]",
    "fill_data[135]", "fill_data[136]", "fill_data[137]", "fill_data[138]", "fill_data[139]", "fill_data[140]", "fill_data[141]", "fill_data[142]",
    "fill_data[143]", "fill_data[144]", "fill_data[145]", "fill_data[146]", "fill_data[147]", "fill_data[148]", "fill_data[149]", "fill_data[150]",
    "fill_data[151]", "fill_data[152]", "fill_data[153]", "fill_data[154]", "fill_data[155]", "fill_data[156]", "fill_data[157]", "fill_data[158]",
    "fill_data[159]", "fill_data[160]", "fill_data[161]", "fill_data[162]", "fill_data[163]", "fill_data[164]", "fill_data[165]", "fill_data[166]",
    "fill_data[167]", "fill_data[168]", "fill_data[169]", "fill_data[170]", "fill_data[171]", "fill_data[172]", "fill_data[173]", "fill_data[174]",
    "fill_data[175]", "fill_data[176]", "fill_data[177]", "fill_data[178]", "fill_data[179]", "fill_data[180]", "fill_data[181]", "fill_data[182]",
    "fill_data[183]", "fill_data[184]", "fill_data[185]", "fill_data[186]", "fill_data[187]", "fill_data[188]", "fill_data[189]", "fill_data[190]",
    "fill_data[191]", "fill_data[192]", "fill_data[193]", "fill_data[194]", "fill_data[195]", "fill_data[196]", "fill_data[197]", "fill_data[198]",
    "fill_data[199]", "fill_data[200]", "fill_data[201]", "fill_data[202]", "fill_data[203]", "fill_data[204]", "fill_data[205]", "fill_data[206]",
    "fill_data[207]", "fill_data[208]", "fill_data[209]", "fill_data[210]", "fill_data[211]", "fill_data[212]", "fill_data[213]", "fill_data[214]",
    "fill_data[215]", "fill_data[216]", "fill_data[217]", "fill_data[218]", "fill_data[219]", "fill_data[220]", "fill_data[221]", "fill_data[222]",
    "fill_data[223]", "fill_data[224]", "fill_data[225]", "fill_data[226]", "fill_data[227]", "fill_data[228]", "fill_data[229]", "fill_data[230]",
    "fill_data[231]", "fill_data[232]", "fill_data[233]", "fill_data[234]", "fill_data[235]", "fill_data[236]", "fill_data[237]", "fill_data[238]",
    "fill_data[239]", "fill_data[240]", "fill_data[241]", "fill_data[242]", "fill_data[243]", "fill_data[244]", "fill_data[245]", "fill_data[246]",
    "fill_data[247]", "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]",
    "fill_data[255]",
    "hburst", "hprot", "htrans[0]",
]
reason = "fill record bits 255 to 71 are not read by the slice; the AHB-Lite slave decodes a transfer from htrans[1] alone and ignores burst and protection"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_control.u_reset_sync.meta", "u_reset_control.u_reset_sync.rst_n_sync"]
modes  = ["func"]
reason = "the core reset is asserted at any time and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["time_gray"]
to     = ["u_time_base.u_sync.meta"]
reason = "the time base is a Gray count, so one bit changes at a time and each bit has two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_core_registers.acknowledge", "u_reset_control.core_ready"]
reason = "request and acknowledge of the register handshake between hclk and clk, and the core's ready flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_index"]
reason = "held by the AHB slave from the request until the acknowledge returns; the core registers take them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_registers.read_data"]
to     = ["u_ahb_slave.hrdata"]
reason = "held by the core registers until the next request; the AHB slave takes it only on the synchronized acknowledge"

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
