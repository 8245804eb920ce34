// ============================================================================
// its_sync.sv : multi-flop synchronizer for one level signal
// ============================================================================

module its_sync #(
    parameter int  STAGES     = 2,
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic async_in,
    output logic sync_out
);

    logic [STAGES-1:0] sync_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_stage <= {STAGES{RESET_VALUE}};
        end else begin
            sync_stage <= {sync_stage[STAGES-2:0], async_in};
        end
    end

    assign sync_out = sync_stage[STAGES-1];

endmodule
