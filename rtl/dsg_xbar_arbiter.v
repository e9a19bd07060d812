// Round-robin arbiter over the four crossbar inputs of one output.
module dsg_xbar_arbiter (
    input        clk,
    input        rst_n,
    input  [3:0] request,
    output [3:0] grant
);

    // Inputs above the last winner
    reg [3:0] upper_mask;

    wire [3:0] upper = request & upper_mask;
    wire [3:0] candidates = (|upper) ? upper : request;

    assign grant = candidates & (~candidates + 4'd1);

    always @(posedge clk) begin
        if (!rst_n)
            upper_mask <= 4'b0000;
        else if (|request)
            upper_mask <= ~(grant | (grant - 4'd1));
    end

endmodule
