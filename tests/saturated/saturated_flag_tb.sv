// Unit bench of the tile register block's saturation flag (STATUS bit 3)
`timescale 1ns/1ps

module saturated_flag_tb;

    localparam [11:0] FLOOR = 12'h003;
    localparam [11:0] STATUS = 12'h007;
    localparam [11:0] UNUSED = 12'h807;
    localparam integer ACK_TIMEOUT = 16;
    localparam integer ERROR_PRINT_LIMIT = 20;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         busy = 1'b0;
    reg         tile_done = 1'b0;
    reg         bank_busy = 1'b0;
    // Unknown until reset has acted, so that reset must mask it
    reg         add_clamped = 1'bx;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [23:0] power_floor;

    dsg_tile_regs #(
        .PIPES (2)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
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
        .last_column    (),
        .last_row       (),
        .delay_origin   (),
        .delay_shift    (),
        .doppler_origin (),
        .doppler_shift  (),
        .power_floor    (power_floor),
        .slope_select   (),
        .slope_clamp    (),
        .seed_load      (),
        .seed_value     (),
        .weight_write   (),
        .weight_index   (),
        .weight_data    (),
        .weight_read    (),
        .weight_rdata   (8'd0),
        .slope_access   (),
        .slope_write    (),
        .slope_address  (),
        .slope_wdata    (),
        .slope_rdata0   (32'd0),
        .slope_rdata1   (32'd0)
    );

    always #0.4445 clk = ~clk;

    integer errors = 0;
    integer checks = 0;
    integer reads = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= ERROR_PRINT_LIMIT)
            $display("ERROR at %0.3f ns: %0s", $realtime, message);
    endtask

    // Requests
    // Inputs change on the falling edge, so every rising edge samples settled
    // values. Each task starts and ends just after a falling edge, and a
    // request is a one-cycle pulse, as the ring node gives it.
    task automatic wait_ack(input string what);
        integer waited;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (reg_ack !== 1'b1)
            fail($sformatf("%0s: no acknowledge within %0d cycles", what, ACK_TIMEOUT));
    endtask

    task automatic write_register(input [11:0] address, input [31:0] data);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        @(negedge clk);
        reg_req = 1'b0;
        wait_ack($sformatf("write %03h", address));
        @(negedge clk);
    endtask

    // Reads carry all ones as data, since a read must never clear the flag.
    task automatic read_status(output [31:0] value);
        reads = reads + 1;
        {bank_busy, tile_done, busy} = reads[2:0];
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = STATUS;
        reg_wdata = 32'hFFFFFFFF;
        @(negedge clk);
        reg_req = 1'b0;
        wait_ack("read STATUS");
        value = reg_rdata;
        @(negedge clk);
    endtask

    task automatic expect_flag(input expected, input string what);
        logic [31:0] value;
        read_status(value);
        checks = checks + 1;
        if ($isunknown(value))
            fail($sformatf("%0s: STATUS reads %b", what, value));
        else if (value[31:4] != 28'd0 || value[3] !== expected || value[2:0] != reads[2:0])
            fail($sformatf("%0s: STATUS reads %08h, expected bit 3 at %0d, bits 2:0 at %03b and bits 31:4 at 0",
                           what, value, expected, reads[2:0]));
    endtask

    task automatic clamp_pulse();
        add_clamped = 1'b1;
        @(negedge clk);
        add_clamped = 1'b0;
    endtask

    // Edge on which a write takes effect, counted from the edge that takes
    // the request (0), measured on the power floor register
    integer perform_edge = -1;

    task automatic measure_perform_edge();
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = FLOOR;
        reg_wdata = 32'h00A5C3E1;
        for (int edge_number = 0; edge_number < 6; edge_number++) begin
            @(negedge clk);
            reg_req = 1'b0;
            if (perform_edge < 0 && power_floor === 24'hA5C3E1)
                perform_edge = edge_number;
        end
        if (perform_edge < 0)
            fail("a FLOOR write never took effect");
        write_register(FLOOR, 32'd0);
    endtask

    // A clear of the flag with add_clamped high for the one edge at offset
    // from the edge on which the clear takes effect
    task automatic clear_against_clamp(input integer offset, input start_set);
        logic acknowledged;
        if (start_set) begin
            clamp_pulse();
            expect_flag(1'b1, "clamp before the race");
        end else begin
            expect_flag(1'b0, "flag clear before the race");
        end
        acknowledged = 1'b0;
        for (int edge_number = -3; edge_number < 6; edge_number++) begin
            reg_req = edge_number == 0;
            reg_write = 1'b1;
            reg_addr = STATUS;
            reg_wdata = 32'h00000008;
            add_clamped = edge_number == perform_edge + offset;
            @(negedge clk);
            acknowledged = acknowledged | reg_ack === 1'b1;
        end
        reg_req = 1'b0;
        add_clamped = 1'b0;
        if (!acknowledged)
            fail("clear against a clamp: no acknowledge");
        expect_flag(offset >= 0, $sformatf("clamp %0d cycles from the clear, flag %0s before",
                                           offset, start_set ? "set" : "clear"));
        if (offset >= 0) begin
            write_register(STATUS, 32'h00000008);
            expect_flag(1'b0, "clear after the race");
        end
    endtask

    // Core reset, with add_clamped held at clamp in every cycle of it
    task automatic core_reset(input integer length, input clamp);
        rst_n = 1'b0;
        add_clamped = clamp;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        add_clamped = 1'b0;
    endtask

    initial begin
        // Power-up: every register starts unknown
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        add_clamped = 1'b0;
        expect_flag(1'b0, "first read after power-up reset");
        measure_perform_edge();
        $display("writes take effect on edge %0d after the request", perform_edge);

        // Set, held, and writes that leave it
        expect_flag(1'b0, "no clamp yet");
        clamp_pulse();
        expect_flag(1'b1, "after one clamp");
        repeat (50) @(negedge clk);
        expect_flag(1'b1, "50 cycles after the clamp");
        write_register(STATUS, 32'h00000000);
        expect_flag(1'b1, "after a STATUS write of 0");
        write_register(STATUS, 32'hFFFFFFF7);
        expect_flag(1'b1, "after a STATUS write of all ones but bit 3");
        write_register(FLOOR, 32'h00000008);
        expect_flag(1'b1, "after a FLOOR write with bit 3 set");
        write_register(FLOOR, 32'd0);
        write_register(UNUSED, 32'hFFFFFFFF);
        expect_flag(1'b1, "after a write to an unused address");

        // Clear without a clamp
        write_register(STATUS, 32'h00000008);
        expect_flag(1'b0, "after a STATUS write of 8");
        write_register(STATUS, 32'hFFFFFFFF);
        expect_flag(1'b0, "after a second clear");
        repeat (20) @(negedge clk);
        expect_flag(1'b0, "20 cycles after the clear");

        // Clamp against clear, from either state of the flag
        for (int offset = -2; offset <= 2; offset++) begin
            clear_against_clamp(offset, 1'b1);
            clear_against_clamp(offset, 1'b0);
        end

        // Reset wins over a clamp in every cycle of it
        clamp_pulse();
        expect_flag(1'b1, "before a reset with clamps");
        core_reset(3, 1'b1);
        expect_flag(1'b0, "first read after a reset with clamps");
        clamp_pulse();
        expect_flag(1'b1, "clamp after that reset");
        core_reset(1, 1'b1);
        expect_flag(1'b0, "first read after a one-cycle reset with a clamp");
        clamp_pulse();
        core_reset(3, 1'bx);
        expect_flag(1'b0, "first read after a reset with add_clamped unknown");
        core_reset(2, 1'b0);
        clamp_pulse();
        expect_flag(1'b1, "clamp in the first cycle after reset");

        $display("%0d STATUS checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("SATURATED UNIT PASS");
        end else begin
            $display("SATURATED UNIT FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("SATURATED UNIT FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
