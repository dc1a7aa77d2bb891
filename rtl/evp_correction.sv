module evp_correction
    import evp_pkg::*;
(
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               event_valid,
    output logic               event_ready,
    input  evp_event_t         event_data,
    output logic               word_valid,
    output logic [63:0]        word_data,
    input  evp_reg_request_t   reg_request,
    output evp_reg_response_t  reg_response,
    output logic               busy
);
    assign event_ready = 1'b1;
    assign word_valid = 1'b0;
    assign word_data = '0;
    assign reg_response = '0;
    assign busy = 1'b0;
endmodule
