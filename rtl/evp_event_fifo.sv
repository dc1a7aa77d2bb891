module evp_event_fifo
    import evp_pkg::*;
(
    input  logic               core_clk,
    input  logic               core_rst,
    input  logic               fabric_clk,
    input  logic               fabric_rst,
    input  logic               scan_en,
    input  logic               write_valid,
    input  logic [63:0]        write_data,
    output logic               read_valid,
    input  logic               read_ready,
    output logic [63:0]        read_data,
    input  evp_reg_request_t   reg_request,
    output evp_reg_response_t  reg_response,
    output logic               write_busy,
    output logic               read_wakeup
);
    assign read_valid = 1'b0;
    assign read_data = '0;
    assign reg_response = '0;
    assign write_busy = 1'b0;
    assign read_wakeup = 1'b0;
endmodule
