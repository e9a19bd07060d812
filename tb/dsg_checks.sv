// Assertions on internal handshakes, bound into the RTL modules
`timescale 1ns/1ps

// Ring end of a node's four-phase handshake. The request may rise only
// while the synchronized acknowledge is low, and may fall only on the
// acknowledge or a clear. The checks start after the first clear, so that
// a random start state in gate-level runs is not judged.
module dsg_handshake_checks (
  input ring_clk,
  input clear,
  input request,
  input acknowledge
);

  logic armed = 1'b0;
  logic clear_before;
  logic request_before;
  logic acknowledge_before;

  always @(posedge ring_clk) begin
    if (armed && request && !request_before && acknowledge_before)
      $error("ring node request rose while the acknowledge was still high");
    if (armed && !request && request_before && !acknowledge_before && !clear_before)
      $error("ring node request fell before the acknowledge");
    if (clear_before)
      armed <= 1'b1;
    clear_before <= clear;
    request_before <= request;
    acknowledge_before <= acknowledge;
  end

endmodule

// Core end: the read data held for the ring changes only when a read is
// acknowledged.
module dsg_read_hold_checks (
  input        clk,
  input        clear,
  input        capture,
  input [31:0] read_data
);

  logic armed = 1'b0;
  logic capture_before;
  logic [31:0] read_data_before;

  always @(posedge clk) begin
    if (armed && !capture_before && read_data !== read_data_before)
      $error("core port read data changed without a read acknowledge");
    if (clear)
      armed <= 1'b1;
    capture_before <= capture;
    read_data_before <= read_data;
  end

endmodule

// Tile register block: read and write strobes only with an access of their
// kind, and every write answered in the next cycle.
module dsg_register_checks (
  input       clk,
  input       rst_n,
  input       request,
  input       request_write,
  input       weight_read,
  input       weight_write,
  input [1:0] seed_load,
  input       reg_ack
);

  logic armed = 1'b0;
  logic write_before;

  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (weight_read && !(request && !request_write))
        $error("weight table read strobe without a read request");
      if ((weight_write || seed_load != 2'b00) && !(request && request_write))
        $error("register write strobe without a write request");
      if (write_before && !reg_ack)
        $error("register write not acknowledged in the next cycle");
    end
    if (!rst_n)
      armed <= 1'b1;
    write_before <= rst_n && request && request_write;
  end

endmodule

// Merge queue slots have no reset, so each slot's clock gate must be open
// while the reset is asserted (the slot then loads a defined value).
// tile_done may rise only once no survivor is left in a queue or on its way
// to one. A bank that can send is passed over by at most three grants.
module dsg_merge_checks (
  input       clk,
  input       rst_n,
  input       tile_done,
  input       waiting,
  input [3:0] candidate,
  input [3:0] grant
);

  logic armed = 1'b0;
  logic done_before;
  logic waiting_before;
  int passed_over [4];

  always @(posedge clk) begin
    if (armed && rst_n && tile_done && !done_before && waiting_before)
      $error("tile_done rose while a survivor was still queued");
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n || !candidate[bank] || grant[bank])
        passed_over[bank] <= 0;
      else if (grant != 4'b0000)
        passed_over[bank] <= passed_over[bank] + 1;
      if (armed && passed_over[bank] > 3)
        $error("merge queue %0d passed over by %0d grants in a row", bank, passed_over[bank]);
    end
    if (!rst_n)
      armed <= 1'b1;
    done_before <= tile_done;
    waiting_before <= waiting;
  end

  genvar bank;
  genvar slot;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_check
      for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot_check
        always @(posedge clk)
          if (!rst_n && g_bank[bank].g_slot[slot].u_gate.enable !== 1'b1)
            $error("merge queue %0d slot %0d: clock gate closed in reset", bank, slot);
      end
    end
  endgenerate

endmodule

// Facet pipelines of a tile against its tile_done. Stage 0 is the
// sequencer's issue register, stages 1 to 6 the pipeline's own valid regs.
// A stage that is full at the edge where tile_done rises, or in the cycle
// after it, holds a facet whose add the drain can miss.
module dsg_done_checks (
  input        clk,
  input        rst_n,
  input        tile_done,
  input [6:0]  stages0,
  input [6:0]  stages1
);

  logic armed = 1'b0;
  logic done_before;
  logic [6:0] stages0_before;
  logic [6:0] stages1_before;

  always @(posedge clk) begin
    if (armed && rst_n && tile_done && !done_before
        && (stages0 | stages0_before | stages1 | stages1_before) != 7'd0)
      $error("tile_done rose with facets in the pipelines: %b %b at the edge, %b %b after it (pipeline 1, then 0, stage 6 first)",
             stages1_before, stages0_before, stages1, stages0);
    if (!rst_n)
      armed <= 1'b1;
    done_before <= tile_done;
    stages0_before <= stages0;
    stages1_before <= stages1;
  end

endmodule

// Memory clock gates: with scan_en low, the gated clock pulses once in each
// cycle whose rising edge finds the memory's enable high, and never in any
// other. Its rising edges are counted from one falling edge of clk to the
// next, so each count holds exactly one rising edge of clk.
module dsg_memory_gate_checks (
  input clk,
  input scan_en,
  input enable,
  input gated_clk
);

  logic armed = 1'b0;
  logic expected = 1'b0;
  logic judged = 1'b0;
  int pulses = 0;
  int counted = 0;

  always @(posedge gated_clk)
    pulses <= pulses + 1;

  always @(posedge clk) begin
    expected <= enable;
    judged <= !scan_en;
  end

  always @(negedge clk) begin
    if (armed && judged && !$isunknown(expected) && pulses - counted != (expected ? 1 : 0))
      $error("%0d memory clock pulses in a cycle with enable %b", pulses - counted, expected);
    counted <= pulses;
    armed <= 1'b1;
  end

endmodule

// A memory whose gate opens on its own clock enable is never accessed in a
// cycle where that enable is low.
module dsg_memory_access_checks (
  input clk,
  input scan_en,
  input access,
  input clock_en
);

  always @(posedge clk)
    if (!scan_en && access === 1'b1 && clock_en !== 1'b1)
      $error("memory access in a cycle with its clock gate closed");

endmodule

bind dsg_ring_node dsg_handshake_checks u_handshake_checks (
  .ring_clk    (ring_clk),
  .clear       (ring_clear),
  .request     (request),
  .acknowledge (ack_ring)
);

bind dsg_ring_core_port dsg_read_hold_checks u_read_hold_checks (
  .clk       (clk),
  .clear     (clear),
  .capture   (pending && reg_ack && !access_write),
  .read_data (read_hold)
);

bind dsg_tile_regs dsg_register_checks u_register_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .request       (request),
  .request_write (request_write),
  .weight_read   (weight_read),
  .weight_write  (weight_write),
  .seed_load     (seed_load),
  .reg_ack       (reg_ack)
);

bind dsg_merge dsg_merge_checks u_merge_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .tile_done (tile_done),
  .waiting   (reserved[0] != 5'd0 || reserved[1] != 5'd0 || reserved[2] != 5'd0 || reserved[3] != 5'd0),
  .candidate (candidate),
  .grant     (grant)
);

bind dsg_tile dsg_done_checks u_done_checks (
  .clk       (clk),
  .rst_n     (core_rst_n),
  .tile_done (tile_done),
  .stages0   ({u_pipe0.s6_valid, u_pipe0.s5_valid, u_pipe0.s4_valid, u_pipe0.s3_valid,
               u_pipe0.s2_valid, u_pipe0.s1_valid, u_pipe0.facet_valid}),
  .stages1   ({u_pipe1.s6_valid, u_pipe1.s5_valid, u_pipe1.s4_valid, u_pipe1.s3_valid,
               u_pipe1.s2_valid, u_pipe1.s1_valid, u_pipe1.facet_valid})
);

bind dsg_regfile_128x64 dsg_memory_gate_checks u_read_gate_checks (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (rd_en),
  .gated_clk (read_clk)
);

bind dsg_regfile_128x64 dsg_memory_gate_checks u_write_gate_checks (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (wr_en),
  .gated_clk (write_clk)
);

bind dsg_sram_256x32 dsg_memory_gate_checks u_gate_checks (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (en),
  .gated_clk (gated_clk)
);

bind dsg_sram_256x128 dsg_memory_gate_checks u_gate_checks (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (clock_en),
  .gated_clk (gated_clk)
);

bind dsg_sram_256x128 dsg_memory_access_checks u_access_checks (
  .clk      (clk),
  .scan_en  (scan_en),
  .access   (en),
  .clock_en (clock_en)
);

bind dsg_sram_64x256 dsg_memory_gate_checks u_gate_checks (
  .clk       (clk),
  .scan_en   (scan_en),
  .enable    (en),
  .gated_clk (gated_clk)
);
