// Self-checking top-level testbench of dsg_top, driven by tests/cases/NAME.hex
`timescale 1ns/1ps

module dsg_tb;

  localparam int PROGRAM_WORDS = 1 << 17;
  // A byte driven on one ring_clk edge enters node 0 on the next and leaves
  // six registers later, so the master samples it seven edges after sending.
  localparam int RING_LATENCY = 7;
  localparam int ERROR_PRINT_LIMIT = 20;

  // program opcodes, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WATCHDOG = 8'h01;
  localparam logic [7:0] OP_WAIT_CLK = 8'h02;
  localparam logic [7:0] OP_WAIT_RING = 8'h03;
  localparam logic [7:0] OP_DESC = 8'h04;
  localparam logic [7:0] OP_DESC_SYNC = 8'h05;
  localparam logic [7:0] OP_DESC_GAPS = 8'h06;
  localparam logic [7:0] OP_RING_WRITE = 8'h07;
  localparam logic [7:0] OP_RING_READ = 8'h08;
  localparam logic [7:0] OP_RING_READ_ALT = 8'h09;
  localparam logic [7:0] OP_RING_ONCE = 8'h0A;
  localparam logic [7:0] OP_RING_SYNC = 8'h0B;
  localparam logic [7:0] OP_RING_GAP = 8'h0C;
  localparam logic [7:0] OP_WAIT_FRAME_SENT = 8'h0D;
  localparam logic [7:0] OP_RESET_BEGIN = 8'h0E;
  localparam logic [7:0] OP_RESET_END = 8'h0F;
  localparam logic [7:0] OP_MAP_EXPECT = 8'h10;
  localparam logic [7:0] OP_MAP_SYNC = 8'h12;
  localparam logic [7:0] OP_MAP_READY = 8'h13;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h14;
  localparam logic [7:0] OP_SURVIVORS = 8'h15;
  localparam logic [7:0] OP_NOTE = 8'h16;
  localparam logic [7:0] OP_RING_CUT = 8'h17;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h18;
  localparam logic [7:0] OP_CLK_PERIOD = 8'h19;

  localparam logic [1:0] FRAME_WRITE = 2'd0;
  localparam logic [1:0] FRAME_READ = 2'd1;
  localparam logic [1:0] FRAME_ONCE = 2'd2;
  localparam logic [1:0] FRAME_CUT = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        read;
    logic [2:0]  node;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  reserved;
    logic [4:0]  need;
    logic [4:0]  got;
    logic [2:0]  length;
    logic        first_done;
    logic        first_check;
    logic [4:0]  first_expect;
    logic [4:0]  first_mask;
    logic        slot_used;
    logic [7:0]  slot;
    logic        read_alt;
    logic        capture;
    logic        dummy;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [31:0] alt_data;
    logic [31:0] send_edge;
  } frame_t;

  // ports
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
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [63:0] program_words [0:PROGRAM_WORDS-1];
  string test_name;
  int errors = 0;
  logic [31:0] random_state = 32'd1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // clocks

  real clk_period_ns = 0.8889;
  int clk_low_ps;
  int clk_high_ps;

  function automatic void set_clk_period(input int period_ps);
    clk_low_ps = period_ps / 2;
    clk_high_ps = period_ps - clk_low_ps;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    set_clk_period($rtoi(clk_period_ns * 1000.0 + 0.5));
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its phase against clk
  // drifts through every position over a run.
  initial begin
    #1.337ns;
    forever begin
      ring_clk = 1'b1;
      #2.0ns;
      ring_clk = 1'b0;
      #2.0ns;
    end
  end

  logic [47:0] clk_count = '0;
  logic [47:0] watchdog_cycles = 48'd100000;
  logic [31:0] ring_edge = '0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1'b1;
    if (clk_count > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d clk cycles", watchdog_cycles));
      finish_bench();
    end
  end

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1'b1;

  // reset state shared by the drivers and monitors

  logic core_in_reset = 1'b1;
  logic [3:0] core_reset_edges = '0;
  logic started = 1'b0;
  logic [31:0] ring_reset_edge = '0;
  logic        ring_reset_seen = 1'b0;
  logic [31:0] ring_reset_cycles = '0;
  logic ring_reset_request = 1'b0;
  logic ring_release_request = 1'b0;
  logic [31:0] ring_release_after = 32'd2;
  logic ring_hold = 1'b0;
  logic core_hold_with_ring = 1'b0;
  realtime core_assert_time = 0.0;

  always @(posedge clk) begin
    if (rst_n)
      core_reset_edges <= '0;
    else if (core_reset_edges != 4'hF)
      core_reset_edges <= core_reset_edges + 1'b1;
  end

  // descriptor link

  logic [63:0] desc_queue [$];
  int desc_gap_pct = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready && rst_n && !core_in_reset && desc_queue.size() > 0)
      void'(desc_queue.pop_front());
    // New beats wait until the internal reset has surely asserted, so that
    // none is taken by logic that is about to be reset.
    if (desc_queue.size() > 0 && (rst_n || core_reset_edges >= 4'd5)
        && (desc_valid || random32() % 100 >= desc_gap_pct)) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[0];
    end else begin
      desc_valid <= 1'b0;
      desc_data <= {random32(), random32()};
    end
  end

  // map link

  int map_ready_mode = 0;
  int map_ready_pct = 100;
  int map_ready_low = 0;
  int map_ready_high = 0;
  int map_ready_count = 0;

  always @(posedge clk) begin
    case (map_ready_mode)
      0: map_ready <= 1'b1;
      1: map_ready <= (random32() % 100) < map_ready_pct;
      2: begin
        if (map_ready_count > 0) begin
          map_ready_count--;
        end else begin
          map_ready <= !map_ready;
          if (map_ready)
            map_ready_count = map_ready_low / 2 + random32() % (map_ready_low + 1);
          else
            map_ready_count = map_ready_high / 2 + random32() % (map_ready_high + 1);
        end
      end
      default: map_ready <= 1'b0;
    endcase
  end

  logic [31:0] expected_bins [0:2047];
  int map_expect_queue [$];
  int map_beat = 0;
  int maps_received = 0;
  logic map_in_progress = 1'b0;
  logic map_cut_allowed = 1'b0;
  logic [47:0] map_last_cycle [0:255];
  logic [1:0] slot_value [0:255];
  logic previous_stall = 1'b0;
  logic [127:0] previous_map_data;
  logic previous_map_last;

  // An expected map is a list of parts. A conditional part counts only when
  // its slot (an outcome seen earlier in the run) has the given value.
  function automatic void load_expected(input int offset);
    int position;
    int parts;
    int count;
    logic [63:0] header;
    logic [63:0] entry;
    logic [32:0] sum;
    for (int index = 0; index < 2048; index++)
      expected_bins[index] = '0;
    parts = int'(program_words[offset][31:0]);
    position = offset + 1;
    for (int part = 0; part < parts; part++) begin
      header = program_words[position];
      count = int'(header[31:0]);
      position++;
      if (header[63] && slot_value[header[47:40]][1] !== 1'b1)
        fail($sformatf("map %0d: slot %0d has no outcome yet", maps_received, header[47:40]));
      if (!header[63] || slot_value[header[47:40]] === {1'b1, header[62]}) begin
        for (int index = 0; index < count; index++) begin
          entry = program_words[position + index];
          sum = {1'b0, expected_bins[entry[42:32]]} + {1'b0, entry[31:0]};
          expected_bins[entry[42:32]] = sum[32] ? 32'hFFFFFFFF : sum[31:0];
        end
      end
      position += count;
    end
  endfunction

  function automatic int map_words(input int offset);
    int position;
    position = offset + 1;
    for (int part = 0; part < int'(program_words[offset][31:0]); part++)
      position += 1 + int'(program_words[position][31:0]);
    return position - offset;
  endfunction

  always @(posedge clk) begin
    if (!started || core_in_reset) begin
      previous_stall <= 1'b0;
    end else begin
      if (previous_stall) begin
        if (map_valid !== 1'b1)
          fail($sformatf("map %0d beat %0d: map_valid fell before the beat was taken", maps_received, map_beat));
        else if (map_data !== previous_map_data || map_last !== previous_map_last)
          fail($sformatf("map %0d beat %0d: map_data changed before the beat was taken", maps_received, map_beat));
      end
      previous_stall <= map_valid === 1'b1 && !map_ready;
      previous_map_data <= map_data;
      previous_map_last <= map_last;
      if (map_valid === 1'b1 && map_ready) begin
        if (map_beat == 0) begin
          if (map_expect_queue.size() == 0) begin
            fail($sformatf("map %0d arrived, none expected", maps_received));
            map_cut_allowed = 1'b1;
          end else begin
            map_cut_allowed = program_words[map_expect_queue[0]][52];
            load_expected(map_expect_queue.pop_front());
          end
          map_in_progress = 1'b1;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (map_data[32 * lane +: 32] !== expected_bins[4 * map_beat + lane])
            fail($sformatf("map %0d bin %0d: got %0d, expected %0d", maps_received, 4 * map_beat + lane,
                           map_data[32 * lane +: 32], expected_bins[4 * map_beat + lane]));
        end
        if (map_last !== (map_beat == 511))
          fail($sformatf("map %0d beat %0d: map_last is %b", maps_received, map_beat, map_last));
        if (map_beat == 511) begin
          map_last_cycle[maps_received[7:0]] = clk_count;
          maps_received++;
          map_beat = 0;
          map_in_progress = 1'b0;
        end else begin
          map_beat++;
        end
      end
    end
  end

  // Reset behaviour of the ports. The internal core reset follows rst_n by
  // four edges, so the checks start on the fifth.
  always @(posedge clk) begin
    if (started && !rst_n && core_reset_edges >= 4'd5) begin
      if (desc_ready !== 1'b0)
        fail("desc_ready is high during core reset");
      if (map_valid !== 1'b0)
        fail("map_valid is high during core reset");
    end
    if (started && rst_n && !core_in_reset) begin
      if ($isunknown(desc_ready) || $isunknown(map_valid))
        fail("desc_ready or map_valid is unknown after reset");
    end
  end

  // The internal reset ends on the fourth edge after rst_n rises, and
  // desc_ready stays low for two cycles after that, so it must read low on
  // each of the first six edges.
  logic [3:0] release_edges = 4'hF;

  always @(posedge clk) begin
    if (!rst_n)
      release_edges <= '0;
    else if (release_edges != 4'hF)
      release_edges <= release_edges + 1'b1;
    if (started && rst_n && release_edges < 4'd6 && desc_ready !== 1'b0)
      fail($sformatf("desc_ready is high on edge %0d after rst_n rose", release_edges + 1));
  end

  // ring master

  frame_t ring_pending [$];
  logic [31:0] captured [0:7];
  int frames_returned = 0;
  int frames_refused = 0;
  frame_t ring_in_flight [$];
  frame_t read_owner [0:7];
  logic [7:0] read_owner_valid = '0;
  int ring_gap_max = 1;
  int short_runs_expected = 0;
  logic sender_busy = 1'b0;
  frame_t sender_frame;
  int sender_byte = 0;
  int sender_idle = 0;

  function automatic logic [7:0] frame_byte(input frame_t frame, input int index);
    case (index)
      0: return {frame.read, frame.node, frame.address[11:8]};
      1: return frame.address[7:0];
      2: return frame.data[7:0];
      3: return frame.data[15:8];
      4: return frame.data[23:16];
      5: return frame.data[31:24];
      default: return {frame.reserved, frame.kind == FRAME_WRITE ? frame.got : 5'b0};
    endcase
  endfunction

  function automatic logic [4:0] addressed_nodes(input logic [2:0] node);
    if (node == 3'd7)
      return 5'b11110;
    if (node <= 3'd4)
      return 5'b00001 << node;
    return 5'b00000;
  endfunction

  // Either reset clears every read result, so the first read that a node
  // takes after the reset has ended brings zero.
  logic [7:0] read_cleared = 8'hFF;
  logic [31:0] read_cleared_edge = '0;

  // A write taken just before a reset may be dropped, so every write still
  // pending or in flight when a reset begins is sent again as a new frame.
  logic [31:0] accept_cleared_edge = '0;

  function automatic void clear_accepts();
    accept_cleared_edge = ring_edge;
    foreach (ring_pending[index])
      ring_pending[index].got = '0;
  endfunction

  // A read that was taken but whose data has not come back yet is lost in a
  // reset, so it is sent again and the next data of its node is ignored.
  function automatic void forget_reads(input logic reset_over);
    for (int node = 0; node < 8; node++) begin
      if (read_owner_valid[node] && !read_owner[node].dummy) begin
        frame_t again;
        again = read_owner[node];
        again.got = '0;
        again.first_done = 1'b0;
        ring_pending.push_back(again);
      end
      read_owner_valid[node] = 1'b0;
    end
    read_cleared = reset_over ? 8'hFF : 8'h00;
    if (reset_over)
      read_cleared_edge = ring_edge;
  endfunction

  always @(posedge ring_clk) begin
    // The master drives ring_rst_n itself, so that a reset lasts an exact
    // number of cycles and a held frame starts on the release edge.
    if (ring_reset_request) begin
      if (ring_release_request && ring_reset_cycles >= ring_release_after) begin
        ring_reset_request = 1'b0;
        ring_release_request = 1'b0;
        ring_rst_n <= 1'b1;
        if (core_hold_with_ring)
          rst_n = 1'b1;
        ring_hold = 1'b0;
        forget_reads(1'b1);
      end else begin
        if (ring_reset_cycles == 0) begin
          ring_reset_edge = ring_edge;
          ring_reset_seen = 1'b1;
          if (sender_busy) begin
            if (sender_frame.kind == FRAME_CUT)
              short_runs_expected--;
            else
              ring_pending.push_front(sender_frame);
            sender_busy = 1'b0;
          end
          sender_idle = 0;
          forget_reads(1'b0);
          clear_accepts();
          if (core_hold_with_ring) begin
            rst_n = 1'b0;
            core_assert_time = $realtime;
          end
        end
        ring_rst_n <= 1'b0;
        ring_in_valid <= 1'b0;
        ring_in_data <= random32()[7:0];
        ring_reset_cycles = ring_reset_cycles + 1;
      end
    end
    if (!ring_reset_request) begin
      if (sender_busy) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= frame_byte(sender_frame, sender_byte);
        sender_byte++;
        if (sender_byte == 7 || (sender_frame.kind == FRAME_CUT && sender_byte == sender_frame.length)) begin
          sender_busy = 1'b0;
          sender_idle = 1 + (ring_gap_max > 1 ? random32() % ring_gap_max : 0);
          if (sender_frame.kind != FRAME_CUT)
            ring_in_flight.push_back(sender_frame);
        end
      end else if (sender_idle > 0) begin
        sender_idle--;
        ring_in_valid <= 1'b0;
        ring_in_data <= random32()[7:0];
      end else if (ring_pending.size() > 0 && !ring_hold) begin
        sender_frame = ring_pending.pop_front();
        sender_frame.send_edge = ring_edge;
        sender_busy = 1'b1;
        sender_idle = 0;
        ring_in_valid <= 1'b1;
        ring_in_data <= frame_byte(sender_frame, 0);
        sender_byte = 1;
      end else begin
        sender_idle = 0;
        ring_in_valid <= 1'b0;
        ring_in_data <= random32()[7:0];
      end
    end
  end

  logic [7:0] run_bytes [0:6];
  int run_length = 0;
  logic [31:0] run_start = '0;

  function automatic logic recent_ring_reset(input logic [31:0] edge_number);
    // The power-up reset counts too: until the reset has passed every node,
    // the ring registers hold whatever they woke up with.
    return ring_reset_seen && edge_number >= ring_reset_edge && edge_number <= ring_reset_edge + ring_reset_cycles + 2 * RING_LATENCY + 8;
  endfunction

  function automatic void frame_lost(input frame_t frame);
    if (recent_ring_reset(frame.send_edge + RING_LATENCY)) begin
      frame.got = '0;
      ring_pending.push_front(frame);
    end else begin
      fail($sformatf("ring frame to node %0d address %03h never came back", frame.node, frame.address));
    end
  endfunction

  function automatic void frame_returned();
    frame_t frame;
    logic [4:0] accept;
    logic [4:0] need;
    logic [31:0] data;
    while (ring_in_flight.size() > 0 && ring_in_flight[0].send_edge + RING_LATENCY < run_start)
      frame_lost(ring_in_flight.pop_front());
    if (ring_in_flight.size() == 0 || ring_in_flight[0].send_edge + RING_LATENCY != run_start) begin
      fail($sformatf("ring frame came back at edge %0d, none was due", run_start));
      return;
    end
    frame = ring_in_flight.pop_front();
    accept = run_bytes[6][4:0];
    need = addressed_nodes(frame.node);
    frames_returned++;
    if ((accept & need) != need)
      frames_refused++;
    data = {run_bytes[5], run_bytes[4], run_bytes[3], run_bytes[2]};
    if (run_bytes[0] !== frame_byte(frame, 0) || run_bytes[1] !== frame_byte(frame, 1))
      fail($sformatf("ring frame header changed on the ring: %02h %02h", run_bytes[0], run_bytes[1]));
    if (run_bytes[6][7:5] !== frame.reserved)
      fail("ring frame reserved bits changed on the ring");
    if (!frame.read && data !== frame.data)
      fail($sformatf("ring write data changed on the ring: %08h", data));
    if ((accept & ~need) != 0 && frame.kind != FRAME_ONCE)
      fail($sformatf("ring accept bits %05b set by nodes that the frame does not address (node %0d)", accept, frame.node));
    if (frame.read && frame.node == 3'd7 && accept != 0)
      fail("an all-tiles read was taken");

    if (frame.kind == FRAME_ONCE) begin
      if (accept !== frame.first_expect)
        fail($sformatf("ring frame to node %0d address %03h: accept bits %05b, expected %05b",
                       frame.node, frame.address, accept, frame.first_expect));
      return;
    end

    if (!frame.first_done) begin
      frame.first_done = 1'b1;
      if (frame.first_check && ((accept ^ frame.first_expect) & frame.first_mask) != 0)
        fail($sformatf("ring write to node %0d address %03h: first accept bits %05b, expected %05b under mask %05b",
                       frame.node, frame.address, accept, frame.first_expect, frame.first_mask));
      if (frame.slot_used && !frame.read)
        slot_value[frame.slot] = {1'b1, (accept & need) == need};
    end

    if (frame.read) begin
      if ((accept & need) != need) begin
        ring_pending.push_back(frame);
        return;
      end
      if (read_owner_valid[frame.node]) begin
        frame_t owner;
        owner = read_owner[frame.node];
        if (owner.read_alt) begin
          if (data === owner.expect_data)
            slot_value[owner.slot] = 2'b10;
          else if (data === owner.alt_data)
            slot_value[owner.slot] = 2'b11;
          else
            fail($sformatf("ring read node %0d address %03h: got %08h, neither %08h nor %08h",
                           owner.node, owner.address, data, owner.expect_data, owner.alt_data));
        end else if (owner.capture) begin
          captured[owner.node] = data;
        end else if (!owner.dummy && ((data ^ owner.expect_data) & owner.expect_mask) != 0) begin
          fail($sformatf("ring read node %0d address %03h: got %08h, expected %08h",
                         owner.node, owner.address, data, owner.expect_data));
        end
      end else if (read_cleared[frame.node] && frame.send_edge >= read_cleared_edge
                   && frame.data == '0 && data !== '0) begin
        fail($sformatf("ring read node %0d: the first read after a reset brought %08h, expected zero",
                       frame.node, data));
      end
      read_owner[frame.node] = frame;
      read_owner_valid[frame.node] = 1'b1;
      return;
    end

    // A refused frame goes to the back, so that every queued frame gets its
    // first attempt while the engine is still busy.
    if ((accept & frame.got) != frame.got)
      fail($sformatf("ring write to node %0d address %03h: accept bits %05b sent, %05b came back",
                     frame.node, frame.address, frame.got, accept));
    if (frame.send_edge <= accept_cleared_edge)
      frame.got = '0;
    frame.got = frame.got | (accept & need);
    if (frame.got != need)
      ring_pending.push_back(frame);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (run_length == 0)
        run_start = ring_edge;
      if (run_length < 7)
        run_bytes[run_length] = ring_out_data;
      run_length++;
      if (run_length == 7)
        frame_returned();
    end else begin
      if (run_length > 0 && run_length < 7) begin
        if (short_runs_expected > 0)
          short_runs_expected--;
        else if (!recent_ring_reset(ring_edge))
          fail($sformatf("a ring frame of %0d bytes came back", run_length));
      end
      run_length = 0;
    end
    while (ring_in_flight.size() > 0 && ring_in_flight[0].send_edge + RING_LATENCY < ring_edge
           && !(run_length > 0 && run_start == ring_in_flight[0].send_edge + RING_LATENCY))
      frame_lost(ring_in_flight.pop_front());
  end

  function automatic logic ring_idle();
    return ring_pending.size() == 0 && ring_in_flight.size() == 0 && !sender_busy;
  endfunction

  task automatic ring_sync();
    logic waiting;
    forever begin
      while (!ring_idle())
        @(posedge ring_clk);
      waiting = 1'b0;
      for (int node = 0; node < 8; node++) begin
        if (read_owner_valid[node] && !read_owner[node].dummy) begin
          frame_t collect;
          collect = '0;
          collect.kind = FRAME_READ;
          collect.read = 1'b1;
          collect.node = node[2:0];
          collect.address = node == 0 ? 12'h000 : 12'h007;
          collect.dummy = 1'b1;
          ring_pending.push_back(collect);
          waiting = 1'b1;
        end
      end
      if (!waiting)
        break;
      @(posedge ring_clk);
    end
  endtask

  // Waits until no descriptor is queued or evaluated anywhere, by reading the
  // top's STATUS and then each tile's.
  task automatic wait_idle();
    frame_t status;
    logic idle;
    forever begin
      for (int node = 0; node < 5; node++) begin
        status = '0;
        status.kind = FRAME_READ;
        status.read = 1'b1;
        status.node = node[2:0];
        status.address = node == 0 ? 12'h001 : 12'h007;
        status.need = addressed_nodes(node[2:0]);
        status.capture = 1'b1;
        captured[node] = 32'hFFFFFFFF;
        ring_pending.push_back(status);
        ring_sync();
      end
      idle = captured[0][0] == 1'b0 && captured[0][14:8] == 7'd0;
      for (int node = 1; node < 5; node++)
        idle = idle && captured[node][0] == 1'b0;
      if (idle)
        break;
      wait_clk(40);
    end
  endtask

  function automatic frame_t frame_from(input logic [63:0] command);
    frame_t frame;
    frame = '0;
    frame.node = command[50:48];
    frame.address = command[43:32];
    frame.data = command[31:0];
    frame.slot = command[7:0];
    frame.reserved = random32()[2:0];
    return frame;
  endfunction

  task automatic finish_bench();
    int outcomes [0:1];
    outcomes[0] = 0;
    outcomes[1] = 0;
    for (int slot = 0; slot < 256; slot++)
      if (slot_value[slot][1] === 1'b1)
        outcomes[slot_value[slot][0]]++;
    $display("%0d maps checked, %0d ring frames back (%0d not taken by every addressed node), outcomes %0d old and %0d new",
             maps_received, frames_returned, frames_refused, outcomes[0], outcomes[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // program

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_begin(input logic [63:0] command);
    logic core;
    logic ring;
    core = command[0];
    ring = command[1];
    ring_hold = command[2];
    if (ring) begin
      core_hold_with_ring = core;
      ring_reset_cycles = '0;
      ring_reset_request = 1'b1;
      while (ring_reset_cycles == 0)
        @(posedge ring_clk);
    end else begin
      #(command[31:8] * 1ps + 1ps);
      rst_n = 1'b0;
      core_assert_time = $realtime;
    end
    if (core) begin
      core_in_reset = 1'b1;
      desc_queue.delete();
      if (map_in_progress && !map_cut_allowed)
        fail($sformatf("map %0d cut by a reset that was not expected", maps_received));
      else if (map_in_progress)
        $display("map %0d cut by the reset at beat %0d, as allowed", maps_received, map_beat);
      foreach (map_expect_queue[index])
        if (!program_words[map_expect_queue[index]][52])
          fail("an expected map was lost to a reset");
      map_expect_queue.delete();
      map_beat = 0;
      map_in_progress = 1'b0;
      forget_reads(1'b0);
      clear_accepts();
    end
  endtask

  task automatic reset_end(input logic [63:0] command);
    logic core;
    logic ring;
    realtime core_length;
    int ring_cycles;
    core = command[0];
    ring = command[1];
    core_length = command[47:24] * 1ps;
    ring_cycles = int'(command[23:8]);
    if (ring) begin
      // Both together are released on one ring edge, no earlier than the
      // core's own minimum.
      if (core)
        while (ring_cycles * 4.0ns < core_length)
          ring_cycles++;
      ring_release_after = ring_cycles;
      ring_release_request = 1'b1;
      @(posedge ring_rst_n);
      core_hold_with_ring = 1'b0;
    end else begin
      if ($realtime < core_assert_time + core_length)
        #(core_assert_time + core_length - $realtime);
      rst_n = 1'b1;
      forget_reads(1'b1);
    end
    if (core)
      core_in_reset = 1'b0;
    ring_hold = 1'b0;
  endtask

  function automatic string note_text(input int position, input int words);
    string text;
    text = "";
    for (int index = 0; index < words; index++)
      for (int character = 7; character >= 0; character--)
        if (program_words[position + index][8 * character +: 8] != 0)
          text = $sformatf("%s%c", text, program_words[position + index][8 * character +: 8]);
    return text;
  endfunction

  task automatic run_program();
    int pc;
    logic [63:0] command;
    frame_t frame;
    pc = 0;
    forever begin
      command = program_words[pc];
      if ($isunknown(command)) begin
        fail($sformatf("program word %0d is unknown", pc));
        return;
      end
      pc++;
      case (command[63:56])
        OP_END: return;
        OP_WATCHDOG: watchdog_cycles = command[47:0];
        OP_WAIT_CLK: wait_clk(int'(command[31:0]));
        OP_WAIT_RING: repeat (int'(command[31:0])) @(posedge ring_clk);
        OP_DESC: begin
          for (int beat = 0; beat < 4; beat++)
            desc_queue.push_back(program_words[pc + beat]);
          pc += 4;
        end
        OP_DESC_SYNC: begin
          while (desc_queue.size() > 0 || desc_valid)
            @(posedge clk);
        end
        OP_DESC_GAPS: desc_gap_pct = int'(command[7:0]);
        OP_RING_WRITE: begin
          frame = frame_from(command);
          frame.kind = FRAME_WRITE;
          frame.need = addressed_nodes(frame.node);
          if (command[52]) begin
            frame.first_check = program_words[pc][32];
            frame.first_expect = program_words[pc][4:0];
            frame.first_mask = program_words[pc][12:8];
            frame.slot_used = program_words[pc][33];
            frame.slot = program_words[pc][23:16];
            if (frame.slot_used)
              slot_value[frame.slot] = 2'b00;
            pc++;
          end
          ring_pending.push_back(frame);
        end
        OP_RING_READ, OP_RING_READ_ALT: begin
          frame = frame_from(command);
          frame.kind = FRAME_READ;
          frame.read = 1'b1;
          frame.need = addressed_nodes(frame.node);
          frame.expect_data = program_words[pc][31:0];
          frame.expect_mask = command[63:56] == OP_RING_READ ? program_words[pc][63:32] : 32'hFFFFFFFF;
          frame.alt_data = program_words[pc][63:32];
          frame.read_alt = command[63:56] == OP_RING_READ_ALT;
          if (frame.read_alt)
            slot_value[frame.slot] = 2'b00;
          pc++;
          ring_pending.push_back(frame);
        end
        OP_RING_ONCE: begin
          frame = frame_from(command);
          frame.kind = FRAME_ONCE;
          frame.read = command[51];
          frame.first_expect = program_words[pc][4:0];
          pc++;
          ring_pending.push_back(frame);
        end
        OP_RING_CUT: begin
          frame = frame_from(command);
          frame.kind = FRAME_CUT;
          frame.length = command[54:52];
          short_runs_expected++;
          ring_pending.push_back(frame);
        end
        OP_RING_SYNC: ring_sync();
        OP_WAIT_IDLE: begin
          while (desc_queue.size() > 0 || desc_valid)
            @(posedge clk);
          wait_idle();
        end
        OP_RING_GAP: ring_gap_max = int'(command[7:0]);
        // A slower core clock for a stretch of ring traffic, so that the
        // handshake outlasts a frame and nodes must refuse; 0 restores it.
        OP_CLK_PERIOD: begin
          if (command[31:0] == 0)
            set_clk_period($rtoi(clk_period_ns * 1000.0 + 0.5));
          else
            set_clk_period(int'(command[31:0]));
        end
        OP_WAIT_FRAME_SENT: begin
          while (ring_pending.size() > 0 || sender_busy)
            @(posedge ring_clk);
        end
        OP_RESET_BEGIN: reset_begin(command);
        OP_RESET_END: reset_end(command);
        OP_MAP_EXPECT: begin
          map_expect_queue.push_back(pc - 1);
          pc = pc - 1 + map_words(pc - 1);
        end
        OP_MAP_SYNC: begin
          while (map_expect_queue.size() > 0 || map_in_progress)
            @(posedge clk);
        end
        OP_MAP_READY: begin
          map_ready_mode = int'(command[3:0]);
          map_ready_pct = int'(command[15:8]);
          map_ready_high = int'(command[31:16]);
          map_ready_low = int'(command[47:32]);
          map_ready_count = 0;
        end
        OP_FIGURE_RATE: begin
          // The window runs from the last beat of map FROM to the last beat
          // of map TO, so it holds whole periods, each with its one drain,
          // and leaves out the bank clear after reset.
          longint cycles;
          real rate;
          string name;
          cycles = longint'(map_last_cycle[command[47:40]]) - longint'(map_last_cycle[command[55:48]]);
          rate = 100.0 * real'(command[31:0]) / (8.0 * real'(cycles));
          name = note_text(pc, int'(command[39:32]));
          pc += int'(command[39:32]);
          $display("rate%s%s: maps %0d to %0d, %0d facets in %0d cycles, %0.1f%% of peak",
                   name == "" ? "" : " ", name, command[55:48], command[47:40], command[31:0], cycles, rate);
          if (name != "")
            $display("FIGURE %s %0.1f", name, rate);
        end
        OP_SURVIVORS: begin
          $display("survivor share %0.1f%% (%0d of %0d facets, from the model)",
                   100.0 * real'(program_words[pc][31:0]) / real'(program_words[pc][63:32]),
                   program_words[pc][31:0], program_words[pc][63:32]);
          pc++;
        end
        OP_NOTE: begin
          $display("[%0t] %s", $realtime, note_text(pc, int'(command[7:0])));
          pc += int'(command[7:0]);
        end
        default: begin
          fail($sformatf("program word %0d: unknown opcode %02h", pc - 1, command[63:56]));
          return;
        end
      endcase
    end
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 0);
    for (int slot = 0; slot < 16; slot++)
      slot_value[slot] = 2'b00;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      test_name = "none";
      fail("no test");
      finish_bench();
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    void'(random32());
    $readmemh({"tests/cases/", test_name, ".hex"}, program_words);
    if (program_words[0][63:56] !== OP_WATCHDOG) begin
      fail({"tests/cases/", test_name, ".hex is missing or does not start with a watchdog"});
      finish_bench();
    end
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, clk_low_ps + clk_high_ps);

    // power-up reset of both domains
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_request = 1'b1;
    #40ns;
    started = 1'b1;
    ring_release_after = 2;
    ring_release_request = 1'b1;
    @(posedge ring_rst_n);
    #1.1ns;
    rst_n = 1'b1;
    core_in_reset = 1'b0;

    run_program();
    ring_sync();
    while (map_expect_queue.size() > 0 || map_in_progress)
      @(posedge clk);
    wait_clk(64);
    if (maps_received == 0 && errors == 0)
      $display("note: no map was checked in this run");
    if (desc_queue.size() > 0)
      fail("descriptor beats were never taken");
    finish_bench();
  end

endmodule
