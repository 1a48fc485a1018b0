# =============================================================================
# mcdi_trial.toml -- sign-off configuration of the trial metal-only edit
# =============================================================================
include = ["signoff/mcdi.limits.toml", "signoff/mcdi.power.toml", "signoff/mcdi.decks-$decks.toml"]
design  = "design.json"

# The block's synthesis, and the DEF and stream of the trial edit
[files]
synth = "build/mcdi/synth/mcdi.v"
def   = "build/trial/final.def"
gds   = "build/trial/final.gds"

# Start of the edit: the routed block's final layout. Every cell keeps its
# master, place and orientation, fill included, and the layers named here
# stay as they are. Via1, Metal2, Via2 and Metal3 may change, and Metal1
# only by the DEF's pads of Via1 inside the cells' pins (Holbrook-MCDI
# Specification, section 13.4).
[frozen]
start  = "build/mcdi/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

# Size of the edit: no cell added, removed, moved or resized, since the
# revision cell and its spare tie each keep exactly one connection
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Deck set: release (main rules) or full (main and extra rules), -D decks=full
[vars]
decks = "release"
