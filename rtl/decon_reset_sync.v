// Reset synchronizer: asynchronous assertion, release on the clock.
module decon_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg sync_stage1_q;
    reg sync_stage2_q;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            sync_stage1_q <= 1'b0;
            sync_stage2_q <= 1'b0;
        end else begin
            sync_stage1_q <= 1'b1;
            sync_stage2_q <= sync_stage1_q;
        end
    end

    // test_mode holds every internal reset inactive. rst_n still clears the two flip-flops of
    // this synchronizer, so it must be high during shift.
    assign reset_out_n = sync_stage2_q | test_mode;

endmodule
