module evp_regs
    import evp_pkg::*;
(
    input  logic               fabric_clk,
    input  logic               axil_clk,
    input  logic               fabric_rst,
    input  logic               core_clk,
    input  logic               core_rst,
    input  logic               scan_en,
    input  logic [15:0]        s_axil_awaddr,
    input  logic               s_axil_awvalid,
    output logic               s_axil_awready,
    input  logic [31:0]        s_axil_wdata,
    input  logic [3:0]         s_axil_wstrb,
    input  logic               s_axil_wvalid,
    output logic               s_axil_wready,
    output logic [1:0]         s_axil_bresp,
    output logic               s_axil_bvalid,
    input  logic               s_axil_bready,
    input  logic [15:0]        s_axil_araddr,
    input  logic               s_axil_arvalid,
    output logic               s_axil_arready,
    output logic [31:0]        s_axil_rdata,
    output logic [1:0]         s_axil_rresp,
    output logic               s_axil_rvalid,
    input  logic               s_axil_rready,
    output evp_config_t        config_out,
    input  logic               acq_clock_running,
    output evp_reg_request_t   reg_request,
    input  evp_reg_response_t  dispatch_response,
    input  evp_reg_response_t  arbiter_response,
    input  evp_reg_response_t  correction_response,
    input  evp_reg_response_t  fifo_response,
    output logic               core_access_pending,
    output logic               busy
);
    assign s_axil_awready = 1'b0;
    assign s_axil_wready = 1'b0;
    assign s_axil_bresp = '0;
    assign s_axil_bvalid = 1'b0;
    assign s_axil_arready = 1'b0;
    assign s_axil_rdata = '0;
    assign s_axil_rresp = '0;
    assign s_axil_rvalid = 1'b0;
    assign config_out = '0;
    assign reg_request = '0;
    assign core_access_pending = 1'b0;
    assign busy = 1'b0;
endmodule
