// ============================================================================
// top.v   two partitions between a launch and a capture register
// ============================================================================

module flat_top (clock, data_in, data_out);
    input  clock;
    input  data_in;
    output data_out;

    wire   launched;
    wire   middle;
    wire   returned;

    sg13g2_dfrbpq_1 launch  (.CLK(clock), .D(data_in), .RESET_B(1'b1), .Q(launched));
    flat_block      u_block0 (.clock(clock), .data_in(launched), .data_out(middle));
    flat_block      u_block1 (.clock(clock), .data_in(middle), .data_out(returned));
    sg13g2_dfrbpq_1 capture (.CLK(clock), .D(returned), .RESET_B(1'b1), .Q(data_out));
endmodule
