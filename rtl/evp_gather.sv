module evp_gather
    import evp_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 assign_valid,
    input  logic [2:0]                           assign_row,
    input  logic [2:0]                           assign_column,
    input  logic                                 integration_done,
    input  logic                                 flush,
    input  logic [N_CHANNELS-1:0][RESULT_W-1:0]  result,
    output logic [2:0]                           centre_row,
    output logic [2:0]                           centre_column,
    output logic                                 sum_valid,
    output logic [ENERGY_W-1:0]                  energy,
    output logic signed [MOMENT_W-1:0]           moment_x,
    output logic signed [MOMENT_W-1:0]           moment_y,
    output logic                                 busy
);
    assign centre_row = '0;
    assign centre_column = '0;
    assign sum_valid = 1'b0;
    assign energy = '0;
    assign moment_x = '0;
    assign moment_y = '0;
    assign busy = 1'b0;
endmodule
