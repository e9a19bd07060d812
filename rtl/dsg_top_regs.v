// Top-level registers of ring node 0

module dsg_top_regs (
    input             clk,
    input             rst_n,
    input             reg_req,
    input             reg_write,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    input      [6:0]  queued,
    input             bcast_busy,
    input             xbar_empty,
    input             period_busy,
    input             clearing,
    input             map_busy,
    input             map_start
);

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_STATUS = 12'h001;
    localparam [11:0] ADDR_MAPS = 12'h002;
    localparam [11:0] ADDR_SCRATCH = 12'h003;

    localparam [31:0] BLOCK_ID = 32'h05C47001;

    reg [15:0] maps;
    reg [31:0] scratch;

    wire engine_busy = (queued != 7'd0) | bcast_busy | ~xbar_empty | period_busy | clearing;
    wire map_pending = map_start | map_busy;
    wire [31:0] status = {17'd0, queued, 5'd0, map_pending, clearing, engine_busy};

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            maps <= 16'd0;
            scratch <= 32'd0;
        end else begin
            reg_ack <= reg_req;
            if (map_start)
                maps <= maps + 16'd1;
            if (reg_req & reg_write & (reg_addr == ADDR_SCRATCH))
                scratch <= reg_wdata;
        end
    end

    // Read data, valid with reg_ack
    always @(posedge clk) begin
        if (reg_req) begin
            case (reg_addr)
                ADDR_ID: reg_rdata <= BLOCK_ID;
                ADDR_STATUS: reg_rdata <= status;
                ADDR_MAPS: reg_rdata <= {16'd0, maps};
                ADDR_SCRATCH: reg_rdata <= scratch;
                default: reg_rdata <= 32'd0;
            endcase
        end
    end

endmodule
