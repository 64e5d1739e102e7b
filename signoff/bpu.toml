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
# Port budgets that the limits leave to the specification
# ------------------------------------------------------------------

# Every port is driven by a 4x buffer and loads 4 fF
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# hresetn is released synchronously to hclk with the AHB budget
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.6]

# The back end samples the ready outputs as late as it drives the requests
[[timing.port]]
name      = "redirect_ready"
modes     = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name      = "retire_ready"
modes     = ["func"]
output_ns = [0.0, 0.61]

# Scan ports are timed at 30% of the period in both modes
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.333]

# In shift mode the functional ports keep their functional delays, within the fetch budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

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
