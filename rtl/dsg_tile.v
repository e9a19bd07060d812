// The scatter tile evaluates its rows of every broadcast descriptor in PIPES
// facet pipelines, merges the survivors onto one contribution spoke to the
// crossbar, and accumulates the contributions that the crossbar returns for
// its own bank. It also holds the tile's configuration behind its node on the
// register ring. Every output comes from a register, and every input goes into
// a register first.
module dsg_tile #(
    parameter PIPES = 2
) (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input  [1:0]  tile_id,

    input         bcast_valid,
    input  [63:0] bcast_data,
    output        bcast_ready,

    output        contrib_valid,
    output [34:0] contrib_data,
    input  [3:0]  contrib_credit,

    input         bank_valid,
    input  [34:0] bank_data,

    input         drain_start,
    output        drain_valid,
    output [31:0] drain_data,
    output        tile_done,

    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    input         ring_in_rst_n,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    output        ring_out_rst_n,

    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    assign scan_out = 4'b0000;

    // Facet pipeline depth
    // Stages 1 to 6, of which stage 1 comes before the bank is known. The
    // merge sizes its queues from these and the issue register (stage 0), so
    // a stage added to the pipelines must be counted here.
    localparam PIPE_STAGES = 6;
    localparam UNRESOLVED_STAGES = 1;

    // Core reset and tile number, registered at the boundary
    reg       core_rst_n;
    reg [1:0] tile_number;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
        tile_number <= tile_id;
    end

    // Configuration
    wire [5:0]  last_column;
    wire [5:0]  last_row;
    wire [15:0] delay_origin;
    wire [2:0]  delay_shift;
    wire [15:0] doppler_origin;
    wire [2:0]  doppler_shift;
    wire [23:0] power_floor;
    wire [22:0] slope_select;
    wire [22:0] slope_clamp;
    wire [1:0]  seed_load;
    wire [31:0] seed_value;

    // Register access
    wire        reg_req;
    wire        reg_write;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        weight_write;
    wire [5:0]  weight_register_index;
    wire [7:0]  weight_write_data;
    wire        weight_read;
    wire [1:0]  slope_access;
    wire        slope_write;
    wire [7:0]  slope_address;
    wire [31:0] slope_wdata;
    wire [31:0] slope_rdata0;
    wire [31:0] slope_rdata1;

    // Status
    wire busy;
    wire bank_busy;
    wire add_clamped;

    // Sequencer and pipelines
    wire [1:0]   issue;
    wire [1:0]   facet_valid;
    wire [5:0]   facet_column0;
    wire [5:0]   facet_column1;
    wire [5:0]   facet_row;
    wire [12:0]  facet_q0;
    wire [12:0]  facet_q1;
    wire [207:0] coefficients;
    wire [16:0]  delay_offset;
    wire [16:0]  doppler_offset;
    wire         room;
    wire         work_pending;
    wire         period_end;
    wire [1:0]   pipe_active;
    wire [2 * UNRESOLVED_STAGES - 1:0] unresolved_valid;
    wire [1:0]   resolve_valid;
    wire [1:0]   resolve_keep;
    wire [3:0]   resolve_bank;
    wire [1:0]   result_valid;
    wire [1:0]   result_survive;
    wire [3:0]   result_bank;
    wire [21:0]  result_bin;
    wire [47:0]  result_power;
    wire [5:0]   weight_index0;
    wire [5:0]   weight_index1;
    wire [7:0]   weight0;
    wire [7:0]   weight1;

    dsg_ring_node #(
        .TILE (1)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_rst_n  (ring_in_rst_n),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_rst_n (ring_out_rst_n),
        .node_id        ({1'b0, tile_id} + 3'd1),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .busy           (busy),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata)
    );

    dsg_tile_regs #(
        .PIPES (PIPES)
    ) u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .busy           (busy),
        .tile_done      (tile_done),
        .bank_busy      (bank_busy),
        .add_clamped    (add_clamped),
        .last_column    (last_column),
        .last_row       (last_row),
        .delay_origin   (delay_origin),
        .delay_shift    (delay_shift),
        .doppler_origin (doppler_origin),
        .doppler_shift  (doppler_shift),
        .power_floor    (power_floor),
        .slope_select   (slope_select),
        .slope_clamp    (slope_clamp),
        .seed_load      (seed_load),
        .seed_value     (seed_value),
        .weight_write   (weight_write),
        .weight_index   (weight_register_index),
        .weight_data    (weight_write_data),
        .weight_read    (weight_read),
        .weight_rdata   (weight0),
        .slope_access   (slope_access),
        .slope_write    (slope_write),
        .slope_address  (slope_address),
        .slope_wdata    (slope_wdata),
        .slope_rdata0   (slope_rdata0),
        .slope_rdata1   (slope_rdata1)
    );

    dsg_weight_table u_weights (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .write          (weight_write),
        .write_index    (weight_register_index),
        .write_data     (weight_write_data),
        .register_read  (weight_read),
        .register_index (weight_register_index),
        .read_index0    (weight_index0),
        .read_data0     (weight0),
        .read_index1    (weight_index1),
        .read_data1     (weight1)
    );

    dsg_tile_seq #(
        .PIPES (PIPES)
    ) u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .tile_id        (tile_number),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .bcast_ready    (bcast_ready),
        .last_column    (last_column),
        .last_row       (last_row),
        .delay_origin   (delay_origin),
        .doppler_origin (doppler_origin),
        .room           (room),
        .work_pending   (work_pending),
        .issue          (issue),
        .facet_valid    (facet_valid),
        .facet_column0  (facet_column0),
        .facet_column1  (facet_column1),
        .facet_row      (facet_row),
        .facet_q0       (facet_q0),
        .facet_q1       (facet_q1),
        .coefficients   (coefficients),
        .delay_offset   (delay_offset),
        .doppler_offset (doppler_offset),
        .pipes_active   (pipe_active != 2'b00),
        .period_end     (period_end),
        .busy           (busy)
    );

    // Each pipeline holds its own slope table (u_slope). Pipeline 1 is always
    // instantiated, so that its name is fixed; with PIPES = 1 it gets no facet
    // and no register access, and its logic is removed in synthesis.
    dsg_facet_pipe #(
        .RESET_SEED        (32'h00000001),
        .PRESENT           (1),
        .STAGES            (PIPE_STAGES),
        .UNRESOLVED_STAGES (UNRESOLVED_STAGES)
    ) u_pipe0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .facet_valid      (facet_valid[0]),
        .facet_column     (facet_column0),
        .facet_row        (facet_row),
        .facet_q          (facet_q0),
        .coefficients     (coefficients),
        .delay_offset     (delay_offset),
        .doppler_offset   (doppler_offset),
        .delay_shift      (delay_shift),
        .doppler_shift    (doppler_shift),
        .slope_select     (slope_select),
        .slope_clamp      (slope_clamp),
        .power_floor      (power_floor),
        .seed_load        (seed_load[0]),
        .seed             (seed_value),
        .slope_access     (slope_access[0]),
        .slope_write      (slope_write),
        .slope_address    (slope_address),
        .slope_wdata      (slope_wdata),
        .slope_rdata      (slope_rdata0),
        .weight_index     (weight_index0),
        .weight           (weight0),
        .unresolved_valid (unresolved_valid[UNRESOLVED_STAGES - 1:0]),
        .resolve_valid    (resolve_valid[0]),
        .resolve_keep     (resolve_keep[0]),
        .resolve_bank     (resolve_bank[1:0]),
        .result_valid     (result_valid[0]),
        .result_survive   (result_survive[0]),
        .result_bank      (result_bank[1:0]),
        .result_bin       (result_bin[10:0]),
        .result_power     (result_power[23:0]),
        .active           (pipe_active[0])
    );

    dsg_facet_pipe #(
        .RESET_SEED        (32'h00000002),
        .PRESENT           (PIPES == 2),
        .STAGES            (PIPE_STAGES),
        .UNRESOLVED_STAGES (UNRESOLVED_STAGES)
    ) u_pipe1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .facet_valid      (facet_valid[1]),
        .facet_column     (facet_column1),
        .facet_row        (facet_row),
        .facet_q          (facet_q1),
        .coefficients     (coefficients),
        .delay_offset     (delay_offset),
        .doppler_offset   (doppler_offset),
        .delay_shift      (delay_shift),
        .doppler_shift    (doppler_shift),
        .slope_select     (slope_select),
        .slope_clamp      (slope_clamp),
        .power_floor      (power_floor),
        .seed_load        (seed_load[1]),
        .seed             (seed_value),
        .slope_access     (slope_access[1]),
        .slope_write      (slope_write),
        .slope_address    (slope_address),
        .slope_wdata      (slope_wdata),
        .slope_rdata      (slope_rdata1),
        .weight_index     (weight_index1),
        .weight           (weight1),
        .unresolved_valid (unresolved_valid[2 * UNRESOLVED_STAGES - 1:UNRESOLVED_STAGES]),
        .resolve_valid    (resolve_valid[1]),
        .resolve_keep     (resolve_keep[1]),
        .resolve_bank     (resolve_bank[3:2]),
        .result_valid     (result_valid[1]),
        .result_survive   (result_survive[1]),
        .result_bank      (result_bank[3:2]),
        .result_bin       (result_bin[21:11]),
        .result_power     (result_power[47:24]),
        .active           (pipe_active[1])
    );

    dsg_merge #(
        .PIPES             (PIPES),
        .STAGES            (PIPE_STAGES + 1),
        .UNRESOLVED_STAGES (UNRESOLVED_STAGES)
    ) u_merge (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .issue            (issue),
        .facet_valid      (facet_valid),
        .unresolved_valid (unresolved_valid),
        .resolve_valid    (resolve_valid),
        .resolve_keep     (resolve_keep),
        .resolve_bank     (resolve_bank),
        .room             (room),
        .result_valid     (result_valid),
        .result_survive   (result_survive),
        .result_bank      (result_bank),
        .result_bin       (result_bin),
        .result_power     (result_power),
        .contrib_valid    (contrib_valid),
        .contrib_data     (contrib_data),
        .contrib_credit   (contrib_credit),
        .period_end       (period_end),
        .drain_start      (drain_start),
        .tile_done        (tile_done),
        .work_pending     (work_pending)
    );

    dsg_bank u_bank (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .bank_valid  (bank_valid),
        .bank_data   (bank_data),
        .drain_start (drain_start),
        .drain_valid (drain_valid),
        .drain_data  (drain_data),
        .busy        (bank_busy),
        .add_clamped (add_clamped)
    );

endmodule
