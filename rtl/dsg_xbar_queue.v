// One virtual output queue of the crossbar, a small FIFO of contributions.
module dsg_xbar_queue (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         write,
    input         push,
    input         pop,
    input  [34:0] write_data,
    output [34:0] head_data,
    output reg    holding
);

    localparam DEPTH = 4;
    localparam INDEX_WIDTH = 2;

    reg [INDEX_WIDTH:0] write_pointer;
    reg [INDEX_WIDTH:0] read_pointer;

    // The holding flag is a register of its own, so that the arbiters'
    // requests do not wait for a pointer compare.
    wire last_entry = (read_pointer + 1'b1) == write_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {(INDEX_WIDTH + 1){1'b0}};
            read_pointer <= {(INDEX_WIDTH + 1){1'b0}};
            holding <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            if (push)
                holding <= 1'b1;
            else if (pop & last_entry)
                holding <= 1'b0;
        end
    end

    // Entry storage
    // The entry at the write pointer is always free, because credits keep the
    // queue within its depth. It is loaded whenever a contribution for this
    // queue is in the input register, even one that bypasses, so the gate
    // enable does not wait for arbitration.
    wire [35 * DEPTH - 1:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            localparam [INDEX_WIDTH - 1:0] SLOT_INDEX = slot;
            wire slot_clk;
            reg [34:0] entry;

            dsg_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write & (write_pointer[INDEX_WIDTH - 1:0] == SLOT_INDEX)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= write_data;
            end

            assign entries[35 * slot +: 35] = entry;
        end
    endgenerate

    assign head_data = entries[35 * read_pointer[INDEX_WIDTH - 1:0] +: 35];

endmodule
