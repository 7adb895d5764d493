// Bad case of the cell census: the netlist of census_bad.def before the gate was cloned.
module outwash_blm (clk);
 input clk;

 wire clk_core;
 wire next;
 wire low;

 sg13g2_IOPadIn \u_pad_n15_clk.u_cell  (.pad(clk),
    .p2c(clk_core));
 sg13g2_IOPadVss \u_pad_n14_vss.u_cell  ();
 sg13g2_dfrbpq_1 \u_core.u_permit.permit_a_q$_DFF_P_  (.CLK(clk_core),
    .D(next),
    .RESET_B(next));
 sg13g2_nand2_1 _101_ (.A(next),
    .B(low),
    .Y(next));
 sg13g2_tielo _102_ (.L_LO(low));
endmodule
