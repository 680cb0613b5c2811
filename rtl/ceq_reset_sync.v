module ceq_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    // asynchronous assertion, synchronous release
    reg [1:0] sync;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            sync <= 2'b00;
        end else begin
            sync <= {sync[0], 1'b1};
        end
    end

    // plain flops so that no asynchronous clear reaches the logic
    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], ~sync[1]};
    end

    assign reset_out = stage[1];

endmodule
