include = "signoff/dumai_ats_64tags.limits.toml"
design = "designs/dumai_ats_64tags.json"
patience = 3

# In shift the tester drives clk and reg_clk at 10 ns with reg_clk 0 to 60 ps after clk, as the shift constraints
# time them, so the two keep a fixed phase there as they do in func, where reg_clk is divided from clk
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/dumai_ats_64tags/1_synth.v"
def = "build/dumai_ats_64tags/6_final.def"
gds = "build/dumai_ats_64tags/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dumai_ats.sdc", "constraints/dumai_ats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dumai_ats_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# POWER

[power]
mode = "func"
workload = "test=workload"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
    "ctl_cpl_header[10]", "ctl_cpl_header[11]", "ctl_cpl_header[12]", "ctl_cpl_header[13]", "ctl_cpl_header[14]", "ctl_cpl_header[15]", "ctl_cpl_header[16]", "ctl_cpl_header[17]",
    "ctl_cpl_header[18]", "ctl_cpl_header[19]", "ctl_cpl_header[20]", "ctl_cpl_header[21]", "ctl_cpl_header[22]", "ctl_cpl_header[23]", "ctl_cpl_header[24]", "ctl_cpl_header[25]",
    "ctl_cpl_header[26]", "ctl_cpl_header[27]", "ctl_cpl_header[28]", "ctl_cpl_header[29]", "ctl_cpl_header[30]", "ctl_cpl_header[31]", "ctl_cpl_header[44]", "ctl_cpl_header[45]",
    "ctl_cpl_header[46]", "ctl_cpl_header[47]", "ctl_cpl_header[51]", "ctl_cpl_header[52]", "ctl_cpl_header[53]", "ctl_cpl_header[54]", "ctl_cpl_header[55]", "ctl_cpl_header[56]",
    "ctl_cpl_header[57]", "ctl_cpl_header[58]", "ctl_cpl_header[59]", "ctl_cpl_header[60]", "ctl_cpl_header[61]", "ctl_cpl_header[62]", "ctl_cpl_header[63]", "ctl_cpl_header[64]",
    "ctl_cpl_header[65]", "ctl_cpl_header[66]", "ctl_cpl_header[67]", "ctl_cpl_header[68]", "ctl_cpl_header[69]", "ctl_cpl_header[70]", "ctl_cpl_header[71]", "ctl_cpl_header[80]",
    "ctl_cpl_header[81]", "ctl_cpl_header[82]", "ctl_cpl_header[83]", "ctl_cpl_header[84]", "ctl_cpl_header[85]", "ctl_cpl_header[86]", "ctl_cpl_header[87]", "ctl_cpl_header[88]",
    "ctl_cpl_header[89]", "ctl_cpl_header[90]", "ctl_cpl_header[91]", "ctl_cpl_header[92]", "ctl_cpl_header[93]", "ctl_cpl_header[94]", "ctl_cpl_header[95]", "ctl_cpl_header[96]",
    "ctl_cpl_header[97]", "ctl_cpl_header[98]", "ctl_cpl_header[99]", "ctl_cpl_header[100]", "ctl_cpl_header[101]", "ctl_cpl_header[102]", "ctl_cpl_header[103]", "ctl_cpl_header[104]",
    "ctl_cpl_header[105]", "ctl_cpl_header[106]", "ctl_cpl_header[107]", "ctl_cpl_header[108]", "ctl_cpl_header[109]", "ctl_cpl_header[110]", "ctl_cpl_header[111]", "ctl_cpl_header[112]",
    "ctl_cpl_header[113]", "ctl_cpl_header[114]", "ctl_cpl_header[115]", "ctl_cpl_header[116]", "ctl_cpl_header[117]", "ctl_cpl_header[118]", "ctl_cpl_header[119]", "ctl_cpl_header[120]",
    "ctl_cpl_header[121]", "ctl_cpl_header[122]", "ctl_cpl_header[123]", "ctl_cpl_header[124]", "ctl_cpl_header[125]", "ctl_cpl_header[126]", "ctl_cpl_header[127]",
    "ctl_inv_header[0]", "ctl_inv_header[1]", "ctl_inv_header[2]", "ctl_inv_header[3]", "ctl_inv_header[4]", "ctl_inv_header[5]", "ctl_inv_header[6]", "ctl_inv_header[7]",
    "ctl_inv_header[8]", "ctl_inv_header[9]", "ctl_inv_header[10]", "ctl_inv_header[11]", "ctl_inv_header[12]", "ctl_inv_header[13]", "ctl_inv_header[14]", "ctl_inv_header[15]",
    "ctl_inv_header[16]", "ctl_inv_header[17]", "ctl_inv_header[18]", "ctl_inv_header[19]", "ctl_inv_header[20]", "ctl_inv_header[21]", "ctl_inv_header[22]", "ctl_inv_header[23]",
    "ctl_inv_header[24]", "ctl_inv_header[25]", "ctl_inv_header[26]", "ctl_inv_header[27]", "ctl_inv_header[28]", "ctl_inv_header[29]", "ctl_inv_header[30]", "ctl_inv_header[31]",
    "ctl_inv_header[32]", "ctl_inv_header[33]", "ctl_inv_header[34]", "ctl_inv_header[35]", "ctl_inv_header[36]", "ctl_inv_header[37]", "ctl_inv_header[38]", "ctl_inv_header[39]",
    "ctl_inv_header[40]", "ctl_inv_header[41]", "ctl_inv_header[42]", "ctl_inv_header[43]", "ctl_inv_header[44]", "ctl_inv_header[45]", "ctl_inv_header[46]", "ctl_inv_header[47]",
    "ctl_inv_header[72]", "ctl_inv_header[73]", "ctl_inv_header[74]", "ctl_inv_header[75]", "ctl_inv_header[76]", "ctl_inv_header[77]", "ctl_inv_header[78]", "ctl_inv_header[79]",
    "ctl_inv_header[85]", "ctl_inv_header[86]", "ctl_inv_header[87]", "ctl_inv_header[88]", "ctl_inv_header[89]", "ctl_inv_header[90]", "ctl_inv_header[91]", "ctl_inv_header[92]",
    "ctl_inv_header[93]", "ctl_inv_header[94]", "ctl_inv_header[95]", "ctl_inv_header[96]", "ctl_inv_header[97]", "ctl_inv_header[98]", "ctl_inv_header[99]", "ctl_inv_header[100]",
    "ctl_inv_header[101]", "ctl_inv_header[102]", "ctl_inv_header[103]", "ctl_inv_header[104]", "ctl_inv_header[105]", "ctl_inv_header[106]", "ctl_inv_header[107]", "ctl_inv_header[108]",
    "ctl_inv_header[109]", "ctl_inv_header[110]", "ctl_inv_header[111]", "ctl_inv_header[112]", "ctl_inv_header[113]", "ctl_inv_header[114]", "ctl_inv_header[115]", "ctl_inv_header[116]",
    "ctl_inv_header[117]", "ctl_inv_header[118]", "ctl_inv_header[119]", "ctl_inv_header[120]", "ctl_inv_header[121]", "ctl_inv_header[122]", "ctl_inv_header[123]", "ctl_inv_header[124]",
    "ctl_inv_header[125]", "ctl_inv_header[126]", "ctl_inv_header[127]",
    "ctl_inv_data[1]", "ctl_inv_data[2]", "ctl_inv_data[3]", "ctl_inv_data[4]", "ctl_inv_data[5]", "ctl_inv_data[6]", "ctl_inv_data[7]", "ctl_inv_data[8]",
    "ctl_inv_data[9]", "ctl_inv_data[10]",
    "ctl_inv_ohc[20]", "ctl_inv_ohc[21]", "ctl_inv_ohc[23]", "ctl_inv_ohc[24]", "ctl_inv_ohc[25]", "ctl_inv_ohc[26]", "ctl_inv_ohc[27]", "ctl_inv_ohc[28]",
    "ctl_inv_ohc[29]", "ctl_inv_ohc[30]", "ctl_inv_ohc[31]",
    "cache_miss_data[92]", "cache_miss_data[188]",
    "axi_awaddr[0]", "axi_awaddr[1]",
    "axi_araddr[0]", "axi_araddr[1]",
    "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
    "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
    "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "header, payload and OHC-A fields that the interface specification ignores, the read-access bit of a miss, register address bits 1:0 and the upper data bytes that no register holds"

[[allow]]
what = "constant_output"
names = [
    "ctl_tr_header[0]", "ctl_tr_header[5]", "ctl_tr_header[6]", "ctl_tr_header[7]", "ctl_tr_header[8]", "ctl_tr_header[9]", "ctl_tr_header[10]", "ctl_tr_header[11]",
    "ctl_tr_header[12]", "ctl_tr_header[13]", "ctl_tr_header[14]", "ctl_tr_header[15]", "ctl_tr_header[16]", "ctl_tr_header[17]", "ctl_tr_header[18]", "ctl_tr_header[19]",
    "ctl_tr_header[20]", "ctl_tr_header[21]", "ctl_tr_header[22]", "ctl_tr_header[23]", "ctl_tr_header[24]", "ctl_tr_header[25]", "ctl_tr_header[26]", "ctl_tr_header[27]",
    "ctl_tr_header[28]", "ctl_tr_header[29]", "ctl_tr_header[30]", "ctl_tr_header[31]", "ctl_tr_header[38]", "ctl_tr_header[39]", "ctl_tr_header[40]", "ctl_tr_header[41]",
    "ctl_tr_header[42]", "ctl_tr_header[43]", "ctl_tr_header[44]", "ctl_tr_header[45]", "ctl_tr_header[46]", "ctl_tr_header[47]", "ctl_tr_header[65]", "ctl_tr_header[66]",
    "ctl_tr_header[67]", "ctl_tr_header[68]", "ctl_tr_header[69]", "ctl_tr_header[70]", "ctl_tr_header[71]", "ctl_tr_header[72]", "ctl_tr_header[73]", "ctl_tr_header[74]",
    "ctl_tr_header[75]",
    "ctl_tr_ohc[22]", "ctl_tr_ohc[23]", "ctl_tr_ohc[24]", "ctl_tr_ohc[25]", "ctl_tr_ohc[26]", "ctl_tr_ohc[27]", "ctl_tr_ohc[28]", "ctl_tr_ohc[29]",
    "ctl_tr_ohc[30]", "ctl_tr_ohc[31]",
]
reason = "fixed fields of the Translation Request (format, AT, byte enables, reserved bits) and the reserved bits of its OHC-A"

# OUTLINE
# Fixed at the RTL freeze of release 3.0: a 160.92 um core height at 56% utilization and a 1.3:1 die, within the
# specification's die area

[[goal]]
figure = "die_width_um"
min = 214.812
max = 214.812

[[goal]]
figure = "die_height_um"
min = 165.24
max = 165.24

# FAULTS
# Synthesis must stop on the 256x64 shape, whose views the run-time kit no longer holds. The message names the
# missing view, so no other failure of synthesis can pass for this one. The copy of a large build leaves out files
# over 1 MB, so the kit's Liberty is asked for.

[[fault]]
name = "fragment_store_256x64"
patch = "tests/faults/fragment_store_256x64.patch"
needs = ["build/kit/asap7/lib/NLDM/*"]
command = "make synth LEVEL=dumai_ats_64tags"
says = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib"

# The latency run holds the first fill entry to 8 cycles after the last completion beat

[[fault]]
name = "completion_two_cycles_late"
patch = "tests/faults/completion_two_cycles_late.patch"
fails = "bench:run/test=latency"

# One cycle more between the last completion beat and the first fill passes the bound of 8; the latency run judges the exact 7

[[fault]]
name = "completion_one_cycle_late"
patch = "tests/faults/completion_one_cycle_late.patch"
fails = "bench:run/test=latency"

# A copy of the age limit one stage deeper than the interface specification allows; the registers run bounds when a new limit applies

[[fault]]
name = "age_limit_three_cycles_late"
patch = "tests/faults/age_limit_three_cycles_late.patch"
fails = "bench:run/test=registers"

# The reissue of a STALE SENT tag is offered one cycle after it became pending: the smallest delay that breaks
# the reissue bound (Dumai-ATS interface specification, Invalidation). The collisions run's streams rounds judge
# every such reissue against that bound term by term.

[[fault]]
name = "reissue_late"
patch = "tests/faults/reissue_late.patch"
fails = "bench:run/test=collisions"
