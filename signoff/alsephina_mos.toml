# ============================================================================
# alsephina_mos.toml    Sign-off configuration of the block
# ============================================================================

include  = "signoff/alsephina_mos.limits.toml"
design   = "design.json"

# A flat block of 63,000 cells and eight macros: every tool's time-out is
# tripled.
patience = 3

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port budgets in shift
# ============================================================================

# Shift keeps the functional budgets of the specification, so that no
# port is left without a delay.
[[timing.port]]
name      = "cur_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "pri_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "cls_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "dsc_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# ============================================================================
# Scan ports
# ============================================================================

# Chain 8 runs on ring_clk and takes the ring's 16 ns in both modes. The
# core chains take 40% of the core period: 3.333 ns in func, 16 ns in shift.
[[timing.port]]
name      = "scan_in[8]"
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = "scan_out[8]"
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "scan_*"
driver  = "sg13g2_buf_2"
load_ff = 10

# ============================================================================
# Scan insertion
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties the scan ports off; the flow swaps in scan flops and stitches the chains after placement"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["cur_tdata[30]", "cur_tdata[31]"]
reason = "bits 31:30 of the current pixel beat are ignored by the specification (section 2), so nothing reads them"
