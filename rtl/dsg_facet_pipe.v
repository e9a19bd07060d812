// One facet pipeline: it takes a facet from the issue register of the
// sequencer and evaluates it in six stages, one facet per cycle and never
// stalling. Stage 1 forms the products of the facet position, stage 2 adds
// them into the delay and Doppler bins, so the owning bank is known from
// stage 2 on. The slope draw reads the pipeline's own slope table at the issue
// edge; the weight lookup, the power multiply and the floor test follow. Every
// stage's data registers sit behind a clock gate that opens only when a facet
// enters that stage.
module dsg_facet_pipe #(
    parameter [31:0] RESET_SEED = 32'h00000001,
    parameter        PRESENT = 1,
    parameter        STAGES = 6,
    parameter        UNRESOLVED_STAGES = 1
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // issue register of the sequencer (stage 0)
    input              facet_valid,
    input      [5:0]   facet_column,
    input      [5:0]   facet_row,
    input      [12:0]  facet_q,
    input      [207:0] coefficients,
    input      [16:0]  delay_offset,
    input      [16:0]  doppler_offset,

    // configuration
    input      [2:0]   delay_shift,
    input      [2:0]   doppler_shift,
    input      [22:0]  slope_select,
    input      [22:0]  slope_clamp,
    input      [23:0]  power_floor,
    input              seed_load,
    input      [31:0]  seed,

    // slope table access from the register block
    input              slope_access,
    input              slope_write,
    input      [7:0]   slope_address,
    input      [31:0]  slope_wdata,
    output     [31:0]  slope_rdata,

    // weight table port
    output     [5:0]   weight_index,
    input      [7:0]   weight,

    // bank known at stage 2, and the stages ahead of it from stage 1 up
    output     [UNRESOLVED_STAGES - 1:0] unresolved_valid,
    output             resolve_valid,
    output             resolve_keep,
    output     [1:0]   resolve_bank,

    // result at stage 6
    output             result_valid,
    output             result_survive,
    output     [1:0]   result_bank,
    output     [10:0]  result_bin,
    output     [23:0]  result_power,

    output             active
);

    // Descriptor fields, less the constant terms of delay and Doppler
    wire signed [15:0] dlx = coefficients[15:0];
    wire signed [15:0] dly = coefficients[31:16];
    wire signed [15:0] dlq = coefficients[47:32];
    wire signed [15:0] dpx = coefficients[63:48];
    wire signed [15:0] dpy = coefficients[79:64];
    wire signed [15:0] dpq = coefficients[95:80];
    wire signed [15:0] rx0 = coefficients[111:96];
    wire signed [15:0] rxx = coefficients[127:112];
    wire signed [15:0] ry0 = coefficients[143:128];
    wire signed [15:0] ryy = coefficients[159:144];
    wire signed [15:0] g0  = coefficients[175:160];
    wire signed [15:0] gx  = coefficients[191:176];
    wire signed [15:0] gy  = coefficients[207:192];

    // Slope draw
    wire [7:0] draw_address;

    dsg_prng #(
        .RESET_SEED (RESET_SEED)
    ) u_prng (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (facet_valid),
        .load    (seed_load),
        .seed    (seed),
        .address (draw_address)
    );

    // The register block has the port whenever it asks. It asks only while the
    // tile is idle or inside the hold after a start, when no facet is issued.
    // An absent pipeline keeps its instance names but drives its table with
    // constants, so that synthesis can drop everything behind them.
    wire       table_enable = (PRESENT != 0) && (facet_valid || slope_access);
    wire [7:0] table_address = (PRESENT == 0) ? 8'd0 : slope_access ? slope_address : draw_address;

    dsg_sram_256x32 u_slope (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (table_enable),
        .we      (slope_access & slope_write),
        .addr    (table_address),
        .wdata   (slope_wdata),
        .rdata   (slope_rdata)
    );

    // Stage 1: products of the facet position
    wire signed [6:0]  x = {1'b0, facet_column};
    wire signed [6:0]  y = {1'b0, facet_row};
    wire signed [7:0]  q_low = {1'b0, facet_q[6:0]};
    wire signed [6:0]  q_high = {1'b0, facet_q[12:7]};

    wire signed [25:0] delay_base = {delay_offset[16], delay_offset, 8'd0};
    wire signed [25:0] doppler_base = {doppler_offset[16], doppler_offset, 8'd0};
    wire signed [22:0] required_x_base = {rx0[15], rx0, 6'd0};
    wire signed [22:0] required_y_base = {ry0[15], ry0, 6'd0};
    wire signed [22:0] gain_base = {{3{g0[15]}}, g0, 4'd0};

    wire signed [25:0] delay_low = dlq * q_low + delay_base;
    wire signed [21:0] delay_high = dlq * q_high;
    wire signed [21:0] delay_x = dlx * x;
    wire signed [21:0] delay_y = dly * y;
    wire signed [25:0] doppler_low = dpq * q_low + doppler_base;
    wire signed [21:0] doppler_high = dpq * q_high;
    wire signed [21:0] doppler_x = dpx * x;
    wire signed [21:0] doppler_y = dpy * y;
    wire signed [22:0] required_x = required_x_base + rxx * x;
    wire signed [22:0] required_y = required_y_base + ryy * y;
    wire signed [22:0] gain_x = gain_base + gx * x;
    wire signed [21:0] gain_y = gy * y;

    reg               s1_valid;
    reg signed [25:0] s1_delay_low;
    reg signed [21:0] s1_delay_high;
    reg signed [21:0] s1_delay_x;
    reg signed [21:0] s1_delay_y;
    reg signed [25:0] s1_doppler_low;
    reg signed [21:0] s1_doppler_high;
    reg signed [21:0] s1_doppler_x;
    reg signed [21:0] s1_doppler_y;
    reg signed [22:0] s1_required_x;
    reg signed [22:0] s1_required_y;
    reg signed [22:0] s1_gain_x;
    reg signed [21:0] s1_gain_y;
    wire              s1_clk;

    dsg_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (facet_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= facet_valid;
    end

    always @(posedge s1_clk) begin
        s1_delay_low <= delay_low;
        s1_delay_high <= delay_high;
        s1_delay_x <= delay_x;
        s1_delay_y <= delay_y;
        s1_doppler_low <= doppler_low;
        s1_doppler_high <= doppler_high;
        s1_doppler_x <= doppler_x;
        s1_doppler_y <= doppler_y;
        s1_required_x <= required_x;
        s1_required_y <= required_y;
        s1_gain_x <= gain_x;
        s1_gain_y <= gain_y;
    end

    // Stage 2: bins and bank
    // Each sum stays as two carry-save rows, so that no full-width carry
    // chain sits before the range test, the bins or the bank. Each of these
    // adds a short field of the rows and picks its result by the carry into
    // that field.
    wire [30:0] delay_term0 = {{5{s1_delay_low[25]}}, s1_delay_low};
    wire [30:0] delay_term1 = {{2{s1_delay_high[21]}}, s1_delay_high, 7'd0};
    wire [30:0] delay_term2 = {{3{s1_delay_x[21]}}, s1_delay_x, 6'd0};
    wire [30:0] delay_term3 = {{3{s1_delay_y[21]}}, s1_delay_y, 6'd0};
    wire [30:0] delay_partial = delay_term0 ^ delay_term1 ^ delay_term2;
    wire [30:0] delay_partial_carry = {(delay_term0[29:0] & delay_term1[29:0])
                                       | (delay_term0[29:0] & delay_term2[29:0])
                                       | (delay_term1[29:0] & delay_term2[29:0]), 1'b0};
    wire [30:0] delay_row = delay_partial ^ delay_partial_carry ^ delay_term3;
    wire [30:0] delay_row_carry = {(delay_partial[29:0] & delay_partial_carry[29:0])
                                   | (delay_partial[29:0] & delay_term3[29:0])
                                   | (delay_partial_carry[29:0] & delay_term3[29:0]), 1'b0};

    wire [30:0] doppler_term0 = {{5{s1_doppler_low[25]}}, s1_doppler_low};
    wire [30:0] doppler_term1 = {{2{s1_doppler_high[21]}}, s1_doppler_high, 7'd0};
    wire [30:0] doppler_term2 = {{3{s1_doppler_x[21]}}, s1_doppler_x, 6'd0};
    wire [30:0] doppler_term3 = {{3{s1_doppler_y[21]}}, s1_doppler_y, 6'd0};
    wire [30:0] doppler_partial = doppler_term0 ^ doppler_term1 ^ doppler_term2;
    wire [30:0] doppler_partial_carry = {(doppler_term0[29:0] & doppler_term1[29:0])
                                         | (doppler_term0[29:0] & doppler_term2[29:0])
                                         | (doppler_term1[29:0] & doppler_term2[29:0]), 1'b0};
    wire [30:0] doppler_row = doppler_partial ^ doppler_partial_carry ^ doppler_term3;
    wire [30:0] doppler_row_carry = {(doppler_partial[29:0] & doppler_partial_carry[29:0])
                                     | (doppler_partial[29:0] & doppler_term3[29:0])
                                     | (doppler_partial_carry[29:0] & doppler_term3[29:0]), 1'b0};

    // Range test
    // The delay bin is in range when sum bits 30 down to 23 + delay_shift are
    // zero, and the Doppler bin when bits 30 down to 20 + doppler_shift are.
    // A negative sum has bit 30 set, so one test covers both ends.
    wire [7:0]  delay_range_mask = 8'hFF << delay_shift;
    wire [10:0] doppler_range_mask = 11'h7FF << doppler_shift;

    wire [23:0] delay_lower = {1'b0, delay_row[22:0]} + {1'b0, delay_row_carry[22:0]};
    wire [7:0]  delay_upper = delay_row[30:23] + delay_row_carry[30:23];
    wire [7:0]  delay_upper_carried = delay_row[30:23] + delay_row_carry[30:23] + 8'd1;
    wire        delay_fits = (delay_upper & delay_range_mask) == 8'd0;
    wire        delay_fits_carried = (delay_upper_carried & delay_range_mask) == 8'd0;

    wire [20:0] doppler_lower = {1'b0, doppler_row[19:0]} + {1'b0, doppler_row_carry[19:0]};
    wire [10:0] doppler_upper = doppler_row[30:20] + doppler_row_carry[30:20];
    wire [10:0] doppler_upper_carried = doppler_row[30:20] + doppler_row_carry[30:20] + 11'd1;
    wire        doppler_fits = (doppler_upper & doppler_range_mask) == 11'd0;
    wire        doppler_fits_carried = (doppler_upper_carried & doppler_range_mask) == 11'd0;

    wire in_range = (delay_lower[23] ? delay_fits_carried : delay_fits)
                    && (doppler_lower[20] ? doppler_fits_carried : doppler_fits);

    // Bin fields, from bit 16 + shift of each sum
    // The carry into a field is the carry out of the lower 23 bits once the
    // row bits from the field up are made to propagate.
    wire [6:0]  delay_below = ~(7'h7F << delay_shift);
    wire [6:0]  doppler_below = ~(7'h7F << doppler_shift);
    wire [23:0] delay_field_carry = {1'b0, delay_row[22:16] | ~delay_below, delay_row[15:0]}
                                  + {1'b0, delay_row_carry[22:16] & delay_below, delay_row_carry[15:0]};
    wire [23:0] doppler_field_carry = {1'b0, doppler_row[22:16] | ~doppler_below, doppler_row[15:0]}
                                    + {1'b0, doppler_row_carry[22:16] & doppler_below, doppler_row_carry[15:0]};

    wire [13:0] delay_field = delay_row[29:16] >> delay_shift;
    wire [13:0] delay_field_other = delay_row_carry[29:16] >> delay_shift;
    wire [10:0] doppler_field = doppler_row[26:16] >> doppler_shift;
    wire [10:0] doppler_field_other = doppler_row_carry[26:16] >> doppler_shift;

    wire [6:0] delay_bin_plain = delay_field[6:0] + delay_field_other[6:0];
    wire [6:0] delay_bin_carried = delay_field[6:0] + delay_field_other[6:0] + 7'd1;
    wire [3:0] doppler_bin_plain = doppler_field[3:0] + doppler_field_other[3:0];
    wire [3:0] doppler_bin_carried = doppler_field[3:0] + doppler_field_other[3:0] + 4'd1;

    wire [6:0] delay_bin = delay_field_carry[23] ? delay_bin_carried : delay_bin_plain;
    wire [3:0] doppler_bin = doppler_field_carry[23] ? doppler_bin_carried : doppler_bin_plain;

    // Bank, for each pair of carries into the fields
    // (Doppler bits 1:0 + 3 Doppler bit 2 + 2 Doppler bit 3 + 2 delay bit 0
    // + delay bit 3) mod 4
    wire [1:0] bank_plain = doppler_bin_plain[1:0] + {2{doppler_bin_plain[2]}}
                          + {doppler_bin_plain[3] ^ delay_bin_plain[0], delay_bin_plain[3]};
    wire [1:0] bank_doppler_carried = doppler_bin_carried[1:0] + {2{doppler_bin_carried[2]}}
                                    + {doppler_bin_carried[3] ^ delay_bin_plain[0], delay_bin_plain[3]};
    wire [1:0] bank_delay_carried = doppler_bin_plain[1:0] + {2{doppler_bin_plain[2]}}
                                  + {doppler_bin_plain[3] ^ delay_bin_carried[0], delay_bin_carried[3]};
    wire [1:0] bank_both_carried = doppler_bin_carried[1:0] + {2{doppler_bin_carried[2]}}
                                 + {doppler_bin_carried[3] ^ delay_bin_carried[0], delay_bin_carried[3]};
    reg  [1:0] bank;

    always @(*) begin
        case ({doppler_field_carry[23], delay_field_carry[23]})
            2'b00: bank = bank_plain;
            2'b01: bank = bank_delay_carried;
            2'b10: bank = bank_doppler_carried;
            default: bank = bank_both_carried;
        endcase
    end

    // Stage 2: gain clamp
    wire [23:0] gain_sum = {s1_gain_x[22], s1_gain_x} + {{2{s1_gain_y[21]}}, s1_gain_y};
    reg  [15:0] gain;

    always @(*) begin
        if (gain_sum[23])
            gain = 16'd0;
        else if (gain_sum[22:20] != 3'd0)
            gain = 16'hFFFF;
        else
            gain = gain_sum[19:4];
    end

    reg        s2_valid;
    reg        s2_keep;
    reg [10:0] s2_bin;
    reg [1:0]  s2_bank;
    reg [31:0] s2_slope;
    reg [22:0] s2_required_x;
    reg [22:0] s2_required_y;
    reg [15:0] s2_gain;
    wire       s2_clk;

    dsg_clock_gate u_gate2 (
        .clk         (clk),
        .enable      (s1_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge s2_clk) begin
        s2_keep <= in_range;
        s2_bin <= {delay_bin, doppler_bin};
        s2_bank <= bank;
        s2_slope <= slope_rdata;
        s2_required_x <= s1_required_x;
        s2_required_y <= s1_required_y;
        s2_gain <= gain;
    end

    // Stage 3: slope differences and weight index
    wire [23:0] drawn_x = {{2{s2_slope[15]}}, s2_slope[15:0], 6'd0};
    wire [23:0] drawn_y = {{2{s2_slope[31]}}, s2_slope[31:16], 6'd0};
    wire [23:0] wanted_x = {s2_required_x[22], s2_required_x};
    wire [23:0] wanted_y = {s2_required_y[22], s2_required_y};
    wire [23:0] above_x = drawn_x - wanted_x;
    wire [23:0] below_x = wanted_x - drawn_x;
    wire [23:0] above_y = drawn_y - wanted_y;
    wire [23:0] below_y = wanted_y - drawn_y;
    wire [22:0] magnitude_x = above_x[23] ? below_x[22:0] : above_x[22:0];
    wire [22:0] magnitude_y = above_y[23] ? below_y[22:0] : above_y[22:0];
    wire [2:0]  quantized_x;
    wire [2:0]  quantized_y;

    dsg_tile_quantize u_quantize_x (
        .magnitude (magnitude_x),
        .select    (slope_select),
        .clamp     (slope_clamp),
        .level     (quantized_x)
    );

    dsg_tile_quantize u_quantize_y (
        .magnitude (magnitude_y),
        .select    (slope_select),
        .clamp     (slope_clamp),
        .level     (quantized_y)
    );

    reg        s3_valid;
    reg [10:0] s3_bin;
    reg [1:0]  s3_bank;
    reg [5:0]  s3_index;
    reg [15:0] s3_gain;
    wire       s3_clk;

    dsg_clock_gate u_gate3 (
        .clk         (clk),
        .enable      ((s2_valid & s2_keep) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid & s2_keep;
    end

    always @(posedge s3_clk) begin
        s3_bin <= s2_bin;
        s3_bank <= s2_bank;
        s3_index <= {quantized_y, quantized_x};
        s3_gain <= s2_gain;
    end

    // Stage 4: weight lookup
    assign weight_index = s3_index;

    reg        s4_valid;
    reg [10:0] s4_bin;
    reg [1:0]  s4_bank;
    reg [7:0]  s4_weight;
    reg [15:0] s4_gain;
    wire       s4_clk;

    dsg_clock_gate u_gate4 (
        .clk         (clk),
        .enable      (s3_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge s4_clk) begin
        s4_bin <= s3_bin;
        s4_bank <= s3_bank;
        s4_weight <= weight;
        s4_gain <= s3_gain;
    end

    // Stage 5: partial products of the power
    reg        s5_valid;
    reg [10:0] s5_bin;
    reg [1:0]  s5_bank;
    reg [19:0] s5_product_low;
    reg [19:0] s5_product_high;
    wire       s5_clk;

    dsg_clock_gate u_gate5 (
        .clk         (clk),
        .enable      (s4_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
    end

    always @(posedge s5_clk) begin
        s5_bin <= s4_bin;
        s5_bank <= s4_bank;
        s5_product_low <= s4_gain * s4_weight[3:0];
        s5_product_high <= s4_gain * s4_weight[7:4];
    end

    // Stage 6: power and floor
    // The floor test is the carry out of power plus the floor's complement
    // plus one, so it needs no finished sum.
    wire [23:0] power = {4'd0, s5_product_low} + {s5_product_high, 4'd0};
    wire [24:0] floor_margin = {5'd0, s5_product_low} + {1'b0, s5_product_high, 4'd0}
                             + {1'b0, ~power_floor} + 25'd1;

    reg        s6_valid;
    reg        s6_survive;
    reg [10:0] s6_bin;
    reg [1:0]  s6_bank;
    reg [23:0] s6_power;
    wire       s6_clk;

    dsg_clock_gate u_gate6 (
        .clk         (clk),
        .enable      (s5_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            s6_valid <= 1'b0;
        else
            s6_valid <= s5_valid;
    end

    always @(posedge s6_clk) begin
        s6_survive <= floor_margin[24];
        s6_bin <= s5_bin;
        s6_bank <= s5_bank;
        s6_power <= power;
    end

    // Stage valid bits, stage 1 in bit 0
    // A stage added to the pipeline must go into stage_valid, and also into
    // unresolved_valid if it comes before the bank is known. The tile sets
    // both widths and sizes the merge queues from them.
    wire [STAGES - 1:0] stage_valid = {s6_valid, s5_valid, s4_valid, s3_valid, s2_valid, s1_valid};

    assign unresolved_valid = s1_valid;

    // Outputs
    assign resolve_valid = s2_valid;
    assign resolve_keep = s2_keep;
    assign resolve_bank = s2_bank;
    assign result_valid = s6_valid;
    assign result_survive = s6_survive;
    assign result_bank = s6_bank;
    assign result_bin = s6_bin;
    assign result_power = s6_power;
    assign active = |stage_valid;

endmodule
