module evp_peak_search
    import evp_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 adc_strobe,
    input  logic                                 candidate_enable,
    input  logic [N_CHANNELS-1:0]                crossing,
    input  logic [N_CHANNELS-1:0][SAMPLE_W-1:0]  peak_value,
    input  logic [N_CHANNELS-1:0]                claimed,
    input  logic                                 claim_valid,
    input  logic [N_CHANNELS-1:0]                claim_own,
    input  logic [N_CHANNELS-1:0]                claim_block,
    output logic                                 winner_valid,
    output logic [5:0]                           winner_channel,
    output logic [N_CHANNELS-1:0]                candidates
);
    assign winner_valid = 1'b0;
    assign winner_channel = '0;
    assign candidates = '0;
endmodule
