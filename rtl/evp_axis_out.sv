module evp_axis_out (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        busy
);
    assign in_ready = 1'b0;
    assign m_axis_tdata = '0;
    assign m_axis_tvalid = 1'b0;
    assign busy = 1'b0;
endmodule
