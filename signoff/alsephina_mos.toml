# ============================================================================
# alsephina_mos.toml    Sign-off configuration of the block
# ============================================================================

include  = "signoff/alsephina_mos.limits.toml"
design   = "design.json"

# A flat block of 63,000 cells and eight macros: every tool's time-out is
# tripled.
patience = 3

# The ECO reads the extraction of the routed block before it (stage
# 12_finish); every other run judges the final views.
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$stage.odb"
gds   = "build/flow/$stage.gds"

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

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_fifo.write_gray", "u_ring.u_response.acknowledge"]
stages = 3
reason = "the write FIFO's Gray-coded write pointer and the read return's acknowledge toggle, cleared by a ring reset, each through a three-stage synchronizer into the core domain, one stage more than the ring domain's ready flag, so that a cleared value is used only after the core side's link has fallen (specification sections 10 and 15.1); in the netlist of run C2 every pointer bit crosses from write_gray"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_fifo.read_gray", "u_ring.u_fifo.read_binary[3]", "u_ring.u_response.request", "u_ring.core_ready", "u_ring.ring_ready"]
reason = "the read pointer and the request toggle, which have no reset and move at a core reset only after core_ready has fallen, and each domain's ready flag, each through a two-stage synchronizer; no flop of one domain is cleared by the other domain's reset (specification sections 10 and 15.1); the Gray pointer's top bit equals the binary pointer's, and synthesis keeps it as read_binary[3] in the netlist of run R9"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_fifo.g_entry[*].word"]
reason = "FIFO entries are written in the ring domain and read on the core side only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_response.hold"]
to     = ["u_ring.response_data"]
reason = "read data is held in the core domain from its request toggle until the acknowledge returns, and the ring side loads it on the synchronized toggle, only while it sees the core's ready flag high"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers are bypassed by scan_mode, so each reset pin drives its flops directly under test control (specification section 15.3)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, and reaches the ring domain only through the core's ready flag (specification section 10)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes  = ["func"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, and reaches the core domain only through the ring domain's ready flag (specification section 10)"

# ============================================================================
# Hand-off views
# ============================================================================

# The committed abstract and timing models must equal those that make views
# writes from the layout under sign-off.
[[rebuilt]]
committed = "views/alsephina_mos.lef"
built     = "build/views/alsephina_mos.lef"

[[rebuilt]]
committed = "views/alsephina_mos_slow_1p08V_125C.lib"
built     = "build/views/alsephina_mos_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/alsephina_mos_fast_1p32V_m40C.lib"
built     = "build/views/alsephina_mos_fast_1p32V_m40C.lib"

# ============================================================================
# Goals
# ============================================================================

# Power on the workload, the goal of release 1.1
[[goal]]
figure = "power_mw"
max    = 34.0

# The clock network's targets of release 1.1 (specification section 15.2),
# on sign-off's own figures: the mean register insertion of core_clk at the
# slow corner and the largest register spread
[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max    = 2.0

[[goal]]
figure = "clock_skew_ns"
max    = 0.40

# Setup at sign-off keeps release 1.0's slack, with no margin given back
[[goal]]
figure = "setup_slack_ns"
min    = 0.063
