// Weight table, 64 entries of 8 bits, one clock gate per entry

module dsg_weight_table (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        write,
    input  [5:0] write_index,
    input  [7:0] write_data,
    input        register_read,
    input  [5:0] register_index,
    input  [5:0] read_index0,
    output [7:0] read_data0,
    input  [5:0] read_index1,
    output [7:0] read_data1
);

    wire [7:0] entries [0:63];

    // Register reads borrow port 0. The ring node refuses them while the
    // tile is busy, and one taken just before lands within the start hold,
    // so pipeline 0 has nothing to look up then.
    wire [5:0] port0_index = register_read ? register_index : read_index0;

    assign read_data0 = entries[port0_index];
    assign read_data1 = entries[read_index1];

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_entry
            wire      entry_clk;
            reg [7:0] value;

            dsg_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write && write_index == index) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    value <= 8'd0;
                else
                    value <= write_data;
            end

            assign entries[index] = value;
        end
    endgenerate

endmodule
