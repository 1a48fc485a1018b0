// ============================================================================
// unknown_name.v
// Buffer under a name that no class knows
// ============================================================================

// Expected: cell split12 (sg13g2_buf_1) fits no class

module mcdi (clk, rst_n, scan_en, out_valid);
 input clk;
 input rst_n;
 input scan_en;
 output out_valid;

 wire \u_scheduler.abort ;
 wire abort_next;

 sg13g2_sdfrbpq_1 \u_scheduler.abort$_DFF_PP0_  (.CLK(clk), .D(abort_next), .Q(\u_scheduler.abort ),
    .RESET_B(rst_n), .SCD(abort_next), .SCE(scan_en));
 sg13g2_inv_1 _000001_ (.A(\u_scheduler.abort ), .Y(abort_next));
 sg13g2_buf_1 split12 (.A(\u_scheduler.abort ), .X(out_valid));
endmodule
