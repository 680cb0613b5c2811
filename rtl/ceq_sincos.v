module ceq_sincos (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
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

    // one table read a cycle, T[i] with start and T[255 - i] in the next cycle; every read goes
    // through the one register lookup, which keeps a single read port on the table in synthesis
    reg        second;
    reg        third;
    reg [7:0]  far_address;
    reg [1:0]  quadrant;
    reg [14:0] lookup;
    reg [15:0] near;

    wire [7:0] address = second ? far_address : ph10[7:0];

    // quadrant signs: T[i] is negated in quadrants 1 and 2, T[255 - i] in 2 and 3
    wire        negate = second ? (quadrant[0] ^ quadrant[1]) : quadrant[1];
    wire [15:0] signed_value = negate ? -{1'b0, lookup} : {1'b0, lookup};

    always @(posedge clk) begin
        if (rst) begin
            second <= 1'b0;
            third  <= 1'b0;
        end else begin
            second <= start;
            third  <= second;
        end
        lookup <= table_bits[15*address +: 15];
        if (start) begin
            far_address <= ~ph10[7:0];
            quadrant    <= ph10[9:8];
        end
        if (second) begin
            near <= signed_value;
        end
    end

    always @(posedge clk) begin
        if (!rst && second)
            assert (!start);
    end

    // odd quadrants swap the two, held until the next lookup completes
    always @(posedge clk) begin
        if (third) begin
            cos <= quadrant[0] ? near : signed_value;
            sin <= quadrant[0] ? signed_value : near;
        end
    end

endmodule
