// Testbench of evp for clock gate rules and for the sample at which a run starts
module evp_gates_tb;
    import evp_gate_tap_pkg::*;

    // register map
    localparam logic [15:0] CTRL            = 16'h0000;
    localparam logic [15:0] SETTLE_SAMPLES  = 16'h0018;
    localparam logic [15:0] EVENTS          = 16'h0100;
    localparam logic [15:0] PILEUP_TRIGGERS = 16'h0104;
    localparam logic [15:0] LOST_TRIGGERS   = 16'h0108;

    localparam logic [1:0] OKAY = 2'b00;

    localparam int TUBES = 64;
    localparam int BUS_LIMIT = 64;

    // levels against the reset values TRIG_LEVEL 200 and REARM_LEVEL 100
    localparam int PEDESTAL = 300;
    localparam int HIGH = 1100;
    localparam int PULSE = 1500;

    // A park longer than this while acquisition is disabled flushes the
    // windows and clears every armed flag.
    localparam int FLUSH_GAP = 16;

    // DUT ports
    real period_ns;
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic [7:0] scan_out;
    logic [767:0] adc_data = '0;
    logic adc_strobe = 1'b0;
    logic [15:0] s_axil_awaddr = '0;
    logic s_axil_awvalid = 1'b0;
    logic s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0] s_axil_wstrb = '0;
    logic s_axil_wvalid = 1'b0;
    logic s_axil_wready;
    logic [1:0] s_axil_bresp;
    logic s_axil_bvalid;
    logic s_axil_bready = 1'b0;
    logic [15:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 1'b0;
    logic s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic s_axil_rvalid;
    logic s_axil_rready = 1'b0;
    logic [63:0] m_axis_tdata;
    logic m_axis_tvalid;
    logic m_axis_tready = 1'b1;

    evp dut (
        .core_clk       (core_clk),
        .fabric_clk     (fabric_clk),
        .core_rst_n     (core_rst_n),
        .fabric_rst_n   (fabric_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out),
        .adc_data       (adc_data),
        .adc_strobe     (adc_strobe),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

    // clocks
    // Both clocks change in one process, so that their rising edges fall in
    // the same time step.
    longint core_edge = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.25;
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            fabric_clk = ~fabric_clk;
            core_edge = core_edge + 1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // misses and watchdog
    int misses = 0;
    string test_name = "";

    function automatic void miss(string what);
        misses++;
        $display("MISS edge %0d: %s", core_edge, what);
    endfunction

    task automatic finish_test();
        if (misses == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d misses in %s", misses, test_name);
        end
        $finish;
    endtask

    localparam longint WATCHDOG_EDGES = 40000;

    always @(posedge core_clk)
        if (core_edge > WATCHDOG_EDGES) begin
            miss("watchdog: the test did not finish in time");
            finish_test();
        end

    // stream words
    int words = 0;

    always @(posedge fabric_clk)
        if (fabric_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
            words++;

    // Sample bus
    // Inputs change at falling edges of core_clk. While strobes_on is set, a
    // strobe comes every four core cycles, each with the tube values of that
    // moment.
    logic [11:0] tube [TUBES];
    logic strobes_on = 1'b0;
    int strobe_count = 0;
    longint last_strobe_edge = -100;

    initial
        foreach (tube[c])
            tube[c] = 12'(PEDESTAL);

    always begin
        @(negedge core_clk);
        adc_strobe = 1'b0;
        if (strobes_on && core_edge - last_strobe_edge >= 4) begin
            for (int c = 0; c < TUBES; c++)
                adc_data[12*c +: 12] = tube[c];
            adc_strobe = 1'b1;
            last_strobe_edge = core_edge;
            strobe_count++;
        end
    end

    task automatic wait_strobes(int count);
        int target = strobe_count + count;
        while (strobe_count < target)
            @(negedge core_clk);
    endtask

    // register port
    // Fabric edges are the odd core edges. The port's inputs change at the
    // falling edge after one (drive point), and its outputs are read at the
    // falling edge before the next (sample point).
    task automatic drive_point();
        @(negedge core_clk);
        if (core_edge % 2 == 0)
            @(negedge core_clk);
    endtask

    task automatic sample_point();
        @(negedge core_clk);
        if (core_edge % 2 == 1)
            @(negedge core_clk);
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
        int waited = 0;
        drive_point();
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        sample_point();
        while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("write to %h not accepted", address));
                break;
            end
            sample_point();
        end
        drive_point();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        waited = 0;
        sample_point();
        while (s_axil_bvalid !== 1'b1) begin
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("no write response from %h", address));
                break;
            end
            sample_point();
        end
        if (s_axil_bresp !== OKAY)
            miss($sformatf("write to %h answered %b", address, s_axil_bresp));
        drive_point();
        s_axil_bready = 1'b0;
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
        int waited = 0;
        drive_point();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        sample_point();
        while (s_axil_arready !== 1'b1) begin
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("read of %h not accepted", address));
                break;
            end
            sample_point();
        end
        drive_point();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        waited = 0;
        sample_point();
        while (s_axil_rvalid !== 1'b1) begin
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("no read data from %h", address));
                break;
            end
            sample_point();
        end
        data = s_axil_rdata;
        if (s_axil_rresp !== OKAY)
            miss($sformatf("read of %h answered %b", address, s_axil_rresp));
        drive_point();
        s_axil_rready = 1'b0;
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] want, input string what);
        logic [31:0] data;
        bus_read(address, data);
        if (data !== want)
            miss($sformatf("%s reads %0d, expected %0d", what, data, want));
    endtask

    task automatic both_resets();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
    endtask

    // Gate windows
    // A window takes the count of every gate at its start and compares the
    // edges passed up to its end with the rule of each gate.
    int unsigned window_start [GATES];

    task automatic window_open();
        foreach (window_start[g])
            window_start[g] = edges[g];
    endtask

    function automatic int unsigned window_edges(int g);
        return edges[g] - window_start[g];
    endfunction

    // The comparison gate of a row opens only while a channel of the row shows
    // a value, which only a crossing channel does, and once after. A row with
    // a single crossing therefore takes one or two edges.
    task automatic check_rows(input string phase, input int crossing_row = -1);
        for (int r = 0; r < ROW_GATES; r++) begin
            if (r == crossing_row) begin
                if (window_edges(r) < 1 || window_edges(r) > 2)
                    miss($sformatf("%s: comparison gate of row %0d took %0d edges for one crossing",
                                   phase, r, window_edges(r)));
            end else if (window_edges(r) != 0) begin
                miss($sformatf("%s: comparison gate of row %0d took %0d edges without a crossing in the row",
                               phase, r, window_edges(r)));
            end
        end
    endtask

    // The sum gate of a half opens only where the half has a claim, an owned
    // tube, or a slice that catches up or subtracts.
    task automatic check_halves(input string phase, input int claimed_half = -1);
        for (int h = 0; h < 2; h++) begin
            if (h == claimed_half) begin
                if (window_edges(ROW_GATES + h) == 0)
                    miss($sformatf("%s: sum gate of half %0d never opened for an owned window", phase, h));
            end else if (window_edges(ROW_GATES + h) != 0) begin
                miss($sformatf("%s: sum gate of half %0d took %0d edges without a claim in the half",
                               phase, h, window_edges(ROW_GATES + h)));
            end
        end
    endtask

    // One crossing on tube (row, column): a flat pulse of six samples. Its
    // window spans rows row-2 to row+2, so a centre in rows 0 to 1 or 6 to 7
    // keeps the claims in one half.
    task automatic pulse_on(int row, int column);
        tube[row * 8 + column] = 12'(PULSE);
        wait_strobes(6);
        tube[row * 8 + column] = 12'(PEDESTAL);
    endtask

    // One crossing in every row at once, one sample long, on tube (r, r). A row
    // keeps its own copy of the candidate enable and takes it with the
    // comparison clock, so this makes every copy follow the enable of the
    // moment, whatever the copies held before.
    task automatic cross_every_row();
        for (int r = 0; r < 8; r++)
            tube[r * 8 + r] = 12'(PULSE);
        wait_strobes(1);
        for (int r = 0; r < 8; r++)
            tube[r * 8 + r] = 12'(PEDESTAL);
    endtask

    task automatic test_gates();
        logic [31:0] events;

        // A run starts at the first strobe after ACQ_ENABLE rises, and has no
        // candidates for SETTLE_SAMPLES (64) samples, so these crossings are
        // used up without a claim.
        bus_write(CTRL, 32'd1);
        strobes_on = 1'b1;
        wait_strobes(4);
        cross_every_row();
        wait_strobes(4);
        window_open();
        wait_strobes(40);
        check_rows("settling");
        check_halves("settling");

        // settled, at the pedestal
        wait_strobes(32);
        window_open();
        wait_strobes(40);
        check_rows("quiet run");
        check_halves("quiet run");

        // one event in each half, each judged until its window has ended
        window_open();
        pulse_on(1, 2);
        wait_strobes(40);
        check_rows("event at (1,2)", 1);
        check_halves("event at (1,2)", 0);

        window_open();
        pulse_on(6, 5);
        wait_strobes(40);
        check_rows("event at (6,5)", 6);
        check_halves("event at (6,5)", 1);

        wait_strobes(8);
        window_open();
        wait_strobes(40);
        check_rows("after the events");
        check_halves("after the events");

        // acquisition disabled, strobes still running
        bus_write(CTRL, 32'd0);
        wait_strobes(8);
        cross_every_row();
        wait_strobes(4);
        window_open();
        wait_strobes(40);
        check_rows("disabled");
        check_halves("disabled");

        strobes_on = 1'b0;
        repeat (200) @(negedge core_clk);
        bus_read(EVENTS, events);
        if (events != 2)
            miss($sformatf("EVENTS reads %0d after two single-tube pulses, expected 2", events));
    endtask

    // Run start
    // The slice tests the sample of strobe 0 of a run against the new
    // baseline only, so r[0] = 0 and there is no crossing there. Every tube
    // is armed at the pedestal, ACQ_ENABLE is cleared and set again in a park
    // shorter than the flush gap, and every tube steps to HIGH exactly at the
    // first strobe after the write's response, which is strobe 0 of the new
    // run. HIGH is a crossing against the old baseline, never against the
    // new one, so the run must give no trigger at all.
    task automatic test_run_start();
        longint park_start;
        longint gap;

        bus_write(SETTLE_SAMPLES, 32'd0);
        bus_write(CTRL, 32'd1);
        strobes_on = 1'b1;
        wait_strobes(40);
        bus_write(CTRL, 32'd0);
        wait_strobes(8);

        // park after the next strobe
        wait_strobes(1);
        strobes_on = 1'b0;
        park_start = last_strobe_edge;
        bus_write(CTRL, 32'd1);
        foreach (tube[c])
            tube[c] = 12'(HIGH);
        strobes_on = 1'b1;
        wait_strobes(1);
        gap = last_strobe_edge - park_start;
        if (gap >= FLUSH_GAP)
            miss($sformatf("the park took %0d cycles, which flushes the armed flags, so the run start is not tested", gap));
        $display("run start at core edge %0d, %0d cycles after the last strobe of the old run", last_strobe_edge, gap);

        wait_strobes(48);
        read_check(EVENTS, 0, "EVENTS after a run start on a step");
        read_check(PILEUP_TRIGGERS, 0, "PILEUP_TRIGGERS after a run start on a step");
        read_check(LOST_TRIGGERS, 0, "LOST_TRIGGERS after a run start on a step");
        if (words != 0)
            miss($sformatf("%0d words left after a run start on a step, expected none", words));

        // a real crossing in the same run still triggers
        tube[4 * 8 + 4] = 12'(HIGH + 800);
        wait_strobes(4);
        tube[4 * 8 + 4] = 12'(HIGH);
        wait_strobes(48);
        strobes_on = 1'b0;
        repeat (200) @(negedge core_clk);
        read_check(EVENTS, 1, "EVENTS after one crossing");
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "gates";
        both_resets();
        foreach (found[g])
            if (found[g] != 1)
                miss($sformatf("clock gate %s found %0d times in the design", GATE_NAMES[g], found[g]));
        case (test_name)
            "gates":     test_gates();
            "run_start": test_run_start();
            default:     miss($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    end

endmodule
