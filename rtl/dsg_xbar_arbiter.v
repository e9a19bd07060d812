// Round-robin arbiter over the four crossbar inputs of one output.
module dsg_xbar_arbiter (
    input        clk,
    input        rst_n,
    input  [3:0] request,
    output [3:0] grant
);

    // Inputs above the last winner
    reg [3:0] upper_mask;

    // Lowest request among those above the last winner, and overall, side
    // by side
    wire [3:0] upper = request & upper_mask;
    wire [3:0] upper_first = {upper[3] & ~|upper[2:0], upper[2] & ~|upper[1:0], upper[1] & ~upper[0], upper[0]};
    wire [3:0] request_first = {request[3] & ~|request[2:0], request[2] & ~|request[1:0],
                                request[1] & ~request[0], request[0]};

    assign grant = (|upper) ? upper_first : request_first;

    always @(posedge clk) begin
        if (!rst_n)
            upper_mask <= 4'b0000;
        else if (|request)
            upper_mask <= {|grant[2:0], |grant[1:0], grant[0], 1'b0};
    end

endmodule
