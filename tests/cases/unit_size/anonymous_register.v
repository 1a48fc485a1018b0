// ============================================================================
// anonymous_register.v
// Flip-flop without the name of its RTL instance
// ============================================================================

// Expected: cell _000002_ (sg13g2_sdfrbpq_1) fits no class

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
 sg13g2_sdfrbpq_1 _000002_ (.CLK(clk), .D(abort_next), .Q(out_valid),
    .RESET_B(rst_n), .SCD(abort_next), .SCE(scan_en));
endmodule
