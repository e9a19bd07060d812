// The bank keeps the tile's 512 bins, two to a 64-bit row, in two register
// files and adds each contribution by read-modify-write. The row is read at E4,
// the sum is formed after E5 and the whole row is written back at E6. A read
// that meets a write of its own row still in flight takes the row from the
// youngest such write instead. A drain reads each row once, sends the bins in
// local index order and writes the row to zero. An add that clamps a bin at
// 2^32 - 1 raises add_clamped for one cycle.
module dsg_bank (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         bank_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  [34:0] bank_data,
    // verilator lint_on UNUSEDSIGNAL
    input         drain_start,
    output        drain_valid,
    output [31:0] drain_data,
    output        busy,
    output        add_clamped
);

    // Input register (E3)
    reg        input_valid;
    reg [8:0]  input_index;
    reg [23:0] input_power;

    always @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= bank_valid;
    end

    always @(posedge clk) begin
        input_index <= bank_data[34:26];
        input_power <= bank_data[23:0];
    end

    // Drain counter
    reg       drain_run;
    reg [8:0] drain_index;

    always @(posedge clk) begin
        if (!rst_n)
            drain_run <= 1'b0;
        else if (drain_start)
            drain_run <= 1'b1;
        else if (drain_index == 9'd511)
            drain_run <= 1'b0;
    end

    always @(posedge clk) begin
        if (drain_start)
            drain_index <= 9'd0;
        else if (drain_run)
            drain_index <= drain_index + 9'd1;
    end

    // Read port
    wire       drain_reads = drain_run & ~drain_index[1];
    wire [6:0] read_address = drain_run ? drain_index[8:2] : input_index[8:2];
    wire       read_enable0 = (input_valid & ~input_index[0]) | (drain_reads & ~drain_index[0]);
    wire       read_enable1 = (input_valid & input_index[0]) | (drain_reads & drain_index[0]);

    // Read (E4) and sum (E5) stages
    reg        read_valid;
    reg [8:0]  read_index;
    reg [23:0] read_power;
    reg        read_select;
    reg        match_adder;
    reg        match_written;

    reg        sum_valid;
    reg [6:0]  sum_address;
    reg        sum_macro;
    reg [23:0] sum_power_low;
    reg [23:0] sum_power_high;
    reg [63:0] sum_row;
    reg [63:0] written_row;

    wire [7:0] input_key = {input_index[8:2], input_index[0]};
    wire [7:0] read_key = {read_index[8:2], read_index[0]};
    wire [7:0] sum_key = {sum_address, sum_macro};

    // Pipeline control
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            read_valid <= input_valid;
            sum_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_select <= drain_run ? drain_index[0] : input_index[0];
    end

    // Datapath clock, open while a contribution or a drain is in the pipeline
    wire datapath_clk;

    dsg_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (input_valid | read_valid | sum_valid | drain_run | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // Saturating add on both halves
    // Each half has its own adder, and the power of the half that is not
    // addressed is zero, so no mux sits between the adders and the macros.
    wire [32:0] total_low = {1'b0, sum_row[31:0]} + {9'd0, sum_power_low};
    wire [32:0] total_high = {1'b0, sum_row[63:32]} + {9'd0, sum_power_high};
    wire [63:0] new_row = {total_high[31:0] | {32{total_high[32]}}, total_low[31:0] | {32{total_low[32]}}};

    // A clamp in either half, for the tile's saturation flag. Only the
    // addressed half has a power to add, and the add's valid keeps drains and
    // clears out.
    assign add_clamped = sum_valid & (total_low[32] | total_high[32]);

    wire [63:0] macro0_data;
    wire [63:0] macro1_data;
    wire [63:0] macro_row = read_select ? macro1_data : macro0_data;

    // Forwarding
    // A contribution one ahead on the same row writes at this row's E5 edge,
    // and one two ahead wrote at its E4 edge, when the macro's read data is
    // undefined. The row is taken from the younger of the two. During a drain
    // the row and powers are held at zero, so the clear writes need no mux.
    always @(posedge datapath_clk) begin
        read_index <= input_index;
        read_power <= input_power;
        match_adder <= read_valid & (input_key == read_key);
        match_written <= sum_valid & (input_key == sum_key);

        sum_address <= read_index[8:2];
        sum_macro <= read_index[0];
        sum_power_low <= {24{read_valid & ~read_index[1]}} & read_power;
        sum_power_high <= {24{read_valid & read_index[1]}} & read_power;
        if (drain_run)
            sum_row <= 64'd0;
        else if (match_adder)
            sum_row <= new_row;
        else if (match_written)
            sum_row <= written_row;
        else
            sum_row <= macro_row;

        written_row <= new_row;
    end

    // Drain read and clear stage
    reg       drain_read_valid;
    reg [8:0] drain_read_index;

    always @(posedge clk) begin
        if (!rst_n)
            drain_read_valid <= 1'b0;
        else
            drain_read_valid <= drain_run;
    end

    always @(posedge clk) begin
        drain_read_index <= drain_index;
    end

    // Write port, zero rows one edge after their drain read
    wire       clear_row = drain_read_valid & ~drain_read_index[1];
    wire [6:0] write_address = clear_row ? drain_read_index[8:2] : sum_address;
    wire       write_enable0 = (sum_valid & ~sum_macro) | (clear_row & ~drain_read_index[0]);
    wire       write_enable1 = (sum_valid & sum_macro) | (clear_row & drain_read_index[0]);

    dsg_regfile_128x64 u_macro0 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_enable0),
        .rd_addr (read_address),
        .rd_data (macro0_data),
        .wr_en   (write_enable0),
        .wr_addr (write_address),
        .wr_data (new_row)
    );

    dsg_regfile_128x64 u_macro1 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_enable1),
        .rd_addr (read_address),
        .rd_data (macro1_data),
        .wr_en   (write_enable1),
        .wr_addr (write_address),
        .wr_data (new_row)
    );

    // Drain output, upper halves held two steps
    wire drain_clk;

    dsg_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_read_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    reg [31:0] kept_first;
    reg [31:0] kept_second;
    reg [31:0] drain_word;

    always @(posedge drain_clk) begin
        kept_first <= kept_second;
        kept_second <= macro_row[63:32];
        drain_word <= drain_read_index[1] ? kept_first : macro_row[31:0];
    end

    reg drain_out_valid;
    reg busy_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_out_valid <= 1'b0;
            busy_flag <= 1'b0;
        end else begin
            drain_out_valid <= drain_read_valid;
            busy_flag <= drain_start | drain_run | drain_read_valid;
        end
    end

    assign drain_valid = drain_out_valid;
    assign drain_data = drain_word;
    assign busy = busy_flag;

endmodule
