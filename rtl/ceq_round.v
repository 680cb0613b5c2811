module ceq_round #(
    parameter IN_W = 32,
    parameter SHIFT = 15,
    parameter OUT_W = 16,
    parameter SIGNED_OUT = 1
) (
    input  wire [IN_W-1:0]  din,
    output wire [OUT_W-1:0] dout
);

    // round half away from zero
    wire              negative = din[IN_W-1];
    wire [IN_W:0]     extended = {din[IN_W-1], din};
    wire [IN_W:0]     bias;
    wire [IN_W:0]     biased;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [IN_W:0]     shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (SHIFT == 0) begin : g_none
            assign bias = {(IN_W+1){1'b0}};
        end else begin : g_half
            assign bias = ({{IN_W{1'b0}}, 1'b1} << (SHIFT - 1)) - {{IN_W{1'b0}}, negative};
        end
    endgenerate

    assign biased  = extended + bias;
    assign shifted = $signed(biased) >>> SHIFT;

    // saturate
    localparam SHIFTED_W = IN_W + 1 - SHIFT;

    generate
        if (SIGNED_OUT) begin : g_signed
            wire [SHIFTED_W-1:0] top = shifted[SHIFTED_W-1:0];
            wire fits = (top[SHIFTED_W-1:OUT_W-1] == {(SHIFTED_W-OUT_W+1){1'b0}}) ||
                        (top[SHIFTED_W-1:OUT_W-1] == {(SHIFTED_W-OUT_W+1){1'b1}});
            assign dout = fits ? top[OUT_W-1:0] :
                          (top[SHIFTED_W-1] ? {1'b1, {(OUT_W-1){1'b0}}} : {1'b0, {(OUT_W-1){1'b1}}});
        end else begin : g_unsigned
            wire [SHIFTED_W-1:0] top = shifted[SHIFTED_W-1:0];
            wire high = |top[SHIFTED_W-2:OUT_W];
            assign dout = top[SHIFTED_W-1] ? {OUT_W{1'b0}} :
                          (high ? {OUT_W{1'b1}} : top[OUT_W-1:0]);
        end
    endgenerate

endmodule
