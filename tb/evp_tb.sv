module evp_tb;
    logic core_clk = 0;
    logic fabric_clk = 0;
    logic core_rst_n = 0;
    logic fabric_rst_n = 0;
    logic [7:0] scan_out;
    logic [63:0] tdata;
    logic tvalid;
    logic awready, wready, bvalid, arready, rvalid;
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
    real period_ns;
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    end
    always #(period_ns/2) core_clk = ~core_clk;
    always @(posedge core_clk) fabric_clk <= ~fabric_clk;
    evp dut (.core_clk, .fabric_clk, .core_rst_n, .fabric_rst_n, .scan_en(1'b0), .test_mode(1'b0),
             .scan_in(8'h0), .scan_out, .adc_data('0), .adc_strobe(1'b0),
             .s_axil_awaddr('0), .s_axil_awvalid(1'b0), .s_axil_awready(awready), .s_axil_wdata('0),
             .s_axil_wstrb('0), .s_axil_wvalid(1'b0), .s_axil_wready(wready), .s_axil_bresp(bresp),
             .s_axil_bvalid(bvalid), .s_axil_bready(1'b1), .s_axil_araddr('0), .s_axil_arvalid(1'b0),
             .s_axil_arready(arready), .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid),
             .s_axil_rready(1'b1), .m_axis_tdata(tdata), .m_axis_tvalid(tvalid), .m_axis_tready(1'b1));
    initial begin
        repeat (20) @(posedge core_clk);
        core_rst_n = 1; fabric_rst_n = 1;
        repeat (100) @(posedge core_clk);
        $display("BENCH PASS");
        $finish;
    end
endmodule
