// ============================================================================
// spare_drives_logic.v
// Spare island cell that drives a register
// ============================================================================

// Expected: spare cell spare_03_nand2_1_0 (sg13g2_nand2_1) drives

module mcdi (clk, rst_n, scan_en, out_valid);
 input clk;
 input rst_n;
 input scan_en;
 output out_valid;

 wire \u_scheduler.abort ;
 wire abort_next;
 wire spare_low;

 sg13g2_sdfrbpq_1 \u_scheduler.abort$_DFF_PP0_  (.CLK(clk), .D(abort_next), .Q(\u_scheduler.abort ),
    .RESET_B(rst_n), .SCD(abort_next), .SCE(scan_en));
 sg13g2_tielo spare_03_tielo_0 (.L_LO(spare_low));
 sg13g2_nand2_1 spare_03_nand2_1_0 (.A(\u_scheduler.abort ), .B(spare_low), .Y(abort_next));
 sg13g2_buf_1 output12 (.A(\u_scheduler.abort ), .X(out_valid));
endmodule
