// Weight table reads against a busy tile with one facet pipeline
`timescale 1ns/1ps

module weight_read_tb;

  localparam int TRIALS = 3;
  localparam int BUSY_READS = 6;
  localparam int READ_DELAY = 100;
  localparam int FACETS = 16 * 64;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int RING_TIMEOUT = 40;
  localparam int ATTEMPT_LIMIT = 2000;

  // tile 0 is node 1 on the ring
  localparam logic [2:0] NODE = 3'd1;

  localparam logic [11:0] GRID = 12'h000;
  localparam logic [11:0] DELAY_BIN = 12'h001;
  localparam logic [11:0] DOPPLER_BIN = 12'h002;
  localparam logic [11:0] FLOOR = 12'h003;
  localparam logic [11:0] SLOPE_SHIFT = 12'h004;
  localparam logic [11:0] SEED0 = 12'h005;
  localparam logic [11:0] STATUS = 12'h007;
  localparam logic [11:0] WEIGHT_BASE = 12'h100;
  localparam logic [11:0] SLOPE0_BASE = 12'h200;

  localparam logic [31:0] GRID_VALUE = 32'h00003F3F;
  localparam int SHIFT_VALUE = 12;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bcast_valid = 1'b0;
  logic [63:0] bcast_data = '0;
  logic bcast_ready;
  logic contrib_valid;
  logic [34:0] contrib_data;
  logic [3:0] contrib_credit = '0;
  logic drain_start = 1'b0;
  logic drain_valid;
  logic [31:0] drain_data;
  logic tile_done;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic ring_out_rst_n;
  logic [3:0] scan_out;

  dsg_tile #(
    .PIPES(1)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .tile_id(2'd0),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .bcast_ready(bcast_ready),
    .contrib_valid(contrib_valid),
    .contrib_data(contrib_data),
    .contrib_credit(contrib_credit),
    .bank_valid(1'b0),
    .bank_data(35'd0),
    .drain_start(drain_start),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .tile_done(tile_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_rst_n(ring_rst_n),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_rst_n(ring_out_rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks

  real clk_period_ns = 0.8;
  int clk_low_ps;
  int clk_high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_low_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) / 2;
    clk_high_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) - clk_low_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #1.337ns;
    forever begin
      ring_clk = 1'b1;
      #2.0ns;
      ring_clk = 1'b0;
      #2.0ns;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no end after %0d clk cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // Reference arithmetic
  // The tile's copy of its registers, as written over the ring

  logic [7:0] weights [0:63];
  logic [31:0] slopes [0:255];
  logic [31:0] prng_state;

  typedef struct {
    logic signed [15:0] dl0, dlx, dly, dlq;
    logic signed [15:0] dp0, dpx, dpy, dpq;
    logic signed [15:0] rx0, rxx, ry0, ryy;
    logic signed [15:0] g0, gx, gy;
  } descriptor_t;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Outstanding contributions, counted by {bin, power}, since the merge's
  // order across banks is free
  int expected [logic [34:0]];
  int expected_left = 0;
  int received = 0;

  // Tile 0 takes rows 0, 4, ... 60, and its start pair is 0. With one
  // pipeline, columns 2i and 2i+1 follow each other on one PRNG state.
  // DELAY_BIN and DOPPLER_BIN are zero and FLOOR is 0, so every facet on the
  // map survives.
  task automatic expect_descriptor(input descriptor_t d);
    int delay;
    int doppler;
    int delay_bin;
    int doppler_bin;
    int q;
    int slope_x;
    int slope_y;
    int diff_x;
    int diff_y;
    int qx;
    int qy;
    int gain;
    int power;
    logic [10:0] bin;
    for (int y = 0; y < 64; y += 4) begin
      for (int x = 0; x < 64; x++) begin
        prng_state = xorshift(prng_state);
        q = x * x + y * y;
        delay = (int'(d.dl0) <<< 8) + ((int'(d.dlx) * x + int'(d.dly) * y) <<< 6) + int'(d.dlq) * q;
        doppler = (int'(d.dp0) <<< 8) + ((int'(d.dpx) * x + int'(d.dpy) * y) <<< 6) + int'(d.dpq) * q;
        delay_bin = delay >>> 16;
        doppler_bin = doppler >>> 16;
        if (delay_bin < 0 || delay_bin > 127 || doppler_bin < 0 || doppler_bin > 15)
          continue;
        slope_x = int'($signed(slopes[prng_state[7:0]][15:0]));
        slope_y = int'($signed(slopes[prng_state[7:0]][31:16]));
        diff_x = (slope_x <<< 6) - ((int'(d.rx0) <<< 6) + int'(d.rxx) * x);
        diff_y = (slope_y <<< 6) - ((int'(d.ry0) <<< 6) + int'(d.ryy) * y);
        qx = (diff_x < 0 ? -diff_x : diff_x) >> SHIFT_VALUE;
        qy = (diff_y < 0 ? -diff_y : diff_y) >> SHIFT_VALUE;
        qx = qx > 7 ? 7 : qx;
        qy = qy > 7 ? 7 : qy;
        gain = ((int'(d.g0) <<< 4) + int'(d.gx) * x + int'(d.gy) * y) >>> 4;
        gain = gain < 0 ? 0 : (gain > 65535 ? 65535 : gain);
        power = gain * int'(weights[qy * 8 + qx]);
        bin = {delay_bin[6:0], doppler_bin[3:0]};
        if (expected.exists({bin, power[23:0]}))
          expected[{bin, power[23:0]}]++;
        else
          expected[{bin, power[23:0]}] = 1;
        expected_left++;
      end
    end
  endtask

  // contribution spoke

  function automatic logic [1:0] owning_bank(input logic [10:0] bin);
    return 2'((bin[1:0] + 3 * bin[2] + 2 * bin[3] + 2 * bin[4] + bin[7]) % 4);
  endfunction

  logic checking = 1'b0;

  // Every contribution is taken at once, so its credit goes back in the
  // next cycle, as from an idle crossbar.
  always @(posedge clk) begin
    logic [3:0] pulse;
    pulse = '0;
    if (checking) begin
      if ($isunknown(contrib_valid)) begin
        fail("contrib_valid is unknown");
      end else if (contrib_valid) begin
        pulse[owning_bank(contrib_data[34:24])] = 1'b1;
        received++;
        if (expected.exists(contrib_data) && expected[contrib_data] > 0) begin
          expected[contrib_data]--;
          expected_left--;
        end else begin
          fail($sformatf("contribution bin %0d power 0x%06h was not expected",
                         contrib_data[34:24], contrib_data[23:0]));
        end
      end
    end
    contrib_credit <= pulse;
  end

  // ring master

  logic [7:0] returned [0:6];
  int returned_length = 0;
  int frames_back = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (returned_length < 7)
        returned[returned_length] = ring_out_data;
      returned_length++;
      if (returned_length == 7)
        frames_back++;
    end else begin
      returned_length = 0;
    end
  end

  // The tasks change the tile's inputs on falling edges, so that every
  // rising edge samples settled values in either simulator.

  // One frame, sent once. Gives the accept bit of the node and bytes 2 to 5
  // as they came back.
  task automatic ring_frame(input logic read, input logic [11:0] address, input logic [31:0] data,
                            output logic accepted, output logic [31:0] data_back);
    logic [7:0] frame [0:6];
    int sent_before;
    int waited;
    frame[0] = {read, NODE, address[11:8]};
    frame[1] = address[7:0];
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    frame[6] = 8'h00;
    sent_before = frames_back;
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = random32()[7:0];
    waited = 0;
    while (frames_back == sent_before && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (frames_back == sent_before) begin
      fail($sformatf("ring frame to address %03h never came back", address));
      accepted = 1'b0;
      data_back = 'x;
      return;
    end
    if (returned[0] !== frame[0] || returned[1] !== frame[1])
      fail($sformatf("ring frame header changed on the ring: %02h %02h", returned[0], returned[1]));
    accepted = returned[6][NODE];
    data_back = {returned[5], returned[4], returned[3], returned[2]};
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    logic accepted;
    logic [31:0] data_back;
    for (int attempt = 0; attempt < ATTEMPT_LIMIT; attempt++) begin
      ring_frame(1'b0, address, data, accepted, data_back);
      if (accepted)
        return;
    end
    fail($sformatf("ring write to address %03h never taken", address));
  endtask

  // A read gives the data of the read that the node took before it.
  task automatic ring_read(input logic [11:0] address, output logic [31:0] previous);
    logic accepted;
    for (int attempt = 0; attempt < ATTEMPT_LIMIT; attempt++) begin
      ring_frame(1'b1, address, 32'd0, accepted, previous);
      if (accepted)
        return;
    end
    fail($sformatf("ring read of address %03h never taken", address));
    previous = 'x;
  endtask

  // descriptors

  task automatic broadcast(input descriptor_t d);
    logic [63:0] beats [0:3];
    beats[0] = {d.dlq, d.dly, d.dlx, d.dl0};
    beats[1] = {d.dpq, d.dpy, d.dpx, d.dp0};
    beats[2] = {d.ryy, d.ry0, d.rxx, d.rx0};
    beats[3] = {15'd0, 1'b1, d.gy, d.gx, d.g0};
    @(negedge clk);
    while (bcast_ready !== 1'b1)
      @(negedge clk);
    for (int beat = 0; beat < 4; beat++) begin
      bcast_valid = 1'b1;
      bcast_data = beats[beat];
      @(negedge clk);
    end
    bcast_valid = 1'b0;
    bcast_data = '0;
  endtask

  task automatic drain();
    int beats;
    @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    beats = 0;
    while (beats < 512 && cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
      if (drain_valid === 1'b1)
        beats++;
    end
  endtask

  // trials

  task automatic trial(input int number);
    descriptor_t d;
    logic accepted;
    logic [31:0] data;
    logic [11:0] targets [0:BUSY_READS-1];
    logic [31:0] status;
    int left_after_reads;

    for (int index = 0; index < 64; index++) begin
      weights[index] = random32()[7:0];
      ring_write(WEIGHT_BASE + 12'(index), {24'd0, weights[index]});
    end
    prng_state = random32() | 32'd1;
    ring_write(SEED0, prng_state);

    // Two reads of GRID leave its value as the node's read result.
    ring_read(GRID, data);
    ring_read(GRID, data);

    // delay bin x + y, Doppler bin about x / 5
    d = '{default: 16'sd0};
    d.dlx = 16'sd1024;
    d.dly = 16'sd1024;
    d.dpx = 16'sd205;
    d.rx0 = 16'(int'(random32() % 601) - 300);
    d.ry0 = 16'(int'(random32() % 601) - 300);
    d.g0 = 16'(1000 + int'(random32() % 29001));
    expect_descriptor(d);
    if (expected_left != FACETS)
      fail($sformatf("trial %0d: %0d facets expected to survive, not %0d", number, expected_left, FACETS));

    broadcast(d);
    repeat (READ_DELAY) @(posedge clk);
    for (int read = 0; read < BUSY_READS; read++) begin
      targets[read] = WEIGHT_BASE + 12'(random32() % 64);
      ring_frame(1'b1, targets[read], 32'd0, accepted, data);
      if (accepted !== 1'b0)
        fail($sformatf("trial %0d: weight read of %03h taken while the tile was busy", number, targets[read]));
    end
    left_after_reads = expected_left;
    if (left_after_reads == 0 || tile_done !== 1'b0)
      fail($sformatf("trial %0d: the tile finished before the last weight read", number));

    while (tile_done !== 1'b1 && cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (received != FACETS || expected_left != 0)
      fail($sformatf("trial %0d: %0d contributions received, %0d expected ones missing",
                     number, received, expected_left));
    foreach (expected[key])
      if (expected[key] > 0)
        fail($sformatf("contribution bin %0d power 0x%06h never came (%0d times)",
                       key[34:24], key[23:0], expected[key]));
    $display("trial %0d: %0d contributions checked, %0d still due after the weight reads",
             number, received, left_after_reads);

    // With the tile idle, the first read brings GRID, since no refused read
    // replaced it, and each read after brings the weight entry before it.
    ring_read(targets[0], data);
    if (data !== GRID_VALUE)
      fail($sformatf("trial %0d: the first read after the busy stretch brought %08h, expected GRID %08h",
                     number, data, GRID_VALUE));
    for (int read = 1; read <= BUSY_READS; read++) begin
      ring_read(read < BUSY_READS ? targets[read] : STATUS, data);
      if (data !== {24'd0, weights[targets[read - 1][5:0]]})
        fail($sformatf("trial %0d: weight read of %03h brought %08h, expected %08h",
                       number, targets[read - 1], data, weights[targets[read - 1][5:0]]));
    end
    ring_read(GRID, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("trial %0d: STATUS reads %08h after the period, expected busy clear and tile_done set",
                     number, status));

    drain();
    expected.delete();
    received = 0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state ^= seed;
    end

    // power-up reset of both domains
    #40ns;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;

    // bank clear after reset, as the top gives it
    drain();

    ring_write(GRID, GRID_VALUE);
    ring_write(DELAY_BIN, 32'd0);
    ring_write(DOPPLER_BIN, 32'd0);
    ring_write(FLOOR, 32'd0);
    ring_write(SLOPE_SHIFT, SHIFT_VALUE);
    for (int index = 0; index < 256; index++) begin
      slopes[index] = {16'(int'(random32() % 1001) - 500), 16'(int'(random32() % 1001) - 500)};
      ring_write(SLOPE0_BASE + 12'(index), slopes[index]);
    end

    for (int number = 0; number < TRIALS; number++)
      trial(number);
    finish_bench();
  end

endmodule
