// The crossbar steers each tile's contributions to the bank that owns their
// bin. The owning bank is decoded ahead of the input register (E1), which holds
// it one-hot. Every input keeps one queue per bank, and each output picks one
// of the four inputs' queues in round-robin order into its output register
// (E2). A contribution whose queue is empty can go from the input register
// straight to the output, and every contribution taken returns one credit.
module dsg_xbar (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [3:0]   in_valid,
    input  [139:0] in_data,
    output [15:0]  credit,
    output [3:0]   out_valid,
    output [139:0] out_data,
    output         empty
);

    // Owning bank, (bin[1:0] + 3 bin[2] + 2 bin[3] + 2 bin[4] + bin[7]) mod 4
    // with the bin in bits 34:24
    wire [15:0] arriving_write;

    genvar source;
    genvar bank;
    generate
        for (source = 0; source < 4; source = source + 1) begin : g_decode
            wire [34:0] arriving = in_data[35 * source +: 35];
            wire [1:0]  rotation = {arriving[27] ^ arriving[28], arriving[31]} + {2{arriving[26]}};
            wire [1:0]  owner = arriving[25:24] + rotation;

            assign arriving_write[4 * source +: 4] = {4{in_valid[source]}} & (4'b0001 << owner);
        end
    endgenerate

    // Input registers (E1), indexed [4 * source + bank]
    reg [15:0]  input_write;
    reg [139:0] input_data;

    always @(posedge clk) begin
        if (!rst_n)
            input_write <= 16'd0;
        else
            input_write <= arriving_write;
    end

    always @(posedge clk) begin
        input_data <= in_data;
    end

    // Queues and requests
    wire [15:0]  holding;
    wire [15:0]  request;
    wire [15:0]  grant;
    wire [559:0] candidate_data;

    generate
        for (source = 0; source < 4; source = source + 1) begin : g_source
            wire [34:0] contribution = input_data[35 * source +: 35];

            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
                localparam PAIR = 4 * source + bank;
                wire [34:0] head_data;

                assign request[PAIR] = holding[PAIR] | input_write[PAIR];

                dsg_xbar_queue u_queue (
                    .clk        (clk),
                    .rst_n      (rst_n),
                    .scan_en    (scan_en),
                    .write      (input_write[PAIR]),
                    .push       (input_write[PAIR] & ~(grant[PAIR] & ~holding[PAIR])),
                    .pop        (grant[PAIR] & holding[PAIR]),
                    .write_data (contribution),
                    .head_data  (head_data),
                    .holding    (holding[PAIR])
                );

                assign candidate_data[35 * PAIR +: 35] = holding[PAIR] ? head_data : contribution;
            end
        end
    endgenerate

    // Arbiters and output registers (E2)
    reg [3:0]   output_valid;
    reg [139:0] output_data;
    reg [15:0]  credit_pulse;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_output
            wire [3:0] bank_request = {request[12 + bank], request[8 + bank], request[4 + bank], request[bank]};
            wire [3:0] bank_grant;

            dsg_xbar_arbiter u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (bank_request),
                .grant   (bank_grant)
            );

            assign grant[bank] = bank_grant[0];
            assign grant[4 + bank] = bank_grant[1];
            assign grant[8 + bank] = bank_grant[2];
            assign grant[12 + bank] = bank_grant[3];

            wire [34:0] selected = ({35{bank_grant[0]}} & candidate_data[35 * bank +: 35])
                                 | ({35{bank_grant[1]}} & candidate_data[35 * (4 + bank) +: 35])
                                 | ({35{bank_grant[2]}} & candidate_data[35 * (8 + bank) +: 35])
                                 | ({35{bank_grant[3]}} & candidate_data[35 * (12 + bank) +: 35]);

            always @(posedge clk) begin
                output_data[35 * bank +: 35] <= selected;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 4'b0000;
            credit_pulse <= 16'd0;
        end else begin
            output_valid <= grant[15:12] | grant[11:8] | grant[7:4] | grant[3:0];
            credit_pulse <= grant;
        end
    end

    assign credit = credit_pulse;
    assign out_valid = output_valid;
    assign out_data = output_data;
    assign empty = ~(|input_write) & ~(|holding) & ~(|output_valid);

endmodule
