// ============================================================================
// its_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module its_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic scan_mode,
    output logic sync_rst_n
);

    logic [1:0] sync_stage;

    // Not scanned: scan_mode holds the reset released during shift.
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            sync_stage <= 2'b00;
        end else begin
            sync_stage <= {sync_stage[0], 1'b1};
        end
    end

    assign sync_rst_n = sync_stage[1] | scan_mode;

endmodule
