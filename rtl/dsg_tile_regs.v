// The register block serves the ring node's accesses in the core clock
// domain. It latches each request, performs it in the next cycle and answers
// with a registered acknowledge one cycle later, or two for a slope table read,
// which goes through the pipeline's SRAM. Weight reads borrow the weight
// table's port 0, which is free because the ring node takes table reads only
// while the tile is idle.
module dsg_tile_regs #(
    parameter PIPES = 2
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    // ring node
    input             reg_req,
    input             reg_write,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    // status
    input             busy,
    input             tile_done,
    input             bank_busy,
    input             add_clamped,

    // configuration
    output     [5:0]  last_column,
    output     [5:0]  last_row,
    output     [15:0] delay_origin,
    output     [2:0]  delay_shift,
    output     [15:0] doppler_origin,
    output     [2:0]  doppler_shift,
    output     [23:0] power_floor,
    output reg [22:0] slope_select,
    output reg [22:0] slope_clamp,
    output     [1:0]  seed_load,
    output     [31:0] seed_value,

    // weight table
    output            weight_write,
    output     [5:0]  weight_index,
    output     [7:0]  weight_data,
    output            weight_read,
    input      [7:0]  weight_rdata,

    // slope tables
    output     [1:0]  slope_access,
    output            slope_write,
    output     [7:0]  slope_address,
    output     [31:0] slope_wdata,
    input      [31:0] slope_rdata0,
    input      [31:0] slope_rdata1
);

    // Request latch
    reg        request;
    reg        request_write;
    reg [11:0] request_address;
    reg [31:0] request_data;
    wire       request_clk;

    dsg_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (reg_req | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            request <= 1'b0;
        else
            request <= reg_req;
    end

    always @(posedge request_clk) begin
        request_write <= reg_write;
        request_address <= reg_addr;
        request_data <= reg_wdata;
    end

    // Address decode
    wire is_grid = request_address == 12'h000;
    wire is_delay = request_address == 12'h001;
    wire is_doppler = request_address == 12'h002;
    wire is_floor = request_address == 12'h003;
    wire is_slope_shift = request_address == 12'h004;
    wire is_seed0 = request_address == 12'h005;
    wire is_seed1 = request_address == 12'h006 && PIPES == 2;
    wire is_status = request_address == 12'h007;
    wire is_weight = request_address[11:6] == 6'b000100;
    wire is_slope0 = request_address[11:8] == 4'h2;
    wire is_slope1 = request_address[11:8] == 4'h3 && PIPES == 2;
    wire is_slope = is_slope0 || is_slope1;
    wire write_now = request && request_write;
    wire read_now = request && !request_write;

    // Configuration registers
    wire [11:0] grid;
    wire [18:0] delay_bin;
    wire [18:0] doppler_bin;
    wire [31:0] seed0;
    wire [31:0] seed1;
    wire [4:0]  slope_shift;

    dsg_tile_config #(
        .WIDTH (12)
    ) u_grid (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_now && is_grid),
        .data    ({request_data[13:8], request_data[5:0]}),
        .value   (grid)
    );

    dsg_tile_config #(
        .WIDTH (19)
    ) u_delay_bin (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_now && is_delay),
        .data    (request_data[18:0]),
        .value   (delay_bin)
    );

    dsg_tile_config #(
        .WIDTH (19)
    ) u_doppler_bin (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_now && is_doppler),
        .data    (request_data[18:0]),
        .value   (doppler_bin)
    );

    dsg_tile_config #(
        .WIDTH (24)
    ) u_floor (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_now && is_floor),
        .data    (request_data[23:0]),
        .value   (power_floor)
    );

    dsg_tile_config #(
        .WIDTH (5)
    ) u_slope_shift (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_now && is_slope_shift),
        .data    (request_data[4:0]),
        .value   (slope_shift)
    );

    dsg_tile_config #(
        .WIDTH       (32),
        .RESET_VALUE (32'h00000001)
    ) u_seed0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (seed_load[0]),
        .data    (request_data),
        .value   (seed0)
    );

    dsg_tile_config #(
        .WIDTH       (32),
        .RESET_VALUE (32'h00000002)
    ) u_seed1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (seed_load[1]),
        .data    (request_data),
        .value   (seed1)
    );

    // Decoded slope shift for the weight index, settled long before the
    // 24-cycle start hold ends
    wire [5:0] clamp_start = {1'b0, slope_shift} + 6'd3;
    integer    position;

    always @(posedge clk) begin
        for (position = 0; position < 23; position = position + 1) begin
            slope_select[position] <= slope_shift == position[4:0];
            slope_clamp[position] <= position[5:0] >= clamp_start;
        end
    end

    assign last_column = grid[5:0];
    assign last_row = grid[11:6];
    assign delay_origin = delay_bin[15:0];
    assign delay_shift = delay_bin[18:16];
    assign doppler_origin = doppler_bin[15:0];
    assign doppler_shift = doppler_bin[18:16];
    assign seed_load = {write_now && is_seed1, write_now && is_seed0};
    assign seed_value = request_data;

    // Weight table and slope tables
    assign weight_write = write_now && is_weight;
    assign weight_index = request_address[5:0];
    assign weight_data = request_data[7:0];
    assign weight_read = read_now && is_weight;

    assign slope_access = {request && is_slope1, request && is_slope0};
    assign slope_write = request_write;
    assign slope_address = request_address[7:0];
    assign slope_wdata = request_data;

    // Saturation flag
    // A clamp in the bank sets it until a core reset or a write of 1 to
    // STATUS bit 3. A clamp in the cycle of the clear wins.
    reg saturated;

    always @(posedge clk) begin
        if (!rst_n)
            saturated <= 1'b0;
        else if (add_clamped)
            saturated <= 1'b1;
        else if (write_now && is_status && request_data[3])
            saturated <= 1'b0;
    end

    // Read data
    reg [31:0] value;

    always @(*) begin
        value = 32'd0;
        if (is_grid)
            value = {18'd0, grid[11:6], 2'd0, grid[5:0]};
        if (is_delay)
            value = {13'd0, delay_bin};
        if (is_doppler)
            value = {13'd0, doppler_bin};
        if (is_floor)
            value = {8'd0, power_floor};
        if (is_slope_shift)
            value = {27'd0, slope_shift};
        if (is_seed0)
            value = seed0;
        if (is_seed1)
            value = seed1;
        if (is_status)
            value = {28'd0, saturated, bank_busy, tile_done, busy};
        if (is_weight)
            value = {24'd0, weight_rdata};
    end

    // Acknowledge
    reg  slope_pending;
    reg  slope_pipe;
    wire answer = (request && !(read_now && is_slope)) || slope_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            slope_pending <= 1'b0;
            slope_pipe <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            slope_pending <= read_now && is_slope;
            slope_pipe <= is_slope1;
            reg_ack <= answer;
            if (slope_pending)
                reg_rdata <= slope_pipe ? slope_rdata1 : slope_rdata0;
            else if (answer)
                reg_rdata <= value;
        end
    end

endmodule
