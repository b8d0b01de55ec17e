# ============================================================================
# arequipa_agc_d.toml : sign-off of revision D, metal-only overload flag
# ============================================================================

include  = "signoff/arequipa_agc.limits.toml"
name     = "arequipa_agc-d"
design   = "build/eco/design_D.json"
patience = 3

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The patched RTL, its synthesis and the metal-only change on the base
# database. -D base=FOLDER names another base database.
[vars]
base  = "build/flow/results/asap7/arequipa_agc/base"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/arequipa_agc/eco_d/1_2_yosys.v"
odb   = "build/flow/results/asap7/arequipa_agc/eco_d/$stage.odb"
gds   = "build/flow/results/asap7/arequipa_agc/eco_d/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# Every cell of the base stays in its place, so only metal and via layers
# change. The record's flip-flops are spare flip-flops that were clock sinks
# and scan cells of the base already.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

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
