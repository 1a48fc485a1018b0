# =============================================================================
# mcdi_tall.toml -- sign-off configuration of the derivative layout
# =============================================================================
include = ["signoff/mcdi_tall.limits.toml", "signoff/mcdi_tall.power.toml", "signoff/mcdi.decks-$decks.toml"]
design  = "design.json"

# The layout is the final stage's unless -D stage=cts (or place) names an
# earlier one, whose power is judged before routing
[files]
synth = "$build/synth/mcdi.v"
def   = "$build/$stage.def"
gds   = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mcdi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcdi_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and the test enables of the clock gates that synthesis infers are moved from a tie to test_mode at the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.capture", "u_ring_reset.capture"]
modes  = ["func"]
reason = "each reset pin enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.settled"]
modes  = ["func"]
reason = "the core's synchronized reset is passed to the ring node through a two-flop synchronizer, so that accesses during a core reset answer with ERR"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_reg_file.ack"]
reason = "four-phase request and acknowledge of the register crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_addr", "u_ring_node.access_wdata", "u_ring_node.access_write"]
reason = "held from before req rises until ack falls, and read by the core only once req has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.access_rdata", "u_reg_file.access_err"]
reason = "held from ack rising until req falls, and loaded by the ring node only once ack has passed its synchronizer"

# Cell area, spare cells included, without fill
[[goal]]
figure = "cell_area_um2"
max    = 1000000

# Deck set: release (main rules) or full (main and extra rules), -D decks=full
[vars]
decks = "release"
build = "build/mcdi_tall"
stage = "final"
