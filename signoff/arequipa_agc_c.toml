# ============================================================================
# arequipa_agc_c.toml : sign-off of revision C, overload flag
# ============================================================================

include  = "signoff/arequipa_agc.limits.toml"
name     = "arequipa_agc-c"
design   = "build/eco/design_C.json"
patience = 3

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The patched RTL, its synthesis and the ECO's database, all built by
# make eco REV=C. -D base=FOLDER names another base database, and
# -D stage=5_eco_edit judges the edit before its detailed route with the
# checks that need no routing.
[vars]
base  = "build/flow/results/asap7/arequipa_agc/base"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/arequipa_agc/eco_c/1_2_yosys.v"
odb   = "build/flow/results/asap7/arequipa_agc/eco_c/$stage.odb"
gds   = "build/flow/results/asap7/arequipa_agc/eco_c/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The floorplan, pins and clock tree stay those of the base database, through
# revision B, which this one is built on.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_gain.round_up_q$_DFF_P_",
  "u_gain.low_nibble_set$_DFF_P_",
  "u_gain.overload_chan*",
]
reason = "the registers of the round bit and of the overload record join existing clock leaves as new sinks"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/arequipa_agc.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/arequipa_agc.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The Liberty views are run-time copies without power groups, so that each
# macro counts exactly the power that the specification assigns to it.
[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "build/views/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
lib   = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_32x46"
lib   = { typical = "build/views/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted on the placed database"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_config.ack", "u_reset_core.core_ready", "u_ahb.fab_rst_n_q"]
reason = "request and acknowledge levels of the four-phase handshake, the core-ready level and the registered fabric reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, into the level synchronizer of the units' reset and the reset synchronizer of the stream handshake registers in u_reset_core"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
reason = "held in fab_clk while req is high; the core loads them only after its synchronized req rises"

[[crossing]]
scheme = "qualified"
from   = ["u_config.rsp_rdata"]
reason = "held in core_clk while ack is high; u_ahb loads it only after its synchronized ack rises"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are accepted, so the byte address is not decoded, and a slave without burst handling treats SEQ like NONSEQ"
