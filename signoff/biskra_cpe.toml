include = "signoff/biskra_cpe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/biskra_cpe.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
# The kit has typical timing only. The Liberty views are run-time copies of
# the kit's without power tables, because the macros' power is counted by
# power.macro_mw.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 40 chains are stitched after global placement; scan_out is tied low in the RTL until then"

# Structure
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_arid", "m_axi_arcache", "m_axi_arprot"]
reason = "fixed AXI attributes: 32-byte INCR bursts with ID 0, normal non-cacheable bufferable, unprivileged secure data"

[[allow]]
what = "unread_input"
names = ["m_axi_rid"]
reason = "every burst is issued with ID 0 and returns in order, so the read ID is not needed"
