// Two copies of the merge on the same inputs, for the slot proof (merge_slot.sby)
module merge_miter (
    input         clk,
    input         rst_n,
    input  [1:0]  issue,
    input  [1:0]  facet_valid,
    input  [1:0]  unresolved_valid,
    input  [1:0]  resolve_valid,
    input  [1:0]  resolve_keep,
    input  [3:0]  resolve_bank,
    input  [1:0]  result_valid,
    input  [1:0]  result_survive,
    input  [3:0]  result_bank,
    input  [21:0] result_bin,
    input  [47:0] result_power,
    input  [3:0]  contrib_credit,
    input         period_end,
    input         drain_start
);

    // Slot 15 of bank 2, whose clock gate the mutant changes
    localparam SLOT = 2 * 16 + 15;

    wire          room_golden, room_mutant;
    wire          valid_golden, valid_mutant;
    wire [34:0]   data_golden, data_mutant;
    wire          done_golden, done_mutant;
    wire          pending_golden, pending_mutant;
    wire [2111:0] entries_golden, entries_mutant;
    wire [128:0]  control_golden, control_mutant;
    wire          take;
    wire [3:0]    write_pointer;
    wire [3:0]    read_pointer;
    wire [4:0]    count;

    merge_golden golden (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .issue                (issue),
        .facet_valid          (facet_valid),
        .unresolved_valid     (unresolved_valid),
        .resolve_valid        (resolve_valid),
        .resolve_keep         (resolve_keep),
        .resolve_bank         (resolve_bank),
        .room                 (room_golden),
        .result_valid         (result_valid),
        .result_survive       (result_survive),
        .result_bank          (result_bank),
        .result_bin           (result_bin),
        .result_power         (result_power),
        .contrib_valid        (valid_golden),
        .contrib_data         (data_golden),
        .contrib_credit       (contrib_credit),
        .period_end           (period_end),
        .drain_start          (drain_start),
        .tile_done            (done_golden),
        .work_pending         (pending_golden),
        .formal_entries       (entries_golden),
        .formal_control       (control_golden),
        .formal_take          (take),
        .formal_write_pointer (write_pointer),
        .formal_read_pointer  (read_pointer),
        .formal_count         (count)
    );

    merge_mutant mutant (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .issue                (issue),
        .facet_valid          (facet_valid),
        .unresolved_valid     (unresolved_valid),
        .resolve_valid        (resolve_valid),
        .resolve_keep         (resolve_keep),
        .resolve_bank         (resolve_bank),
        .room                 (room_mutant),
        .result_valid         (result_valid),
        .result_survive       (result_survive),
        .result_bank          (result_bank),
        .result_bin           (result_bin),
        .result_power         (result_power),
        .contrib_valid        (valid_mutant),
        .contrib_data         (data_mutant),
        .contrib_credit       (contrib_credit),
        .period_end           (period_end),
        .drain_start          (drain_start),
        .tile_done            (done_mutant),
        .work_pending         (pending_mutant),
        .formal_entries       (entries_mutant),
        .formal_control       (control_mutant),
        .formal_take          (),
        .formal_write_pointer (),
        .formal_read_pointer  (),
        .formal_count         ()
    );

    // Slot written since the last reset
    reg written;

    initial written = 1'b0;

    always @(posedge clk) begin
        written <= rst_n && (written || take);
    end

    // Outputs and state equal, the slot once written. Until then no more
    // than 15 entries of bank 2 have been written since the reset, so its
    // pointers have not wrapped and the count is their difference, which
    // keeps the read pointer off the slot while the count is above zero.
    always @(*) begin
        assert (room_golden == room_mutant);
        assert (valid_golden == valid_mutant);
        assert (data_golden == data_mutant);
        assert (done_golden == done_mutant);
        assert (pending_golden == pending_mutant);
        assert (control_golden == control_mutant);
        assert (entries_golden[33 * SLOT - 1:0] == entries_mutant[33 * SLOT - 1:0]);
        assert (entries_golden[2111:33 * (SLOT + 1)] == entries_mutant[2111:33 * (SLOT + 1)]);
        assert (written || (read_pointer <= write_pointer
                            && count == {1'b0, write_pointer} - {1'b0, read_pointer}));
        assert (!written || entries_golden[33 * SLOT +: 33] == entries_mutant[33 * SLOT +: 33]);
    end

endmodule
