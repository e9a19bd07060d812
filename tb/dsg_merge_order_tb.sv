// Round-robin order of one tile's contribution spoke, seen at the tile's ports
`timescale 1ns/1ps

module dsg_merge_order_tb;

  localparam int CREDITS = 4;
  localparam int HELD_PER_BANK = 8;
  localparam int PER_BANK = CREDITS + HELD_PER_BANK;
  localparam int DESCRIPTORS = 4 * PER_BANK;
  localparam int DELAY_BIN = 21;

  // The merge serves the banks in turn from the one after the last sent, so
  // a bank that holds a survivor and a credit sees at most one send to each
  // of the other three banks before its own.
  localparam int PASSED_OVER_LIMIT = 3;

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
  logic drain_valid;
  logic [31:0] drain_data;
  logic tile_done;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic ring_out_rst_n;
  logic [3:0] scan_out;

  dsg_tile dut (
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
    .drain_start(1'b0),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .tile_done(tile_done),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_in_rst_n(ring_rst_n),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_rst_n(ring_out_rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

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

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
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
    if (cycle > 20000) begin
      fail("watchdog: no end after 20000 clk cycles");
      finish_bench();
    end
  end

  function automatic int owning_bank(input logic [10:0] bin);
    return (bin[1:0] + 3 * bin[2] + 2 * bin[3] + 2 * bin[4] + bin[7]) % 4;
  endfunction

  // Crossbar side of the credit loop. While the returns are held, every send
  // is owed a credit. Once they are open, each bank gets back one owed credit
  // per cycle.
  logic returns_open = 1'b0;
  int owed [0:3] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    logic [3:0] pulse;
    pulse = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (returns_open && owed[bank] > 0) begin
        pulse[bank] = 1'b1;
        owed[bank]--;
      end
      if (rst_n && contrib_valid === 1'b1 && owning_bank(contrib_data[34:24]) == bank)
        owed[bank]++;
    end
    contrib_credit <= pulse;
  end

  // Spoke monitor
  // contrib_valid shows the merge's choice one cycle late, so the monitor
  // rebuilds each bank's credit and queue for the cycle of that choice. A
  // credit returned in one cycle can be spent in the next. Nothing is counted
  // while rst_n is low, since a random start state can show on the outputs
  // until the reset has acted.
  logic checking = 1'b0;
  int sent [0:3] = '{0, 0, 0, 0};
  int returned [0:3] = '{0, 0, 0, 0};
  int queued [0:3] = '{0, 0, 0, 0};
  int passed_over [0:3] = '{0, 0, 0, 0};
  logic [3:0] credit_before = '0;

  always @(posedge clk) begin
    logic [3:0] waiting;
    int bank_sent;
    bank_sent = rst_n && contrib_valid === 1'b1 ? owning_bank(contrib_data[34:24]) : -1;
    for (int bank = 0; bank < 4; bank++)
      waiting[bank] = queued[bank] > sent[bank] && CREDITS + returned[bank] > sent[bank];

    if (bank_sent >= 0 && sent[bank_sent] >= CREDITS + returned[bank_sent])
      fail($sformatf("contribution for bank %0d sent without a credit", bank_sent));

    if (checking) begin
      if (bank_sent < 0 && waiting != 4'b0000)
        fail($sformatf("no contribution sent while banks %04b held survivors and credits", waiting));
      for (int bank = 0; bank < 4; bank++) begin
        if (!waiting[bank] || bank_sent == bank) begin
          passed_over[bank] = 0;
        end else if (bank_sent >= 0) begin
          passed_over[bank]++;
          if (passed_over[bank] == PASSED_OVER_LIMIT + 1)
            fail($sformatf("bank %0d held a survivor and a credit through %0d sends to other banks",
                           bank, passed_over[bank]));
        end
      end
    end

    if (bank_sent >= 0)
      sent[bank_sent]++;
    for (int bank = 0; bank < 4; bank++)
      if (credit_before[bank])
        returned[bank]++;
    credit_before = contrib_credit;
  end

  // descriptors

  logic ready_before = 1'b0;
  int last_start = -100;

  always @(posedge clk)
    ready_before <= bcast_ready;

  // With the reset GRID of one facet, tile 0 evaluates the facet (0, 0) of
  // each descriptor, whose bin comes from dl0 and dp0 alone. The reset WEIGHT
  // table and FLOOR are zero, so every facet survives with power 0.
  task automatic send_descriptor(input int bank);
    logic [63:0] beats [0:3];
    int doppler;
    doppler = 0;
    while (owning_bank({DELAY_BIN[6:0], doppler[3:0]}) != bank)
      doppler++;
    beats[0] = {48'd0, 16'(DELAY_BIN * 256 + 128)};
    beats[1] = {48'd0, 16'(doppler * 256 + 128)};
    beats[2] = 64'd0;
    beats[3] = 64'd0;
    @(posedge clk);
    while (!ready_before || cycle < last_start + 6)
      @(posedge clk);
    last_start = cycle;
    for (int beat = 0; beat < 4; beat++) begin
      bcast_valid <= 1'b1;
      bcast_data <= beats[beat];
      @(posedge clk);
    end
    bcast_valid <= 1'b0;
    bcast_data <= '0;
  endtask

  initial begin
    int total;
    $timeformat(-9, 3, " ns", 0);

    #40ns;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    #1.1ns;
    rst_n = 1'b1;

    // Credits held: each bank sends its first four survivors, and the other
    // eight wait in its queue.
    for (int index = 0; index < DESCRIPTORS; index++)
      send_descriptor(index % 4);
    repeat (200) @(posedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      queued[bank] = PER_BANK;
      if (sent[bank] != CREDITS)
        fail($sformatf("bank %0d: %0d contributions sent on %0d credits", bank, sent[bank], CREDITS));
    end
    if (tile_done !== 1'b0)
      fail("tile_done is high with no period end");

    // Credits returned, with all four queues holding work
    @(posedge clk);
    checking <= 1'b1;
    returns_open <= 1'b1;
    total = 0;
    while (total < DESCRIPTORS && cycle < 19000) begin
      @(posedge clk);
      total = sent[0] + sent[1] + sent[2] + sent[3];
    end
    repeat (20) @(posedge clk);
    for (int bank = 0; bank < 4; bank++)
      if (sent[bank] != PER_BANK)
        fail($sformatf("bank %0d: %0d contributions, expected %0d", bank, sent[bank], PER_BANK));
    $display("%0d contributions, %0d for each bank", sent[0] + sent[1] + sent[2] + sent[3], PER_BANK);
    finish_bench();
  end

endmodule
