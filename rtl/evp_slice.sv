module evp_slice
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  adc_strobe,
    input  logic [SAMPLE_W-1:0]   sample,
    input  logic [SAMPLE_W-1:0]   trig_level,
    input  logic [SAMPLE_W-1:0]   rearm_level,
    input  logic [SAMPLE_W-1:0]   pulse_level,
    input  logic [SAMPLE_W-1:0]   pileup_step,
    input  logic [RESULT_W-1:0]   tube_threshold,
    input  logic [3:0]            baseline_shift,
    input  logic                  load_baseline,
    input  logic                  flush,
    input  logic                  claim_valid,
    input  logic                  claim_own,
    input  logic                  claim_block,
    input  logic [N_ENGINES-1:0]  claim_engine,
    output logic                  crossing,
    output logic [SAMPLE_W-1:0]   peak_value,
    output logic                  claimed,
    output logic [N_ENGINES-1:0]  owner,
    output logic                  rise,
    output logic [RESULT_W-1:0]   result
);
    assign crossing = 1'b0;
    assign peak_value = '0;
    assign claimed = 1'b0;
    assign owner = '0;
    assign rise = 1'b0;
    assign result = '0;
endmodule
