// Reset synchronizer with test bypass
module evp_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out
);

    logic meta_n;
    logic sync_n;

    // assertion and release both pass the two stages, so the reset is synchronous
    always_ff @(posedge clk) begin
        meta_n <= rst_in_n;
        sync_n <= meta_n;
    end

    assign rst_out = test_mode ? ~rst_in_n : ~sync_n;

endmodule
