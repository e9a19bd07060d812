// The descriptor queue is a 64-entry FIFO in one single-port SRAM. A write
// from the input side always takes the port, because the input has no room to
// hold a finished descriptor, and a broadcast read that meets it waits one
// cycle. Read data is valid in the cycle after the grant.
module dsg_desc_queue (
    input            clk,
    input            rst_n,
    input            scan_en,
    input            write_valid,
    input  [255:0]   write_data,
    input            read_request,
    output           read_grant,
    output reg       read_valid,
    output [255:0]   read_data,
    output reg [6:0] queued
);

    reg [5:0] write_pointer;
    reg [5:0] read_pointer;

    assign read_grant = read_request & ~write_valid & (queued != 7'd0);

    wire       access = write_valid | read_grant;
    wire [5:0] address = write_valid ? write_pointer : read_pointer;

    dsg_sram_64x256 u_desc_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (access),
        .we      (write_valid),
        .addr    (address),
        .wdata   (write_data),
        .rdata   (read_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            read_valid <= 1'b0;
            queued <= 7'd0;
        end else begin
            if (write_valid)
                write_pointer <= write_pointer + 6'd1;
            if (read_grant)
                read_pointer <= read_pointer + 6'd1;
            read_valid <= read_grant;
            queued <= queued + {6'd0, write_valid} - {6'd0, read_grant};
        end
    end

endmodule
