module evp_engine
    import evp_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,
    input  logic                        assign_valid,
    input  logic [TIMESTAMP_W-1:0]      assign_timestamp,
    input  logic                        event_mark,
    input  logic                        event_release,
    input  logic                        flush,
    input  logic [2:0]                  centre_row,
    input  logic [2:0]                  centre_column,
    input  logic                        sum_valid,
    input  logic [ENERGY_W-1:0]         energy,
    input  logic signed [MOMENT_W-1:0]  moment_x,
    input  logic signed [MOMENT_W-1:0]  moment_y,
    output logic                        event_valid,
    input  logic                        event_ready,
    output evp_event_t                  event_data,
    output logic                        busy
);
    assign event_valid = 1'b0;
    assign event_data = '0;
    assign busy = 1'b0;
endmodule
