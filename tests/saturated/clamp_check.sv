// Formal check: add_clamped equals the bank adders' bare carry

module bank_clamp_check #(
    parameter MIN_RESET_EDGES = 2
) (
    (* gclk *) input global,
    input         request_reset,
    input         next_valid,
    input  [34:0] next_data,
    input         next_drain
);

    // One clock phase a step, inputs changing after each falling edge. Every
    // core reset lasts at least MIN_RESET_EDGES rising edges, and the first
    // starts at time zero.
    reg        clk = 1'b0;
    reg        reset_asked = 1'b1;
    reg [2:0]  hold = MIN_RESET_EDGES;
    reg        bank_valid = 1'b0;
    reg [34:0] bank_data = 35'd0;
    reg        drain_start = 1'b0;

    always @(posedge global) begin
        clk <= !clk;
        if (clk) begin
            reset_asked <= request_reset;
            bank_valid <= next_valid;
            bank_data <= next_data;
            drain_start <= next_drain;
            if (request_reset)
                hold <= MIN_RESET_EDGES;
            else if (hold != 3'd0)
                hold <= hold - 3'd1;
        end
    end

    wire rst_n = !reset_asked && hold == 3'd0;

    wire        drain_valid;
    wire [31:0] drain_data;
    wire        busy;
    wire        add_clamped;
    wire        carry_clamp;

    dsg_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .bank_valid  (bank_valid),
        .bank_data   (bank_data),
        .drain_start (drain_start),
        .drain_valid (drain_valid),
        .drain_data  (drain_data),
        .busy        (busy),
        .add_clamped (add_clamped),
        .carry_clamp (carry_clamp)
    );

    always @(*) begin
        if (rst_n)
            assert (carry_clamp == add_clamped);
    end

endmodule
