// Tile-to-bank latency and credit loop of dsg_top, seen inside the design
`timescale 1ns/1ps

module dsg_latency_tb;

  localparam int LATENCY_LIMIT = 9;
  localparam int CREDITS = 4;
  localparam int STREAM_FACETS = 1024;
  localparam logic [23:0] FLOOR_CLOSED = 24'hFFFFFF;
  localparam int GAIN = 1000;
  localparam int WEIGHT = 255;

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
  logic map_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  initial begin
    forever begin
      #0.444ns;
      clk = 1'b1;
      #0.445ns;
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

  logic [31:0] edge_count = '0;
  always @(posedge clk)
    edge_count <= edge_count + 1'b1;

  // taps inside the design

  logic [3:0] contrib_valid;
  logic [34:0] contrib_data [0:3];
  logic [1:0] macro_write [0:3];
  logic [6:0] macro_address [0:3][0:1];
  logic [63:0] macro_data [0:3][0:1];
  logic [2:0] credit [0:3][0:3];

  assign contrib_valid = {dut.u_tile3.contrib_valid, dut.u_tile2.contrib_valid,
                          dut.u_tile1.contrib_valid, dut.u_tile0.contrib_valid};
  assign contrib_data[0] = dut.u_tile0.contrib_data;
  assign contrib_data[1] = dut.u_tile1.contrib_data;
  assign contrib_data[2] = dut.u_tile2.contrib_data;
  assign contrib_data[3] = dut.u_tile3.contrib_data;
  assign macro_write[0] = {dut.u_tile0.u_bank.u_macro1.wr_en, dut.u_tile0.u_bank.u_macro0.wr_en};
  assign macro_write[1] = {dut.u_tile1.u_bank.u_macro1.wr_en, dut.u_tile1.u_bank.u_macro0.wr_en};
  assign macro_write[2] = {dut.u_tile2.u_bank.u_macro1.wr_en, dut.u_tile2.u_bank.u_macro0.wr_en};
  assign macro_write[3] = {dut.u_tile3.u_bank.u_macro1.wr_en, dut.u_tile3.u_bank.u_macro0.wr_en};
  assign macro_address[0][0] = dut.u_tile0.u_bank.u_macro0.wr_addr;
  assign macro_address[0][1] = dut.u_tile0.u_bank.u_macro1.wr_addr;
  assign macro_address[1][0] = dut.u_tile1.u_bank.u_macro0.wr_addr;
  assign macro_address[1][1] = dut.u_tile1.u_bank.u_macro1.wr_addr;
  assign macro_address[2][0] = dut.u_tile2.u_bank.u_macro0.wr_addr;
  assign macro_address[2][1] = dut.u_tile2.u_bank.u_macro1.wr_addr;
  assign macro_address[3][0] = dut.u_tile3.u_bank.u_macro0.wr_addr;
  assign macro_address[3][1] = dut.u_tile3.u_bank.u_macro1.wr_addr;
  assign macro_data[0][0] = dut.u_tile0.u_bank.u_macro0.wr_data;
  assign macro_data[0][1] = dut.u_tile0.u_bank.u_macro1.wr_data;
  assign macro_data[1][0] = dut.u_tile1.u_bank.u_macro0.wr_data;
  assign macro_data[1][1] = dut.u_tile1.u_bank.u_macro1.wr_data;
  assign macro_data[2][0] = dut.u_tile2.u_bank.u_macro0.wr_data;
  assign macro_data[2][1] = dut.u_tile2.u_bank.u_macro1.wr_data;
  assign macro_data[3][0] = dut.u_tile3.u_bank.u_macro0.wr_data;
  assign macro_data[3][1] = dut.u_tile3.u_bank.u_macro1.wr_data;

  // The merge's credit counters, one per destination bank
  for (genvar bank = 0; bank < 4; bank++) begin : taps
    assign credit[0][bank] = dut.u_tile0.u_merge.credit[bank];
    assign credit[1][bank] = dut.u_tile1.u_merge.credit[bank];
    assign credit[2][bank] = dut.u_tile2.u_merge.credit[bank];
    assign credit[3][bank] = dut.u_tile3.u_merge.credit[bank];
  end

  function automatic int owning_bank(input logic [10:0] bin);
    return (bin[1:0] + 3 * bin[2] + 2 * bin[3] + 2 * bin[4] + bin[7]) % 4;
  endfunction

  // latency of single contributions

  logic stream_running = 1'b0;
  int stream_tile = 0;
  int stream_sent = 0;
  int stream_bubbles = 0;
  int credit_highest = 0;

  logic waiting = 1'b0;
  logic [10:0] waiting_bin;
  logic [31:0] waiting_sum;
  logic [31:0] start_edge;
  int waiting_tile;
  int latency [0:3][0:3];
  int worst = 0;
  int measured = 0;

  always @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (contrib_valid[tile] === 1'b1 && !stream_running) begin
        if (waiting)
          fail($sformatf("tile %0d sent a contribution while another was in flight", tile));
        waiting = 1'b1;
        waiting_tile = tile;
        waiting_bin = contrib_data[tile][34:24];
        waiting_sum = {8'd0, contrib_data[tile][23:0]};
        // contrib_valid is seen one edge after the edge that loaded it
        start_edge = edge_count - 1;
      end
    end
    if (waiting) begin
      logic [8:0] index;
      int bank;
      int macro;
      index = waiting_bin[10:2];
      bank = owning_bank(waiting_bin);
      macro = index[0];
      if (macro_write[bank][macro] === 1'b1 && macro_address[bank][macro] === index[8:2]
          && macro_data[bank][macro][32 * index[1] +: 32] === waiting_sum) begin
        latency[waiting_tile][bank] = edge_count - start_edge;
        if (edge_count - start_edge > worst)
          worst = edge_count - start_edge;
        measured++;
        waiting = 1'b0;
      end else if (edge_count - start_edge > 64) begin
        fail($sformatf("tile %0d bin %0d: the bank never wrote the sum", waiting_tile, waiting_bin));
        waiting = 1'b0;
      end
    end
  end

  // credit loop: one tile streaming into one bank

  always @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++)
      for (int bank = 0; bank < 4; bank++)
        if (rst_n && credit[tile][bank] > credit_highest)
          credit_highest = credit[tile][bank];
    if (stream_running) begin
      if (contrib_valid[stream_tile] === 1'b1)
        stream_sent++;
      else if (stream_sent > 0 && stream_sent < STREAM_FACETS)
        stream_bubbles++;
    end
  end

  // ring master, one frame at a time

  task automatic ring_send(input logic [7:0] frame [0:6], output logic [4:0] accept);
    logic [7:0] back [0:6];
    int count;
    int sent;
    count = 0;
    sent = 0;
    while (count < 7) begin
      @(posedge ring_clk);
      if (ring_out_valid) begin
        back[count] = ring_out_data;
        count++;
      end
      ring_in_valid <= sent < 7;
      ring_in_data <= sent < 7 ? frame[sent] : 8'd0;
      sent++;
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    accept = back[6][4:0];
  endtask

  task automatic ring_write(input int node, input logic [11:0] address, input logic [31:0] data);
    logic [7:0] frame [0:6];
    logic [4:0] accept;
    logic [4:0] need;
    logic [4:0] got;
    frame[0] = {1'b0, node[2:0], address[11:8]};
    frame[1] = address[7:0];
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    frame[6] = 8'd0;
    need = node == 7 ? 5'b11110 : 5'b00001 << node;
    got = '0;
    while (got != need) begin
      ring_send(frame, accept);
      got = got | (accept & need);
    end
  endtask

  task automatic send_descriptor(input logic [63:0] beats [0:3]);
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      desc_valid <= 1'b1;
      desc_data <= beats[beat];
      @(posedge clk);
      while (!desc_ready)
        @(posedge clk);
      desc_valid <= 1'b0;
    end
  endtask

  function automatic void point_descriptor(input int delay, input int doppler, input logic period_end,
                                           output logic [63:0] beats [0:3]);
    beats[0] = {48'd0, 16'(delay * 256 + 128)};
    beats[1] = {48'd0, 16'(doppler * 256 + 128)};
    beats[2] = 64'd0;
    beats[3] = {15'd0, period_end, 32'd0, 16'(GAIN)};
  endfunction

  task automatic open_one_tile(input int source);
    for (int tile = 0; tile < 4; tile++)
      ring_write(tile + 1, 12'h003, tile == source ? 32'd0 : {8'd0, FLOOR_CLOSED});
  endtask

  // map check

  logic [31:0] expected_bins [0:2047];
  int map_beat = 0;
  int maps = 0;

  always @(posedge clk) begin
    if (map_valid && map_ready) begin
      for (int lane = 0; lane < 4; lane++)
        if (map_data[32 * lane +: 32] !== expected_bins[4 * map_beat + lane])
          fail($sformatf("map %0d bin %0d: got %0d, expected %0d", maps, 4 * map_beat + lane,
                         map_data[32 * lane +: 32], expected_bins[4 * map_beat + lane]));
      if (map_beat == 511) begin
        map_beat = 0;
        maps++;
      end else begin
        map_beat++;
      end
    end
  end

  task automatic wait_map(input int count);
    while (maps < count)
      @(posedge clk);
  endtask

  initial begin
    logic [63:0] beats [0:3];
    int doppler;
    int delay;
    int latency_max;
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #400us;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #40ns;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    #1.1ns;
    rst_n = 1'b1;
    repeat (700) @(posedge clk);

    // GRID 1 x 4: tile t has the one facet (0, t), weight 255 whatever the slope
    $display("configuration");
    ring_write(7, 12'h000, 32'h0000_0300);
    for (int index = 0; index < 64; index++)
      ring_write(7, 12'h100 + index, WEIGHT);
    for (int index = 0; index < 2048; index++)
      expected_bins[index] = '0;

    for (int tile = 0; tile < 4; tile++) begin
      $display("single contributions from tile %0d", tile);
      open_one_tile(tile);
      for (int bank = 0; bank < 4; bank++) begin
        delay = 10 + 8 * tile + 2 * bank;
        doppler = 0;
        while (owning_bank({delay[6:0], doppler[3:0]}) != bank)
          doppler++;
        expected_bins[{delay[6:0], doppler[3:0]}] = GAIN * WEIGHT;
        point_descriptor(delay, doppler, tile == 3 && bank == 3, beats);
        send_descriptor(beats);
        while (measured < 4 * tile + bank + 1 && errors == 0)
          @(posedge clk);
        repeat (20) @(posedge clk);
      end
    end
    wait_map(1);

    $display("latency in clk edges, tile (row) to bank (column):");
    $display("         bank0 bank1 bank2 bank3");
    for (int tile = 0; tile < 4; tile++)
      $display("  tile%0d %5d %5d %5d %5d", tile, latency[tile][0], latency[tile][1], latency[tile][2],
               latency[tile][3]);
    $display("FIGURE worst_latency_cycles %0d", worst);
    if (measured != 16)
      fail($sformatf("%0d of 16 latencies measured", measured));
    if (worst > LATENCY_LIMIT)
      fail($sformatf("worst latency %0d is above %0d", worst, LATENCY_LIMIT));

    // 64 x 64 grid of one bin: tile 2 alone sends 1024 contributions to bank 0
    for (int pass = 0; pass < 2; pass++) begin
      stream_tile = pass == 0 ? 2 : 1;
      ring_write(7, 12'h000, 32'h0000_3F3F);
      open_one_tile(stream_tile);
      delay = 40 + pass;
      doppler = 0;
      while (owning_bank({delay[6:0], doppler[3:0]}) != (pass == 0 ? 0 : 3))
        doppler++;
      for (int index = 0; index < 2048; index++)
        expected_bins[index] = '0;
      expected_bins[{delay[6:0], doppler[3:0]}] = STREAM_FACETS * GAIN * WEIGHT;
      stream_sent = 0;
      stream_bubbles = 0;
      stream_running = 1'b1;
      point_descriptor(delay, doppler, 1'b1, beats);
      send_descriptor(beats);
      wait_map(2 + pass);
      stream_running = 1'b0;
      $display("stream tile %0d to bank %0d: %0d contributions, %0d bubbles", stream_tile,
               owning_bank({delay[6:0], doppler[3:0]}), stream_sent, stream_bubbles);
      if (stream_sent != STREAM_FACETS)
        fail($sformatf("stream sent %0d contributions, expected %0d", stream_sent, STREAM_FACETS));
      if (stream_bubbles != 0)
        fail($sformatf("stream had %0d bubbles on the contribution port", stream_bubbles));
    end
    $display("highest credit count %0d", credit_highest);
    if (credit_highest > CREDITS)
      fail($sformatf("a credit counter reached %0d, above %0d", credit_highest, CREDITS));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
