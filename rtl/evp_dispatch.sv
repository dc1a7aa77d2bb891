module evp_dispatch
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                                 clk,
    input  logic                                 free_clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 adc_strobe,
    input  logic                                 acq_enable,
    input  logic [15:0]                          settle_samples,
    input  logic                                 winner_valid,
    input  logic [5:0]                           winner_channel,
    input  logic [N_CHANNELS-1:0]                candidates,
    input  logic [N_CHANNELS-1:0]                slice_claimed,
    input  logic [N_CHANNELS-1:0][N_ENGINES-1:0] slice_owner,
    input  logic [N_CHANNELS-1:0]                slice_rise,
    output logic                                 candidate_enable,
    output logic                                 load_baseline,
    output logic                                 flush,
    output logic                                 claim_valid,
    output logic [N_CHANNELS-1:0]                claim_own,
    output logic [N_CHANNELS-1:0]                claim_block,
    output logic [N_ENGINES-1:0]                 claim_engine,
    output logic [N_ENGINES-1:0]                 assign_valid,
    output logic [2:0]                           assign_row,
    output logic [2:0]                           assign_column,
    output logic [TIMESTAMP_W-1:0]               assign_timestamp,
    output logic [N_ENGINES-1:0]                 integration_done,
    output logic [N_ENGINES-1:0]                 event_release,
    output logic [N_ENGINES-1:0]                 event_mark,
    input  evp_reg_request_t                     reg_request,
    output evp_reg_response_t                    reg_response,
    output logic                                 busy
);
    assign candidate_enable = 1'b0;
    assign load_baseline = 1'b0;
    assign flush = 1'b0;
    assign claim_valid = 1'b0;
    assign claim_own = '0;
    assign claim_block = '0;
    assign claim_engine = '0;
    assign assign_valid = '0;
    assign assign_row = '0;
    assign assign_column = '0;
    assign assign_timestamp = '0;
    assign integration_done = '0;
    assign event_release = '0;
    assign event_mark = '0;
    assign reg_response = '0;
    assign busy = 1'b0;
endmodule
