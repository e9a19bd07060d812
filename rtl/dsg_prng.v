// Xorshift state of one facet pipeline

module dsg_prng #(
    parameter [31:0] RESET_SEED = 32'h00000001
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         step,
    input         load,
    input  [31:0] seed,
    output [7:0]  address
);

    reg  [31:0] state;
    wire [31:0] mixed13 = state ^ (state << 13);
    wire [31:0] mixed17 = mixed13 ^ (mixed13 >> 17);
    wire [31:0] next_state = mixed17 ^ (mixed17 << 5);
    wire        state_clk;

    assign address = next_state[7:0];

    dsg_clock_gate u_gate (
        .clk         (clk),
        .enable      (step | load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (!rst_n)
            state <= RESET_SEED;
        else if (load)
            state <= seed;
        else
            state <= next_state;
    end

endmodule
