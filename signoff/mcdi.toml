# =============================================================================
# mcdi.toml -- sign-off configuration of the mcdi block
# =============================================================================
include = "signoff/mcdi.limits.toml"
design  = "design.json"

[files]
synth = "build/mcdi/synth/mcdi.v"
def   = "build/mcdi/final.def"
gds   = "build/mcdi/final.gds"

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
