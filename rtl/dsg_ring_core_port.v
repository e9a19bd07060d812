// Core end of a ring node's crossing. It watches the synchronized request
// from the ring domain and, on each rising edge, copies the ring holding
// register and presents it as a one-cycle register access. When the access
// is acknowledged it raises its own acknowledge level, with any read data
// held beside it, and lowers the level again once the request has fallen.

module dsg_ring_core_port (
    input         clk,
    input         core_rst_n,
    input         ring_rst_n,
    input         request,
    input         hold_write,
    input  [11:0] hold_addr,
    input  [31:0] hold_data,
    output        acknowledge,
    output [31:0] read_data,
    output        reg_req,
    output        reg_write,
    output [11:0] reg_addr,
    output [31:0] reg_wdata,
    input         reg_ack,
    input  [31:0] reg_rdata
);

    // Ring reset and request into clk
    wire ring_rst_core_n;
    wire request_core;

    dsg_reset_sync u_ring_reset_sync (
        .clk       (clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_rst_core_n)
    );

    dsg_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_core)
    );

    wire clear = !core_rst_n || !ring_rst_core_n;

    // Only a rising edge seen outside a clear starts an access. The edge
    // register follows the request through a clear, so a request that is
    // still high when either reset ends is never served a second time.
    reg request_seen;

    always @(posedge clk) begin
        request_seen <= request_core;
    end

    wire start = request_core && !request_seen && !clear;

    // Access copy
    reg        access_write;
    reg [11:0] access_addr;
    reg [31:0] access_data;

    always @(posedge clk) begin
        if (start) begin
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_data <= hold_data;
        end
    end

    // Access and acknowledge
    reg access_req;
    reg pending;
    reg ack_level;

    always @(posedge clk) begin
        if (clear) begin
            access_req <= 1'b0;
            pending <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            access_req <= start;
            if (start) begin
                pending <= 1'b1;
            end else if (reg_ack) begin
                pending <= 1'b0;
            end
            if (pending && reg_ack) begin
                ack_level <= 1'b1;
            end else if (!request_core) begin
                ack_level <= 1'b0;
            end
        end
    end

    // Read data, held until the next read
    reg [31:0] read_hold;

    always @(posedge clk) begin
        if (pending && reg_ack && !access_write) begin
            read_hold <= reg_rdata;
        end
    end

    assign acknowledge = ack_level;
    assign read_data = read_hold;
    assign reg_req = access_req;
    assign reg_write = access_write;
    assign reg_addr = access_addr;
    assign reg_wdata = access_data;

endmodule
