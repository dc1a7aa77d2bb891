module evp_arbiter
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                        clk,
    input  logic                        free_clk,
    input  logic                        rst,
    input  logic                        scan_en,
    input  logic                        acq_enable,
    input  logic [15:0]                 dead_time,
    input  logic [N_ENGINES-1:0]        engine_valid,
    output logic [N_ENGINES-1:0]        engine_ready,
    input  evp_event_t [N_ENGINES-1:0]  engine_event,
    output logic                        passed_valid,
    input  logic                        passed_ready,
    output evp_event_t                  passed_event,
    output logic                        correction_wakeup,
    input  evp_reg_request_t            reg_request,
    output evp_reg_response_t           reg_response,
    output logic                        busy
);
    assign engine_ready = '0;
    assign passed_valid = 1'b0;
    assign passed_event = '0;
    assign correction_wakeup = 1'b0;
    assign reg_response = '0;
    assign busy = 1'b0;
endmodule
