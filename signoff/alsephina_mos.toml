# ============================================================================
# alsephina_mos.toml    Sign-off configuration of the block
# ============================================================================

include = "signoff/alsephina_mos.limits.toml"
design  = "design.json"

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
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties the scan ports off; the flow swaps in scan flops and stitches the chains after placement"
