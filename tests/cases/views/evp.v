// port list of the hand-off netlist, cut down
module evp (core_clk,
    adc_strobe,
    m_axis_tready,
    m_axis_tvalid,
    adc_data,
    m_axis_tdata);
 input core_clk;
 input adc_strobe;
 input m_axis_tready;
 output m_axis_tvalid;
 input [3:0] adc_data;
 output [1:0] m_axis_tdata;

 sg13g2_buf_1 output_buffer (.A(adc_strobe),
    .X(m_axis_tvalid));
endmodule
