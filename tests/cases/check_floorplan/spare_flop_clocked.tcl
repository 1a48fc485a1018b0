# ============================================================================
# spare_flop_clocked.tcl
# Placed design with a spare flip-flop on the core clock
# ============================================================================

# Expected: FAIL spare flip-flops

set spare [[ord::get_db_block] findInst spare_01_sdfrbpq_1_1]
set clock_pin [$spare findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[ord::get_db_block] findBTerm clk] getNet]
