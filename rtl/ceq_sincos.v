module ceq_sincos (
    input  wire        clk,
    input  wire [9:0]  ph10,
    output reg  [15:0] cos,
    output reg  [15:0] sin
);

    // quarter-wave table, round(32767 sin(2 pi (i + 0.5) / 1024))
    wire [15*256-1:0] table_bits;

    genvar entry;
    generate
        for (entry = 0; entry < 256; entry = entry + 1) begin : g_table
            localparam integer VALUE = $rtoi($floor(32767.0 * $sin(6.283185307179586 * (entry + 0.5) / 1024.0) + 0.5));
            assign table_bits[15*entry +: 15] = VALUE[14:0];
        end
    endgenerate

    // table lookup
    wire [7:0] near_index = ph10[7:0];
    wire [7:0] far_index  = ~ph10[7:0];
    reg  [1:0]  quadrant;
    reg  [14:0] near;
    reg  [14:0] far;

    always @(posedge clk) begin
        quadrant <= ph10[9:8];
        near     <= table_bits[15*near_index +: 15];
        far      <= table_bits[15*far_index +: 15];
    end

    // quadrant signs
    wire [15:0] near_pos = {1'b0, near};
    wire [15:0] far_pos  = {1'b0, far};
    wire [15:0] near_neg = -near_pos;
    wire [15:0] far_neg  = -far_pos;

    always @(posedge clk) begin
        case (quadrant)
            2'd0: begin
                cos <= far_pos;
                sin <= near_pos;
            end
            2'd1: begin
                cos <= near_neg;
                sin <= far_pos;
            end
            2'd2: begin
                cos <= far_neg;
                sin <= near_neg;
            end
            default: begin
                cos <= near_pos;
                sin <= far_neg;
            end
        endcase
    end

endmodule
