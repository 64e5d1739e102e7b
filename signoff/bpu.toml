# ------------------------------------------------------------------
# bpu.toml  Sign-off configuration of the base revision
# ------------------------------------------------------------------

include = "signoff/bpu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/bpu/base/1_synth.v"
odb   = "build/flow/results/asap7/bpu/base/6_final.odb"
gds   = "build/flow/results/asap7/bpu/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpu.sdc"]

# ------------------------------------------------------------------
# Macros, with the project's own simulation models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and never answers with an error"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[31:12]"]
reason = "SEQ and NONSEQ transfers are treated alike, and no register has bits above 11"
