// One node of the configuration ring. Every byte passes through one register
// stage, and the node decodes the seven-byte frames addressed to it, setting
// its accept bit in byte 6 of each access it takes. A taken access waits in a
// holding register while a four-phase request and acknowledge carry it into
// the clk domain. Read data returns on the same handshake and leaves in bytes
// 2 to 5 of the next read frame that the node takes.

module dsg_ring_node #(
    parameter TILE = 1
) (
    input         ring_clk,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    input         ring_in_rst_n,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    output        ring_out_rst_n,
    input  [2:0]  node_id,
    input         clk,
    input         core_rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input         busy,
    /* verilator lint_on UNUSEDSIGNAL */
    output        reg_req,
    output        reg_write,
    output [11:0] reg_addr,
    output [31:0] reg_wdata,
    input         reg_ack,
    input  [31:0] reg_rdata
);

    localparam [2:0] ALL_TILES = 3'd7;

    // Core reset, acknowledge and busy into ring_clk
    wire        core_rst_ring_n;
    wire        acknowledge;
    wire        ack_ring;
    wire        busy_ring;
    wire [31:0] core_read_data;

    dsg_reset_sync u_core_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_ring_n)
    );

    dsg_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (ack_ring)
    );

    generate
        if (TILE != 0) begin : g_busy
            dsg_sync #(
                .WIDTH (1)
            ) u_busy_sync (
                .clk (ring_clk),
                .d   (busy),
                .q   (busy_ring)
            );
        end else begin : g_no_busy
            assign busy_ring = 1'b0;
        end
    endgenerate

    // Byte position within a frame
    reg [2:0] byte_index;

    always @(posedge ring_clk) begin
        if (!ring_in_rst_n || !ring_in_valid) begin
            byte_index <= 3'd0;
        end else if (byte_index != 3'd7) begin
            byte_index <= byte_index + 3'd1;
        end
    end

    // Frame fields
    reg        frame_read;
    reg [2:0]  frame_node;
    reg [11:0] frame_addr;
    reg [31:0] frame_data;

    always @(posedge ring_clk) begin
        if (ring_in_valid) begin
            case (byte_index)
                3'd0: {frame_read, frame_node, frame_addr[11:8]} <= ring_in_data;
                3'd1: frame_addr[7:0] <= ring_in_data;
                3'd2: frame_data[7:0] <= ring_in_data;
                3'd3: frame_data[15:8] <= ring_in_data;
                3'd4: frame_data[23:16] <= ring_in_data;
                3'd5: frame_data[31:24] <= ring_in_data;
                default: ;
            endcase
        end
    end

    // Target and guard
    wire to_node = frame_node == node_id;
    wire to_tiles = TILE != 0 && frame_node == ALL_TILES && !frame_read;
    wire core_register = frame_addr <= 12'h006;
    wire table_register = frame_addr >= 12'h100 && frame_addr <= 12'h3FF;
    // Table reads share the pipelines' lookup ports, so a busy tile refuses
    // them as it refuses every guarded write.
    wire guarded = table_register || (core_register && !frame_read);
    wire blocked = TILE != 0 && guarded && busy_ring;

    // Crossing state
    reg        request;
    reg        hold_write;
    reg [11:0] hold_addr;
    reg [31:0] hold_data;
    reg [31:0] read_result;
    wire       ring_clear = !ring_in_rst_n || !core_rst_ring_n;

    // Take decision
    wire holding_free = !request && !ack_ring;
    wire read_done = !request || hold_write;
    wire can_take = (to_node || to_tiles) && core_rst_ring_n && !blocked;

    // A read decides at byte 2, before its data bytes leave, and needs only
    // the previous read to be complete there, so that it may follow a write
    // at line rate. Byte 6 then asks for a free holding register. A reset
    // between the two clears read_insert, so a frame with its accept bit set
    // always carries the read result unchanged in bytes 2 to 5.
    reg  read_insert;
    wire read_start = ring_in_valid && byte_index == 3'd2 && frame_read && read_done && can_take;

    always @(posedge ring_clk) begin
        if (ring_clear) begin
            read_insert <= 1'b0;
        end else if (ring_in_valid && byte_index == 3'd2) begin
            read_insert <= read_start;
        end
    end

    // A write that already carries this node's accept bit was taken on an
    // earlier pass, so it goes on unchanged. Taking a resent all-tiles write
    // again would reload a PRNG state that has moved on since.
    wire last_byte = ring_in_valid && byte_index == 3'd6;
    wire taken_before = ring_in_data[node_id];
    wire take_write = last_byte && !frame_read && !taken_before && holding_free && can_take;
    wire take_read = last_byte && read_insert && holding_free && can_take;
    wire take = take_write || take_read;

    // Outgoing byte
    reg  [7:0] result_byte;
    wire       insert = read_start || (read_insert && byte_index >= 3'd3 && byte_index <= 3'd5);

    always @(*) begin
        case (byte_index)
            3'd3: result_byte = read_result[15:8];
            3'd4: result_byte = read_result[23:16];
            3'd5: result_byte = read_result[31:24];
            default: result_byte = read_result[7:0];
        endcase
    end

    wire [7:0] accept_bit = take ? 8'd1 << node_id : 8'd0;
    wire [7:0] out_byte = (insert ? result_byte : ring_in_data) | accept_bit;

    // Ring stage
    reg       out_valid;
    reg [7:0] out_data;
    reg       out_rst_n;

    always @(posedge ring_clk) begin
        out_valid <= ring_in_valid && ring_in_rst_n;
        out_data <= out_byte;
        out_rst_n <= ring_in_rst_n;
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;
    assign ring_out_rst_n = out_rst_n;

    // The holding register has no reset, so that a late sample in the clk
    // domain still sees the access that was taken and never reset data
    always @(posedge ring_clk) begin
        if (take) begin
            hold_write <= !frame_read;
            hold_addr <= frame_addr;
            hold_data <= frame_data;
        end
    end

    // Request level and read result
    always @(posedge ring_clk) begin
        if (ring_clear) begin
            request <= 1'b0;
        end else if (take) begin
            request <= 1'b1;
        end else if (ack_ring) begin
            request <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_clear) begin
            read_result <= 32'd0;
        end else if (request && ack_ring && !hold_write) begin
            read_result <= core_read_data;
        end
    end

    // Core end of the crossing
    dsg_ring_core_port u_core_port (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .ring_rst_n  (out_rst_n),
        .request     (request),
        .hold_write  (hold_write),
        .hold_addr   (hold_addr),
        .hold_data   (hold_data),
        .acknowledge (acknowledge),
        .read_data   (core_read_data),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata)
    );

endmodule
