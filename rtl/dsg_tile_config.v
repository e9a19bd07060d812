// One configuration register behind its own clock gate

module dsg_tile_config #(
    parameter             WIDTH = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input                  write,
    input      [WIDTH-1:0] data,
    output reg [WIDTH-1:0] value
);

    wire register_clk;

    dsg_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always @(posedge register_clk) begin
        if (!rst_n)
            value <= RESET_VALUE;
        else
            value <= data;
    end

endmodule
