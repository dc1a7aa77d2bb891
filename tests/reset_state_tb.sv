// Four-state check of the outputs of evp after both resets, with the inputs idle
`timescale 1ns / 1ps
module reset_state_tb;

    localparam real CORE_PERIOD_NS = 6.25;
    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 400;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;

    wire [7:0] scan_out;
    wire s_axil_awready;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    wire [63:0] m_axis_tdata;
    wire m_axis_tvalid;

    evp dut (
        .core_clk       (core_clk),
        .fabric_clk     (fabric_clk),
        .core_rst_n     (core_rst_n),
        .fabric_rst_n   (fabric_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out),
        .adc_data       ('0),
        .adc_strobe     (1'b0),
        .s_axil_awaddr  (16'h0000),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'h0000_0000),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (16'h0000),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0)
    );

    // fabric_clk is core_clk divided by two, with both rising edges in one time step
    initial forever begin
        #(CORE_PERIOD_NS / 2.0);
        core_clk = 1'b1;
        fabric_clk = ~fabric_clk;
        #(CORE_PERIOD_NS / 2.0);
        core_clk = 1'b0;
    end

    int unknowns = 0;

    task automatic check(string name, logic [63:0] value, int width);
        for (int i = 0; i < width; i++)
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                unknowns++;
                if (unknowns <= 20)
                    $display("UNKNOWN at %t: %s = %0b", $realtime, name, value & ((64'd1 << width) - 1));
                return;
            end
    endtask

    // data buses count only while their valid is high
    task automatic check_outputs();
        check("scan_out", 64'(scan_out), 8);
        check("s_axil_awready", 64'(s_axil_awready), 1);
        check("s_axil_wready", 64'(s_axil_wready), 1);
        check("s_axil_bresp", 64'(s_axil_bresp), 2);
        check("s_axil_bvalid", 64'(s_axil_bvalid), 1);
        check("s_axil_arready", 64'(s_axil_arready), 1);
        check("s_axil_rresp", 64'(s_axil_rresp), 2);
        check("s_axil_rvalid", 64'(s_axil_rvalid), 1);
        check("m_axis_tvalid", 64'(m_axis_tvalid), 1);
        if (s_axil_rvalid === 1'b1)
            check("s_axil_rdata", 64'(s_axil_rdata), 32);
        if (m_axis_tvalid === 1'b1)
            check("m_axis_tdata", m_axis_tdata, 64);
    endtask

    initial begin : run
        $timeformat(-9, 2, " ns", 0);

        // both resets together at their minimum length
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;

        // every cycle after the release, inputs idle
        repeat (IDLE_CYCLES) begin
            @(negedge core_clk);
            check_outputs();
        end

        $display("outputs checked in %0d core cycles after a reset of %0d", IDLE_CYCLES, RESET_CYCLES);
        if (unknowns == 0) begin
            $display("RESET STATE PASS");
        end else begin
            $error("RESET STATE FAIL: %0d unknown outputs", unknowns);
        end
        $finish;
    end

endmodule
