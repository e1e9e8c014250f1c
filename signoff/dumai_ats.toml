include = "signoff/dumai_ats.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dumai_ats/1_synth.v"
def = "build/dumai_ats/6_final.def"
gds = "build/dumai_ats/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dumai_ats_func.sdc"]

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
