// Behavioural model of the kit macro fakeregfile_128x64

module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // A mask bit high writes its data bit
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    // A read of the row being written returns undefined data, whatever the
    // mask. The collision test assumes that rclk and wclk are one clock.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

endmodule
