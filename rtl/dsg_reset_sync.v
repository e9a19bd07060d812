// Active-low reset synchronizer

module dsg_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    // Plain flops with the reset as data, because the scan flops of the kit
    // have no asynchronous reset. Assertion therefore also takes two edges.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= rst_n_in;
        sync_stage2 <= sync_stage1;
    end

    assign rst_n_out = sync_stage2;

endmodule
