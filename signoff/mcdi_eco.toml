# =============================================================================
# mcdi_eco.toml -- sign-off configuration of the release 1.2 ECO
# =============================================================================
include = ["signoff/mcdi.limits.toml", "signoff/mcdi.power.toml", "signoff/mcdi.decks-$decks.toml",
           "signoff/mcdi_eco.frozen.toml"]
design  = "designs/mcdi_eco.json"

# The patched RTL's synthesis, and the final layout of the ECO stage
[files]
synth = "build/eco/synth/mcdi.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# Start of the ECO: the final layout of release 1.1, as the frozen scripts
# build it in build/mcdi
[frozen]
start  = "build/mcdi/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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

# Area of release 1.2: standard cells of the final netlist without fill,
# spares included
[[goal]]
figure = "cell_area_um2"
max    = 1000000

# Size of the ECO: the estimates of the Holbrook-MCDI Specification,
# section 12.7, with their margins, and no start cell moved
[[goal]]
figure = "cells_added"
max    = 1150

[[goal]]
figure = "nets_rerouted"
max    = 1330

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Power on the workload at the typical corner: release 1.1's 47.30 mW and
# the leakage of the new cells
[[goal]]
figure = "power_mw"
max    = 47.40

# Deck set: release (main rules) or full (main and extra rules), -D decks=full
[vars]
decks = "release"
