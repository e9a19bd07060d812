// Descriptor and map handshakes of dsg_top across a core reset in mid-traffic
`timescale 1ns/1ps

module dsg_reset_ports_tb;

  localparam int REPEATS = 8;
  localparam int RESET_PS = 24000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int HOLD_PS = 20;

  // The internal core reset follows rst_n by four clk edges each way, and
  // desc_ready stays low for two more cycles after it ends.
  localparam int FOLLOW_EDGES = 4;
  localparam int READY_HELD_CYCLES = 2;

  // After a core reset the banks are cleared (512 cycles) before the first
  // descriptor is broadcast, and a map leaves only after its own drain of
  // another 512 cycles.
  localparam int NO_MAP_CYCLES = 1024;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic desc_ready;
  logic map_valid;
  logic [127:0] map_data;
  logic map_last;
  logic map_ready = 1'b0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [19:0] scan_out;

  dsg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .map_valid(map_valid),
    .map_data(map_data),
    .map_last(map_last),
    .map_ready(map_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(20'd0),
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
    if (errors <= 20)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // clocks

  real clk_period_ns = 0.8;
  int clk_period_ps;
  int clk_low_ps;
  int clk_high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps / 2;
    clk_high_ps = clk_period_ps - clk_low_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // A nonzero ring_delay_ps stretches one low phase of ring_clk once, which
  // moves its phase against clk for the next reset.
  int ring_delay_ps = 0;

  initial begin
    #1.337ns;
    forever begin
      ring_clk = 1'b1;
      #2.0ns;
      ring_clk = 1'b0;
      #2.0ns;
      if (ring_delay_ps > 0) begin
        #(ring_delay_ps * 1ps);
        ring_delay_ps = 0;
      end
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

  // Link drivers
  // tick() samples the ports in the low half of the clk cycle, counts the
  // beats that the next rising edge takes, and drives the next cycle HOLD_PS
  // after that edge. Sampling and driving stay off the rising edge because
  // the simulators order a process woken by it differently against the
  // design's registers.
  logic offering = 1'b0;
  logic last_descriptor = 1'b0;
  int beat = 0;
  int descriptor_beats = 0;
  int map_beats = 0;
  logic ready_seen;
  logic valid_seen;
  logic offered_seen;
  logic map_ready_seen;
  realtime edge_time;

  // The reset GRID is one facet, so a descriptor with period_end (beat 3,
  // bit 48) set and all else zero ends a period. dl0 of -1 puts the facet in
  // delay bin -1, so it is dropped. The slope tables are never written here,
  // and a four-state simulator would otherwise carry their unknown entries
  // into the facet's power.
  function automatic logic [63:0] beat_value(input int index);
    case (index)
      0: return 64'h0000_0000_0000_FFFF;
      3: return 64'h0001_0000_0000_0000;
      default: return 64'd0;
    endcase
  endfunction

  task automatic tick();
    if (clk)
      @(negedge clk);
    ready_seen = desc_ready;
    valid_seen = map_valid;
    offered_seen = desc_valid;
    map_ready_seen = map_ready;
    if (offered_seen && ready_seen === 1'b1) begin
      descriptor_beats++;
      beat = (beat + 1) % 4;
      if (beat == 0 && last_descriptor)
        offering = 1'b0;
    end
    if (valid_seen === 1'b1 && map_ready_seen)
      map_beats++;
    @(posedge clk);
    edge_time = $realtime;
    #(HOLD_PS * 1ps);
    desc_valid = offering;
    desc_data = beat_value(beat);
  endtask

  function automatic void expect_ports(input string edge_name, input logic ready, input logic valid);
    if (ready_seen !== ready)
      fail($sformatf("%s: desc_ready is %b, expected %b", edge_name, ready_seen, ready));
    if (valid_seen !== valid)
      fail($sformatf("%s: map_valid is %b, expected %b", edge_name, valid_seen, valid));
  endfunction

  // A map that has drained waits on the map link with map_ready low.
  task automatic wait_for_map(input int reset_end_cycle);
    map_ready = 1'b0;
    while (valid_seen !== 1'b1) begin
      tick();
      if (valid_seen === 1'b1 && cycle - reset_end_cycle <= NO_MAP_CYCLES)
        fail($sformatf("map_valid rose %0d cycles after the core reset ended", cycle - reset_end_cycle));
    end
    repeat (3) tick();
    if (valid_seen !== 1'b1)
      fail("map_valid fell while map_ready was low");
  endtask

  // One core reset
  // rst_n falls at fall_fraction of the cycle after edge 0 and rises at
  // rise_fraction of a cycle, after at least RESET_PS. Both fractions stay
  // clear of the edges.
  // map_ready rises after edge map_edge, so with map_edge 3 the waiting map
  // beat leaves on edge 4, the last before the internal reset.
  task automatic reset_in_traffic(input int lead_cycles, input int map_edge, input real fall_fraction,
                                  input real rise_fraction);
    int fall_ps;
    int low_ps;
    int after_fall;
    int after_rise;
    int reset_end_cycle;
    string edge_name;

    offering = 1'b1;
    last_descriptor = 1'b0;
    repeat (lead_cycles) tick();

    tick();
    expect_ports("edge before rst_n falls", 1'b1, 1'b1);
    if (offered_seen !== 1'b1 || map_ready_seen !== 1'b0)
      fail("desc_valid or map_ready is not as set up before the reset");
    fall_ps = $rtoi(fall_fraction * clk_period_ps);
    low_ps = $rtoi(rise_fraction * clk_period_ps) - (fall_ps + RESET_PS) % clk_period_ps;
    if (low_ps < 0)
      low_ps += clk_period_ps;
    low_ps += RESET_PS;
    #(edge_time + fall_ps * 1ps - $realtime);
    rst_n = 1'b0;
    fork
      begin
        #(low_ps * 1ps);
        rst_n = 1'b1;
      end
    join_none

    // Until the internal reset asserts, the map is held and beats flow.
    for (after_fall = 1; after_fall <= FOLLOW_EDGES; after_fall++) begin
      tick();
      expect_ports($sformatf("edge %0d after rst_n fell", after_fall), 1'b1, 1'b1);
      if (after_fall == map_edge)
        map_ready = 1'b1;
    end
    after_fall = FOLLOW_EDGES;

    // Internal reset asserted: neither port may take a transfer. The reset
    // drops the open descriptor, so beat 0 is offered again throughout.
    after_rise = 0;
    while (after_rise < FOLLOW_EDGES + READY_HELD_CYCLES) begin
      beat = 0;
      desc_data = beat_value(beat);
      tick();
      after_fall++;
      if (rst_n)
        after_rise++;
      if (after_rise == 0)
        edge_name = $sformatf("edge %0d after rst_n fell", after_fall);
      else
        edge_name = $sformatf("edge %0d after rst_n rose", after_rise);
      expect_ports(edge_name, 1'b0, 1'b0);
      if (offered_seen && ready_seen !== 1'b0)
        fail($sformatf("%s: descriptor beat taken", edge_name));
      if (map_ready_seen && valid_seen !== 1'b0)
        fail($sformatf("%s: map beat taken", edge_name));
      if (after_rise == FOLLOW_EDGES)
        reset_end_cycle = cycle;
    end

    // First access after the reset, then the new map must not come early.
    tick();
    expect_ports($sformatf("edge %0d after rst_n rose", FOLLOW_EDGES + READY_HELD_CYCLES + 1), 1'b1, 1'b0);
    if (offered_seen !== 1'b1)
      fail("no descriptor beat offered at the first edge after the reset");
    last_descriptor = 1'b1;
    $display("rst_n fell at %0.2f and rose at %0.2f of a clk cycle, low for %0d ps over %0d clk edges",
             fall_fraction, rise_fraction, low_ps, after_fall - after_rise);
    wait_for_map(reset_end_cycle);
  endtask

  // rst_n fall and rise as fractions of the clk cycle, and the stretch of
  // ring_clk before each reset
  real fall_at [0:REPEATS-1] = '{0.50, 0.10, 0.90, 0.30, 0.75, 0.20, 0.60, 0.40};
  real rise_at [0:REPEATS-1] = '{0.50, 0.10, 0.90, 0.75, 0.20, 0.60, 0.35, 0.90};
  int ring_shift_ps [0:REPEATS-1] = '{0, 700, 1300, 2100, 500, 1900, 3100, 2700};

  initial begin
    int descriptor_before;
    int map_before;
    int map_edge;
    $timeformat(-9, 3, " ns", 0);

    // power-up reset of both domains
    #40ns;
    @(posedge ring_clk);
    #(HOLD_PS * 1ps);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(clk_low_ps * 1ps);
    rst_n = 1'b1;

    // one descriptor that ends a period, so that a map comes to wait
    offering = 1'b1;
    last_descriptor = 1'b1;
    wait_for_map(cycle);

    for (int index = 0; index < REPEATS; index++) begin
      ring_delay_ps = ring_shift_ps[index];
      repeat (12) tick();
      descriptor_before = descriptor_beats;
      map_before = map_beats;
      map_edge = FOLLOW_EDGES - index % 2;
      reset_in_traffic(1 + (3 * index) % 7, map_edge, fall_at[index], rise_at[index]);
      if (descriptor_beats - descriptor_before < 4)
        fail($sformatf("reset %0d: only %0d descriptor beats taken around it", index, descriptor_beats - descriptor_before));
      if (map_beats - map_before != FOLLOW_EDGES - map_edge)
        fail($sformatf("reset %0d: %0d map beats taken around it, expected %0d",
                       index, map_beats - map_before, FOLLOW_EDGES - map_edge));
    end

    $display("%0d resets at clk period %0d ps, %0d descriptor beats and %0d map beats taken",
             REPEATS, clk_period_ps, descriptor_beats, map_beats);
    finish_bench();
  end

endmodule
