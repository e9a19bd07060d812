// Bank macro for the formal check: read data free in every cycle

module fakeregfile_128x64 (
    input         rclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

    (* anyseq *) wire [63:0] any_data;

    assign rdata_out = any_data;

endmodule
