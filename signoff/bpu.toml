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
# Clock-domain crossings between clk and hclk
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["counters.cfg_ack", "counters.core_ready_status", "counters.count_req", "csr.cfg_req", "csr.count_ack"]
reason = "mailbox toggles and the core-ready level, each held until the far side answers, into two-flop bpu_sync stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["reset_sync.stage1_q", "reset_sync.stage2_q"]
modes  = ["func"]
reason = "core reset asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["counters.count_data"]
to     = ["csr.count_copy_q"]
reason = "counter words held by the core side from its request toggle until the synchronized acknowledge; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["csr.cfg_data"]
to     = ["counters.cfg_predict_enable", "counters.cfg_threshold", "counters.cfg_train_enable"]
reason = "control words held by the fabric side from its request toggle until the synchronized acknowledge; loaded on the synchronized request"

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
