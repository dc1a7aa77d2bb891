// AXI4-Stream master output registers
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

    logic held;
    logic load;

    // The port is quiet from the first cycle of a fabric reset, so that no
    // transfer completes while the register is being cleared.
    assign m_axis_tvalid = held & ~rst;
    assign in_ready      = (~held | m_axis_tready) & ~rst;
    assign load          = in_valid & in_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            held <= 1'b0;
        end else begin
            held <= load | (held & ~m_axis_tready);
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            m_axis_tdata <= in_data;
        end
    end

    assign busy = held;

endmodule
