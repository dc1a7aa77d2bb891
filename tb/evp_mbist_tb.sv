// Testbench of evp's memory self-test, through the register port and the macros' pins
module evp_mbist_tb;
    import evp_sram_tap_pkg::*;

    // register map
    localparam logic [15:0] CTRL            = 16'h0000;
    localparam logic [15:0] SETTLE_SAMPLES  = 16'h0018;
    localparam logic [15:0] EVENTS          = 16'h0100;
    localparam logic [15:0] LIVE_CYCLES     = 16'h011C;
    localparam logic [15:0] FIFO_LEVEL      = 16'h012C;
    localparam logic [15:0] MBIST_CONTROL   = 16'h0180;
    localparam logic [15:0] MBIST_FAILS     = 16'h0184;
    localparam logic [15:0] MBIST_FIRST     = 16'h0188;
    localparam logic [15:0] LINEARITY_BASE  = 16'h4000;
    localparam logic [15:0] UNIFORMITY_BASE = 16'h8000;

    localparam logic [31:0] BUSY = 32'h1;
    localparam logic [31:0] DONE = 32'h2;
    localparam logic [31:0] FAIL = 32'h4;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int BUS_LIMIT = 64;
    localparam int MISS_LIMIT = 40;
    localparam int RESET_CYCLES = 8;
    localparam real SHIFT_PERIOD_NS = 50.0;

    // a single-tube pulse, against the reset values of TRIG_LEVEL and REARM_LEVEL
    localparam int TUBES = 64;
    localparam int PEDESTAL = 300;
    localparam int PULSE = 1500;
    localparam int PULSE_ROW = 4;
    localparam int PULSE_COLUMN = 4;

    // cycles of the test from the edge that takes the start: the first
    // read of M1 at address a, and the first read of M2
    function automatic int m1_read(int address);
        return TURN_ON_CYCLES + WORDS * WRITE_CYCLES + STEP_CYCLES * address;
    endfunction

    localparam int M2_START = TURN_ON_CYCLES + WORDS * WRITE_CYCLES + WORDS * STEP_CYCLES;

    // DUT ports
    real period_ns;
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = '0;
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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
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

    // Clocks
    // Both clocks change in one process, so their rising edges fall in the
    // same time step. In function the fabric clock rises at the odd core
    // edges until a slip; in mode shift both ports carry the test clock.
    // A slip holds the fabric clock high for one more core cycle, so that
    // from then on it rises at the other core edges.
    logic shift_mode = 1'b0;
    logic slip_due = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.25;
        settle_ns = period_ns / 16.0;
        forever begin
            if (shift_mode) begin
                #(SHIFT_PERIOD_NS / 2.0);
                core_clk = 1'b1;
                fabric_clk = 1'b1;
                edge_count = edge_count + 1;
                #(SHIFT_PERIOD_NS / 2.0);
                core_clk = 1'b0;
                fabric_clk = 1'b0;
            end else begin
                #(period_ns / 2.0);
                core_clk = 1'b1;
                edge_count = edge_count + 1;
                if (slip_due && fabric_clk) begin
                    slip_due = 1'b0;
                    fabric_parity = 1 - fabric_parity;
                end else begin
                    fabric_clk = ~fabric_clk;
                end
                #(period_ns / 2.0);
                core_clk = 1'b0;
            end
        end
    end

    // Misses and watchdog
    string test_name = "";
    longint deadline = 20000;

    task automatic end_test();
        if (misses == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d misses in %s", misses, test_name);
        end
        $finish;
    endtask

    always @(negedge core_clk)
        if (misses >= MISS_LIMIT) begin
            $display("too many misses, stopping");
            end_test();
        end

    always @(posedge core_clk)
        if (edge_count > deadline) begin
            miss("watchdog: the test did not finish in time");
            end_test();
        end

    // every BIST_EN pin is one net
    int bist_en_misses = 0;

    always @(negedge core_clk)
        if (rules_on) begin
            for (int m = 0; m < MACROS; m++)
                for (int port = PORT_A; port <= (m >= FIRST_FIFO ? PORT_B : PORT_A); port++)
                    if (bist_en_pin[m][port] !== bist_en_pin[0][PORT_A]) begin
                        bist_en_misses++;
                        if (bist_en_misses <= 4)
                            miss($sformatf("macro %0d: BIST_EN of port %0d is %b, and macro 0's is %b", m, port,
                                           bist_en_pin[m][port], bist_en_pin[0][PORT_A]));
                    end
        end

    // Sample bus
    // Inputs change at falling edges. While strobes_on is set, a strobe
    // comes every four core cycles with the tube values of that moment.
    logic [11:0] tube [TUBES];
    logic strobes_on = 1'b0;
    logic inputs_random = 1'b0;
    int strobe_count = 0;
    longint last_strobe_edge = -100;

    initial
        foreach (tube[c])
            tube[c] = 12'(PEDESTAL);

    always begin
        @(negedge core_clk);
        if (inputs_random) begin
            adc_strobe = 1'($urandom);
            for (int i = 0; i < 24; i++)
                adc_data[32 * i +: 32] = $urandom;
            scan_in = 8'($urandom);
        end else begin
            adc_strobe = 1'b0;
            if (strobes_on && edge_count - last_strobe_edge >= 4) begin
                for (int c = 0; c < TUBES; c++)
                    adc_data[12 * c +: 12] = tube[c];
                adc_strobe = 1'b1;
                last_strobe_edge = edge_count;
                strobe_count++;
            end
        end
    end

    task automatic wait_strobes(int count);
        int target = strobe_count + count;
        while (strobe_count < target)
            @(negedge core_clk);
    endtask

    task automatic pulse_on_tube();
        tube[PULSE_ROW * 8 + PULSE_COLUMN] = 12'(PULSE);
        wait_strobes(6);
        tube[PULSE_ROW * 8 + PULSE_COLUMN] = 12'(PEDESTAL);
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // Stream
    // While a test runs no word may be presented.
    int words = 0;
    logic stream_quiet = 1'b0;
    int stream_misses = 0;

    always @(posedge fabric_clk)
        if (!shift_mode && fabric_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
            words++;

    always @(negedge core_clk)
        if (stream_quiet && m_axis_tvalid !== 1'b0) begin
            stream_misses++;
            if (stream_misses <= 2)
                miss($sformatf("m_axis_tvalid is %b while the test runs", m_axis_tvalid));
        end

    // Register port
    // Inputs change at the falling edge after a fabric edge (drive point) and
    // outputs are read at the falling edge before the next (sample point).
    // Every task starts and ends at a falling edge.
    function automatic logic at_drive_point();
        return fabric_edge(edge_count);
    endfunction

    task automatic to_drive_point();
        if (!at_drive_point())
            @(negedge core_clk);
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output longint accepted, output longint answered);
        int waited = 0;
        response = 2'bxx;
        accepted = -1;
        answered = -1;
        to_drive_point();
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        forever begin
            @(negedge core_clk);
            if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("write to %h not accepted in %0d fabric cycles", address, BUS_LIMIT));
                @(negedge core_clk);
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                return;
            end
            @(negedge core_clk);
        end
        accepted = edge_count + 1;
        @(negedge core_clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        waited = 0;
        forever begin
            @(negedge core_clk);
            if (s_axil_bvalid === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("no write response from %h in %0d fabric cycles", address, BUS_LIMIT));
                @(negedge core_clk);
                s_axil_bready = 1'b0;
                return;
            end
            @(negedge core_clk);
        end
        response = s_axil_bresp;
        answered = edge_count + 1;
        @(negedge core_clk);
        s_axil_bready = 1'b0;
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output longint accepted, output longint answered);
        int waited = 0;
        data = 'x;
        response = 2'bxx;
        accepted = -1;
        answered = -1;
        to_drive_point();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        forever begin
            @(negedge core_clk);
            if (s_axil_arready === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("read of %h not accepted in %0d fabric cycles", address, BUS_LIMIT));
                @(negedge core_clk);
                s_axil_arvalid = 1'b0;
                return;
            end
            @(negedge core_clk);
        end
        accepted = edge_count + 1;
        @(negedge core_clk);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        waited = 0;
        forever begin
            @(negedge core_clk);
            if (s_axil_rvalid === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("no read data from %h in %0d fabric cycles", address, BUS_LIMIT));
                @(negedge core_clk);
                s_axil_rready = 1'b0;
                return;
            end
            @(negedge core_clk);
        end
        data = s_axil_rdata;
        response = s_axil_rresp;
        answered = edge_count + 1;
        @(negedge core_clk);
        s_axil_rready = 1'b0;
    endtask

    // One process makes every access, so that the code of an access exists
    // once; a caller's access starts in the same time step as the call.
    logic bus_busy = 1'b0;
    logic bus_is_write;
    logic [15:0] bus_address;
    logic [31:0] bus_data;
    logic [31:0] bus_result;
    logic [1:0] bus_response;
    longint bus_accepted;
    longint bus_answered;

    always begin
        wait (bus_busy);
        if (bus_is_write)
            bus_write(bus_address, bus_data, 4'hF, bus_response, bus_accepted, bus_answered);
        else
            bus_read(bus_address, bus_result, bus_response, bus_accepted, bus_answered);
        bus_busy = 1'b0;
    end

    task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] result, output logic [1:0] response, output longint accepted,
                              output longint answered);
        bus_is_write = write;
        bus_address = address;
        bus_data = data;
        bus_busy = 1'b1;
        wait (!bus_busy);
        result = bus_result;
        response = bus_response;
        accepted = bus_accepted;
        answered = bus_answered;
    endtask

    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] want,
                                input string what);
        logic [31:0] result;
        logic [1:0] response;
        longint accepted;
        longint answered;
        bus_access(1'b1, address, data, result, response, accepted, answered);
        if (answered >= 0 && response !== want)
            miss($sformatf("%s: write %h to %h answered %b, expected %b", what, data, address, response, want));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input string what,
                               input logic [1:0] want_response = OKAY, input logic [31:0] ignore = 32'h0);
        logic [31:0] data;
        logic [1:0] response;
        longint accepted;
        longint answered;
        bus_access(1'b0, address, 32'h0, data, response, accepted, answered);
        if (answered < 0)
            return;
        if (response !== want_response)
            miss($sformatf("%s: read of %h answered %b, expected %b", what, address, response, want_response));
        else if (want_response == OKAY && (data & ~ignore) !== (want & ~ignore))
            miss($sformatf("%s: %h reads %h, expected %h", what, address, data, want));
    endtask

    task automatic read_value(input logic [15:0] address, output logic [31:0] data, input string what);
        logic [1:0] response;
        longint accepted;
        longint answered;
        bus_access(1'b0, address, 32'h0, data, response, accepted, answered);
        if (answered >= 0 && response !== OKAY)
            miss($sformatf("%s: read of %h answered %b", what, address, response));
    endtask

    // Resets
    // Each starts at a falling edge and is sampled low at `cycles` rising
    // edges; first_low is the first of them. It ends at the falling edge
    // after the last, so that the next access can come in the first cycle
    // after the reset. A core reset stops the test that runs.
    task automatic reset_pulse(input logic core, input logic fabric, input int cycles, output longint first_low);
        if (core)
            core_rst_n = 1'b0;
        if (fabric)
            fabric_rst_n = 1'b0;
        first_low = edge_count + 1;
        if (core)
            expect_stop(first_low);
        if (core && !rest_rule_on) begin
            rest_checks_from = first_low + 3;
            rest_rule_on = 1'b1;
        end
        repeat (cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        if (core && fabric)
            $asserton;
    endtask

    // Both resets from the start of the run. The internal core reset rises
    // after edge j + 1 for the first edge j that samples the reset low, the
    // registers take it at j + 2, and the rules are judged from the pins
    // before j + 3 on. The design's own assertions wait for the end of the
    // reset, since a random start state of the synchronizers may reset parts
    // of the design one or two edges early.
    task automatic power_up();
        longint first_low;
        $assertoff;
        shift_mode = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        inputs_random = 1'b0;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        first_low = edge_count + 1;
        checks_from = first_low + 3;
        rest_checks_from = first_low + 3;
        rest_rule_on = 1'b1;
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        rules_on = 1'b1;
        repeat (RESET_CYCLES - 3) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        $asserton;
    endtask

    // Test control
    longint start_accepted;
    longint start_answered;

    task automatic start_test(input logic [1:0] want, input string what);
        logic [31:0] result;
        logic [1:0] response;
        bus_access(1'b1, MBIST_CONTROL, 32'h1, result, response, start_accepted, start_answered);
        if (start_answered >= 0 && response !== want)
            miss($sformatf("%s: start answered %b, expected %b", what, response, want));
        if (want == OKAY)
            stream_quiet = 1'b1;
    endtask

    task automatic begin_test(input string what);
        expect_test();
        start_test(OKAY, what);
    endtask

    task automatic wait_origin();
        int waited = 0;
        while (origin < 0) begin
            @(negedge core_clk);
            if (++waited > 200) begin
                miss("no write of the test within 200 cycles of the start");
                end_test();
            end
        end
    endtask

    // Returns at the falling edge after edge origin + cycle.
    task automatic wait_cycle(longint cycle);
        wait_origin();
        if (edge_count > origin + cycle)
            miss($sformatf("cycle %0d of the test is already past", cycle));
        while (edge_count < origin + cycle)
            @(negedge core_clk);
    endtask

    // The start is taken at an edge S between the deciding edge of its write
    // and the response. BIST_EN rises at S + 1, so it reads 1 from S + 2 on,
    // and the first write is at S + 3, from which the taps count S.
    task automatic check_origin(input longint earliest, input string what);
        wait_origin();
        if (origin < start_accepted + 2 || origin < earliest || origin > start_answered)
            miss($sformatf("%s: the test took the start at edge %0d, outside %0d to %0d", what, origin,
                           earliest > start_accepted + 2 ? earliest : start_accepted + 2, start_answered));
        while (edge_count < origin + TURN_ON_CYCLES + 1)
            @(negedge core_clk);
        if (bist_en_rise != origin + 2)
            miss($sformatf("%s: BIST_EN first seen high at edge %0d, expected %0d (it rises at S + 1 = %0d)", what,
                           bist_en_rise, origin + 2, origin + 1));
        $display("%s: start accepted at edge %0d, taken at %0d (%s), BIST_EN up at %0d", what, start_accepted,
                 origin, fabric_edge(origin) ? "a fabric edge" : "between fabric edges", bist_en_rise);
    endtask

    // Moves the fabric clock by one core cycle while the register port is
    // idle, so that a test started at a fabric edge reads port B at the first
    // of its two core cycles.
    task automatic slip_fabric();
        wait (!bus_busy);
        slip_due = 1'b1;
        wait (!slip_due);
        @(negedge core_clk);
    endtask

    // The runs with a slip must reach a port-B read at the first cycle.
    task automatic check_first_cycle_reads(input string what);
        $display("%s: port B read %0d times at the first and %0d times at the second of its two core cycles", what,
                 port_b_first, port_b_second);
        if (port_b_first == 0)
            miss($sformatf("%s: no port-B read at the first of its two core cycles", what));
    endtask

    // Expected results, and the March model's results for the faults. One
    // process runs the model, so that its code exists once.
    logic [9:0] want_fails;
    logic [31:0] want_first;
    logic model_busy = 1'b0;

    always begin
        wait (model_busy);
        march_run();
        model_busy = 1'b0;
    end

    task automatic check_expected(input logic [9:0] fails, input logic [31:0] first, input string what);
        logic [9:0] model_fails;
        logic [31:0] model_first;
        model_busy = 1'b1;
        wait (!model_busy);
        results_at(TEST_CYCLES, model_fails, model_first);
        if (model_fails !== fails || model_first !== first)
            miss($sformatf("%s: the March model gives MBIST_FAILS %h, MBIST_FIRST %h; the bench expects %h, %h",
                           what, model_fails, model_first, fails, first));
        want_fails = fails;
        want_first = first;
    endtask

    function automatic logic [31:0] control_value(logic busy, logic done, logic [9:0] fails);
        return {29'd0, |fails, done, busy};
    endfunction

    // Polls MBIST_CONTROL across the edge at which BUSY falls, origin +
    // 92,163. A read that is answered by that edge must see BUSY, one that
    // is decided after it DONE, and one in between either.
    task automatic await_end(input string what, input logic results_defined = 1'b1);
        longint end_edge;
        logic [31:0] data;
        logic [1:0] response;
        longint accepted;
        longint answered;
        logic [31:0] busy_value;
        logic [31:0] done_value;
        logic [31:0] ignore;
        int polls_before = 0;
        int polls_after = 0;
        wait_origin();
        end_edge = origin + TEST_CYCLES;
        deadline = end_edge + 20000;
        // FAIL is a result, and undefined after scan_en or test_mode
        ignore = results_defined ? 32'h0 : FAIL;
        busy_value = control_value(1'b1, 1'b0, want_fails) & ~ignore;
        done_value = control_value(1'b0, 1'b1, want_fails) & ~ignore;
        while (edge_count < end_edge - 60)
            @(negedge core_clk);
        forever begin
            bus_access(1'b0, MBIST_CONTROL, 32'h0, data, response, accepted, answered);
            if (answered < 0)
                break;
            if (response !== OKAY)
                miss($sformatf("%s: MBIST_CONTROL answered %b at the end of the test", what, response));
            else if (answered <= end_edge) begin
                polls_before++;
                if ((data & ~ignore) !== busy_value)
                    miss($sformatf("%s: MBIST_CONTROL reads %h between edges %0d and %0d, before BUSY falls at %0d (expected %h)",
                                   what, data, accepted, answered, end_edge, busy_value));
            end else if (accepted + 2 > end_edge) begin
                polls_after++;
                if ((data & ~ignore) !== done_value)
                    miss($sformatf("%s: MBIST_CONTROL reads %h between edges %0d and %0d, after BUSY falls at %0d (expected %h)",
                                   what, data, accepted, answered, end_edge, done_value));
            end else if ((data & ~ignore) !== busy_value && (data & ~ignore) !== done_value) begin
                miss($sformatf("%s: MBIST_CONTROL reads %h across the end at %0d", what, data, end_edge));
            end
            if (accepted > end_edge + 40)
                break;
        end
        if (polls_before == 0 || polls_after == 0)
            miss($sformatf("%s: the polls did not cover the end of the test", what));
        stream_quiet = 1'b0;
        if (results_defined) begin
            read_expect(MBIST_FAILS, 32'(want_fails), {what, ": MBIST_FAILS"});
            read_expect(MBIST_FIRST, want_first, {what, ": MBIST_FIRST"});
        end
        if (schedule_checked)
            check_complete(what);
        if (bist_en_fall != end_edge + 1)
            miss($sformatf("%s: BIST_EN first seen low again at edge %0d, expected %0d (it falls with BUSY at %0d)",
                           what, bist_en_fall, end_edge + 1, end_edge));
        $display("%s: last operation at edge %0d, BIST_EN down at %0d, BUSY falls at %0d (cycle %0d)", what,
                 last_op_edge, bist_en_fall, end_edge, TEST_CYCLES);
        expect_no_test();
    endtask

    // The results that a read between two edges may see: a read's failure
    // shows by the end of its compare, and no earlier than its first cycle.
    task automatic results_window(input longint accepted, input longint answered, output logic [9:0] fails_early,
                                  output logic [31:0] first_early, output logic [9:0] fails_late,
                                  output logic [31:0] first_late);
        results_at(int'(accepted - origin), fails_early, first_early);
        results_at(int'(answered - origin) + READ_CYCLES, fails_late, first_late);
    endtask

    // Results of the test so far, at a time when no failing read is being
    // compared
    task automatic check_so_far(input string what);
        logic [9:0] fails_early;
        logic [31:0] first_early;
        logic [9:0] fails_late;
        logic [31:0] first_late;
        wait_origin();
        results_window(edge_count, edge_count + 60, fails_early, first_early, fails_late, first_late);
        if (fails_early !== fails_late || first_early !== first_late)
            miss($sformatf("%s: a failing read is compared during the reads of the results", what));
        read_expect(MBIST_CONTROL, control_value(1'b1, 1'b0, fails_early), {what, ": MBIST_CONTROL so far"});
        read_expect(MBIST_FAILS, 32'(fails_early), {what, ": MBIST_FAILS so far"});
        read_expect(MBIST_FIRST, first_early, {what, ": MBIST_FIRST so far"});
    endtask

    task automatic check_cleared(input string what);
        read_expect(MBIST_CONTROL, 32'h0, {what, ": MBIST_CONTROL"});
        read_expect(MBIST_FAILS, 32'h0, {what, ": MBIST_FAILS"});
        read_expect(MBIST_FIRST, 32'h0, {what, ": MBIST_FIRST"});
    endtask

    // A core reset first sampled low at edge j stops the test. The internal
    // reset is high from edge j + 2 on, where the operations stop (the taps
    // allow no BIST access after it), and BIST_EN falls one edge after the
    // last cycle that held an operation, at j + 3 or j + 4. A cycle holds an
    // operation where a BIST_MEN pin is 1 at its end, port B's two cycles
    // included, so BIST_EN falls two edges after the last such edge, and no
    // earlier than j + 3; it then reads 0 from the edge after. After a scan
    // shift the test's state is unknown, and BIST_EN must only be 0 by then.
    task automatic check_stopped(input longint first_low, input string what, input logic state_known = 1'b1);
        longint fall_edge;
        fall_edge = last_men_edge + 2 > first_low + 3 ? last_men_edge + 2 : first_low + 3;
        if (fall_edge > first_low + 4)
            miss($sformatf("%s: a BIST_MEN pin high at edge %0d after a core reset first sampled at %0d", what,
                           last_men_edge, first_low));
        if (bist_en_now !== 1'b0)
            miss($sformatf("%s: BIST_EN reads %b after a core reset first sampled at %0d", what, bist_en_now,
                           first_low));
        else if (state_known && bist_en_fall != fall_edge + 1)
            miss($sformatf("%s: BIST_EN first seen low at edge %0d after a core reset first sampled at %0d and BIST_MEN last high at %0d, expected %0d",
                           what, bist_en_fall, first_low, last_men_edge, fall_edge + 1));
        else if (!state_known && bist_en_fall > fall_edge + 1)
            miss($sformatf("%s: BIST_EN first seen low at edge %0d after a core reset first sampled at %0d, expected by %0d",
                           what, bist_en_fall, first_low, fall_edge + 1));
        stream_quiet = 1'b0;
    endtask

    // Faults
    function automatic void add_fault(input fault_kind_t kind, input int macro, input int address, input int bit_a,
                                      input logic value = 1'b0, input int address2 = 0, input int bit_b = 0);
        fault_t fault;
        fault.kind = kind;
        fault.macro = macro;
        fault.address = address;
        fault.address2 = address2;
        fault.bit_a = bit_a;
        fault.bit_b = bit_b;
        fault.value = value;
        faults.push_back(fault);
    endfunction

    // Each run's faults and the results that the rules of the
    // specification give them, worked out by hand: a cell stuck at 1 fails
    // at the r0 of M1, one stuck at 0 or unable to rise at the r1 of M2.
    // Two addresses on one word fail at the second, where the read of M1
    // finds the w1 of the first. The coupling of bits 22 and 23 of word 0x45
    // (bit 23 set by a rise of bit 22) is masked in the solid pass and found
    // at the r0 of M1 in the checkerboard pass, whose w0 of M0 raises bit 22
    // and not bit 23. The coupling of words 0xA0 and 0xA1 (bit 8 of 0xA1
    // cleared by a rise of bit 8 of 0xA0) is found at the r1 of M4 at 0xA1,
    // after M3 raised 0xA0 behind it.
    task automatic fault_case(input string name, output logic known);
        logic [9:0] fails;
        logic [31:0] first;
        faults.delete();
        known = 1'b1;
        case (name)
            "stuck0_48": begin
                add_fault(STUCK, 1, 'h37, 29, 1'b0);
                fails = 10'h002;
                first = 32'h8001_1D37;
            end
            "stuck1_48": begin
                add_fault(STUCK, 3, 'hC4, 47, 1'b1);
                fails = 10'h008;
                first = 32'h8003_2FC4;
            end
            "stuck0_64": begin
                add_fault(STUCK, 4, 'h00, 0, 1'b0);
                fails = 10'h010;
                first = 32'h8004_0000;
            end
            "stuck1_64": begin
                add_fault(STUCK, 7, 'hFF, 63, 1'b1);
                fails = 10'h080;
                first = 32'h8007_3FFF;
            end
            "stuck0_32": begin
                add_fault(STUCK, 8, 'h81, 16, 1'b0);
                fails = 10'h100;
                first = 32'h8008_1081;
            end
            "stuck1_32": begin
                add_fault(STUCK, 9, 'h2A, 31, 1'b1);
                fails = 10'h200;
                first = 32'h8009_1F2A;
            end
            // the interface specification's example
            "example": begin
                add_fault(STUCK, 6, 'h5A, 37, 1'b1);
                fails = 10'h040;
                first = 32'h8006_255A;
            end
            "transition": begin
                add_fault(TRANSITION, 5, 'h6B, 40);
                fails = 10'h020;
                first = 32'h8005_286B;
            end
            "decoder": begin
                add_fault(ALIAS, 2, 'h12, 0, 1'b0, 'h9C);
                fails = 10'h004;
                first = 32'h8002_009C;
            end
            "coupling_bits": begin
                add_fault(COUPLING_BITS, 6, 'h45, 22, 1'b1, 'h45, 23);
                fails = 10'h040;
                first = 32'h8006_1745;
            end
            "coupling_words": begin
                add_fault(COUPLING_WORDS, 0, 'hA0, 8, 1'b0, 'hA1, 8);
                fails = 10'h001;
                first = 32'h8000_08A1;
            end
            // Order of the results: at address 0x08 macros 0, 1, 5 and 9
            // fail in the r0 of M1. The fields go bank by bank, so macro 0's
            // third field (bits 40 and 45) comes before macro 1's second
            // (bits 20 and 27) and third (bit 47); macro 6 fails at 0x02 only
            // in M2.
            "order": begin
                add_fault(STUCK, 0, 'h08, 45, 1'b1);
                add_fault(STUCK, 0, 'h08, 40, 1'b1);
                add_fault(STUCK, 9, 'h08, 0, 1'b1);
                add_fault(STUCK, 5, 'h08, 50, 1'b1);
                add_fault(STUCK, 5, 'h08, 12, 1'b1);
                add_fault(STUCK, 1, 'h08, 47, 1'b1);
                add_fault(STUCK, 1, 'h08, 27, 1'b1);
                add_fault(STUCK, 1, 'h08, 20, 1'b1);
                add_fault(STUCK, 6, 'h02, 7, 1'b0);
                add_fault(STUCK, 0, 'h09, 0, 1'b1);
                fails = 10'h263;
                first = 32'h8000_2808;
            end
            default: known = 1'b0;
        endcase
        if (known)
            check_expected(fails, first, name);
    endtask

    // Runs

    task automatic test_march();
        deadline = 120000;
        power_up();
        check_cleared("after reset");
        check_expected(10'h000, 32'h0, "march");
        begin_test("march");
        check_origin(0, "march");
        read_expect(MBIST_CONTROL, BUSY, "march: MBIST_CONTROL after the start");
        await_end("march");
        read_expect(MBIST_CONTROL, DONE, "march: MBIST_CONTROL after the test");
    endtask

    // The faults of the FIFO halves are found with the fabric clock moved
    // after the start, so that port B reads at the first of its two cycles.
    task automatic test_fault();
        logic moved;
        moved = test_name == "stuck0_32" || test_name == "stuck1_32";
        deadline = 120000;
        power_up();
        begin_test(test_name);
        check_origin(0, test_name);
        if (moved)
            slip_fabric();
        if (test_name == "order") begin
            wait_cycle(M2_START - 600);
            check_so_far("order, after M1");
        end
        await_end(test_name);
        if (moved)
            check_first_cycle_reads(test_name);
        faults.delete();
    endtask

    // scan shift with random contents, from power-up, in mid-test and in
    // traffic, and test_mode alone in mid-test
    // The clock process reads the mode at each falling edge, so the mode is
    // set between a core edge at which the fabric clock falls and the falling
    // edge after it; the fabric clock is low then, and it rises again at the
    // edges of its own parity.
    task automatic set_shift_mode(input logic shift);
        @(posedge core_clk);
        while (fabric_edge(edge_count))
            @(posedge core_clk);
        shift_mode = shift;
        @(negedge core_clk);
    endtask

    // scan_en and test_mode change a quarter cycle after a falling edge,
    // away from both clock edges; returns at the next falling edge.
    task automatic set_scan(input logic enable, input logic mode);
        #(period_ns / 4.0);
        scan_en = enable;
        test_mode = mode;
        if (enable)
            rest_rule_on = 1'b0;
        @(negedge core_clk);
    endtask

    // The design's own assertions hold only in function from a reset, so
    // they are off from a shift to the next reset.
    task automatic shift_phase(input int cycles, input logic reset_at_end = 1'b0);
        $assertoff;
        @(negedge core_clk);
        set_scan(1'b1, 1'b1);
        inputs_random = 1'b1;
        set_shift_mode(1'b1);
        repeat (cycles) begin
            @(negedge core_clk);
            s_axil_awvalid = 1'($urandom);
            s_axil_wvalid = 1'($urandom);
            s_axil_arvalid = 1'($urandom);
            s_axil_bready = 1'($urandom);
            s_axil_rready = 1'($urandom);
            s_axil_awaddr = 16'($urandom);
            s_axil_araddr = 16'($urandom);
            s_axil_wdata = $urandom;
            s_axil_wstrb = 4'($urandom);
            m_axis_tready = 1'($urandom);
        end
        set_shift_mode(1'b0);
        inputs_random = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        m_axis_tready = 1'b1;
        adc_strobe = 1'b0;
        // With test_mode the reset ports act at once, and the synchronizers
        // take the reset before test_mode falls.
        if (reset_at_end) begin
            core_rst_n = 1'b0;
            fabric_rst_n = 1'b0;
        end
        repeat (4) @(negedge core_clk);
        set_scan(1'b0, 1'b0);
    endtask

    task automatic load_pulse_tables();
        for (int iy = 18; iy <= 19; iy++)
            for (int ix = 18; ix <= 19; ix++) begin
                write_expect(LINEARITY_BASE + 16'(16 * (iy * 32 + ix)), 32'h0, OKAY, "linearity dx");
                write_expect(LINEARITY_BASE + 16'(16 * (iy * 32 + ix) + 4), 32'h0, OKAY, "linearity dy");
                write_expect(LINEARITY_BASE + 16'(16 * (iy * 32 + ix) + 8), 32'h4000, OKAY, "linearity gain");
            end
        for (int ux = 36; ux <= 39; ux++)
            write_expect(UNIFORMITY_BASE + 16'(4 * (36 * 64 + ux)), 32'hFFFF, OKAY, "uniformity");
    endtask

    task automatic test_scan();
        longint first_low;
        deadline = 200000;

        // from power-up, no reset
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
        shift_phase(400, 1'b1);
        power_up();

        // in mid-test: scan_en first with the functional clocks, then shift
        begin_test("scan, mid-test");
        check_origin(0, "scan, mid-test");
        wait_cycle(m1_read(5) + 7);
        expect_unchecked();
        $assertoff;
        set_scan(1'b1, 1'b1);
        wait_cycles(2 * STEP_CYCLES);
        shift_phase(200);
        wait_cycles(100);
        reset_pulse(1'b1, 1'b1, RESET_CYCLES, first_low);
        check_stopped(first_low, "scan, after the reset", 1'b0);
        check_cleared("scan, after the reset");
        expect_no_test();
        allow_writes();

        // in traffic: test_mode alone, and then scan_en, over each cycle from
        // the end of integration to the FIFO write of twenty events, then
        // shift
        write_expect(SETTLE_SAMPLES, 32'd0, OKAY, "SETTLE_SAMPLES");
        load_pulse_tables();
        write_expect(CTRL, 32'd1, OKAY, "CTRL");
        strobes_on = 1'b1;
        wait_strobes(8);
        $assertoff;
        for (int i = 0; i < 40; i++) begin
            fork
                pulse_on_tube();
                begin
                    wait_strobes(29);
                    wait_cycles(2 * (i % 20));
                    set_scan(i >= 20, i < 20);
                    wait_cycles(1);
                    set_scan(1'b0, 1'b0);
                end
            join
            wait_strobes(12);
        end
        fork
            pulse_on_tube();
            begin
                wait_strobes(30);
                shift_phase(100);
            end
        join
        strobes_on = 1'b0;
        reset_pulse(1'b1, 1'b1, RESET_CYCLES, first_low);

        // test_mode alone in mid-test holds every MEN and BIST_MEN low; the
        // test still ends at S + 92,163, with its results undefined
        begin_test("scan, test_mode");
        check_origin(0, "scan, test_mode");
        check_expected(10'h000, 32'h0, "scan, test_mode");
        wait_cycle(20000);
        expect_unchecked();
        set_scan(1'b0, 1'b1);
        wait_cycles(3000);
        set_scan(1'b0, 1'b0);
        await_end("scan, test_mode", 1'b0);
        read_expect(MBIST_CONTROL, DONE, "scan, test_mode: MBIST_CONTROL after the test", OKAY, FAIL);
    endtask

    // core reset in mid-test at 36 offsets across a step of M1, each followed
    // in its first cycle by a read of the results or by the next start; then
    // the same with the fabric clock moved by a core cycle after each start,
    // so that port B reads at the first of its two cycles, and a whole test
    task automatic test_reset_core();
        longint first_low;
        string what;
        localparam int OFFSETS = 36;
        deadline = 200000;
        power_up();
        add_fault(STUCK, 4, 'h03, 9, 1'b1);
        check_expected(10'h010, 32'h8004_0903, "reset_core");
        begin_test("reset_core");
        for (int d = 0; d < 2 * OFFSETS; d++) begin
            what = $sformatf("reset_core, offset %0d%s", d % OFFSETS, d < OFFSETS ? "" : ", fabric clock moved");
            check_origin(d == 0 ? 0 : first_low + RESET_CYCLES + 2, what);
            if (d >= OFFSETS)
                slip_fabric();
            if (d == 0) begin
                wait_cycle(m1_read(6));
                check_so_far("reset_core, before the first reset");
            end
            wait_cycle(m1_read(8) + d % OFFSETS - 1);
            reset_pulse(1'b1, 1'b0, RESET_CYCLES, first_low);
            check_stopped(first_low, what);
            if (d % 2 == 0) begin
                check_cleared(what);
                begin_test("reset_core");
            end else begin
                begin_test("reset_core");
                // the start waits in the port until the core is out of reset
            end
        end
        check_origin(first_low + RESET_CYCLES + 2, "reset_core, last start");
        await_end("reset_core");
        check_first_cycle_reads("reset_core");
    endtask

    // fabric reset in mid-test at 36 offsets across the FIFO's reads in M1,
    // each followed in its first cycle by a read of MBIST_CONTROL; the test
    // goes on to its end
    task automatic test_reset_fabric();
        longint first_low;
        logic [9:0] fails_early;
        logic [31:0] first_early;
        logic [9:0] fails_late;
        logic [31:0] first_late;
        logic [31:0] data;
        logic [1:0] response;
        longint accepted;
        longint answered;
        localparam int OFFSETS = 36;
        deadline = 200000;
        power_up();
        add_fault(STUCK, 8, 'h30, 12, 1'b1);
        check_expected(10'h100, 32'h8008_0C30, "reset_fabric");
        begin_test("reset_fabric");
        check_origin(0, "reset_fabric");
        write_expect(CTRL, 32'd1, OKAY, "reset_fabric: ACQ_ENABLE in mid-test");
        read_expect(CTRL, 32'd1, "reset_fabric: CTRL in mid-test");
        for (int d = 0; d < OFFSETS; d++) begin
            wait_cycle(m1_read(16 + 2 * d) + d - 1);
            reset_pulse(1'b0, 1'b1, RESET_CYCLES, first_low);
            bus_access(1'b0, MBIST_CONTROL, 32'h0, data, response, accepted, answered);
            results_window(accepted, answered, fails_early, first_early, fails_late, first_late);
            if (response !== OKAY)
                miss($sformatf("reset_fabric, offset %0d: MBIST_CONTROL answered %b", d, response));
            else if (data !== control_value(1'b1, 1'b0, fails_early) && data !== control_value(1'b1, 1'b0, fails_late))
                miss($sformatf("reset_fabric, offset %0d: MBIST_CONTROL reads %h after the reset", d, data));
            if (d == 0) begin
                read_expect(CTRL, 32'd0, "reset_fabric: CTRL after a fabric reset");
                read_expect(FIFO_LEVEL, 32'd0, "reset_fabric: FIFO_LEVEL after a fabric reset");
            end
        end
        await_end("reset_fabric");
    endtask

    // both resets in mid-test, once followed by a read of the results and
    // once by a start, which then runs to its end
    task automatic test_reset_both();
        longint first_low;
        deadline = 200000;
        power_up();
        add_fault(STUCK, 2, 'h05, 1, 1'b1);
        check_expected(10'h004, 32'h8002_0105, "reset_both");
        begin_test("reset_both");
        check_origin(0, "reset_both");
        wait_cycle(5000);
        check_so_far("reset_both, before the first reset");
        reset_pulse(1'b1, 1'b1, RESET_CYCLES, first_low);
        check_stopped(first_low, "reset_both, first");
        check_cleared("reset_both, first");
        begin_test("reset_both");
        check_origin(0, "reset_both, second");
        write_expect(CTRL, 32'd1, OKAY, "reset_both: ACQ_ENABLE in mid-test");
        wait_cycle(20000);
        reset_pulse(1'b1, 1'b1, RESET_CYCLES, first_low);
        check_stopped(first_low, "reset_both, second");
        begin_test("reset_both");
        check_origin(first_low + RESET_CYCLES + 2, "reset_both, third");
        read_expect(CTRL, 32'd0, "reset_both: CTRL after both resets");
        await_end("reset_both");
    endtask

    // starts that are refused, and what the rest of the block shows while
    // the test runs
    task automatic test_starts();
        logic [31:0] live_during;
        logic [31:0] data;
        logic [1:0] response;
        longint accepted;
        longint answered;
        longint end_edge;
        deadline = 300000;
        power_up();

        // writes that start nothing
        write_expect(MBIST_CONTROL, 32'h0, OKAY, "starts: a write of 0");
        write_expect(MBIST_FAILS, 32'h3FF, SLVERR, "starts: MBIST_FAILS is read-only");
        write_expect(MBIST_FIRST, 32'h8000_0000, SLVERR, "starts: MBIST_FIRST is read-only");
        check_cleared("starts, before a start");

        // a start while the core sees ACQ_ENABLE
        write_expect(CTRL, 32'd1, OKAY, "starts: ACQ_ENABLE");
        wait_cycles(10);
        start_test(SLVERR, "starts, ACQ_ENABLE set");
        check_cleared("starts, refused with ACQ_ENABLE set");
        write_expect(CTRL, 32'd0, OKAY, "starts: ACQ_ENABLE cleared");
        wait_cycles(10);

        // a test, and a start while it runs
        add_fault(STUCK, 4, 'h01, 3, 1'b1);
        check_expected(10'h010, 32'h8004_0301, "starts");
        begin_test("starts");
        check_origin(0, "starts");
        read_expect(MBIST_CONTROL, BUSY, "starts: MBIST_CONTROL after the start");
        start_test(SLVERR, "starts, while busy");

        // table accesses, FIFO_LEVEL, counters and ACQ_ENABLE during the test
        write_expect(LINEARITY_BASE, 32'h1234, SLVERR, "starts: linearity write in the test");
        write_expect(UNIFORMITY_BASE + 16'h0104, 32'h5678, SLVERR, "starts: uniformity write in the test");
        read_expect(LINEARITY_BASE + 16'h0014, 32'h0, "starts: linearity read in the test", SLVERR);
        read_expect(UNIFORMITY_BASE + 16'h0208, 32'h0, "starts: uniformity read in the test", SLVERR);
        read_expect(FIFO_LEVEL, 32'h0, "starts: FIFO_LEVEL in the test");
        read_expect(EVENTS, 32'h0, "starts: EVENTS in the test");
        read_value(LIVE_CYCLES, live_during, "starts: LIVE_CYCLES in the test");
        write_expect(SETTLE_SAMPLES, 32'd0, OKAY, "starts: SETTLE_SAMPLES in the test");
        write_expect(CTRL, 32'd1, OKAY, "starts: ACQ_ENABLE in the test");
        read_expect(CTRL, 32'd1, "starts: CTRL in the test");
        strobes_on = 1'b1;
        wait_cycle(m1_read(4));
        check_so_far("starts, in the test");
        for (int i = 0; i < 10; i++) begin
            pulse_on_tube();
            wait_strobes(40);
        end
        strobes_on = 1'b0;
        read_expect(LIVE_CYCLES, live_during, "starts: LIVE_CYCLES in the test, later");
        read_expect(EVENTS, 32'h0, "starts: EVENTS in the test, later");
        read_expect(FIFO_LEVEL, 32'h0, "starts: FIFO_LEVEL in the test, later");
        await_end("starts");
        strobes_on = 1'b1;
        end_edge = origin + TEST_CYCLES;
        faults.delete();

        // LIVE_CYCLES counts again from the end of the test only
        bus_access(1'b0, LIVE_CYCLES, 32'h0, data, response, accepted, answered);
        if (response !== OKAY || longint'(data - live_during) + 4 < accepted - end_edge
            || longint'(data - live_during) > answered - end_edge + 4)
            miss($sformatf("starts: LIVE_CYCLES grew by %0d from the test to a read between edges %0d and %0d, %0d and %0d edges after its end",
                           data - live_during, accepted, answered, accepted - end_edge, answered - end_edge));

        // a run starts after the test: one event
        load_pulse_tables();
        pulse_on_tube();
        wait_strobes(60);
        read_expect(EVENTS, 32'd1, "starts: EVENTS after the test");
        if (words != 1)
            miss($sformatf("starts: %0d words after one event, expected 1", words));

        // a start while acquisition runs
        start_test(SLVERR, "starts, acquisition on");
        read_expect(MBIST_CONTROL, DONE | FAIL, "starts: MBIST_CONTROL after a refused start");
        read_expect(MBIST_FAILS, 32'h010, "starts: MBIST_FAILS after a refused start");
        read_expect(MBIST_FIRST, 32'h8004_0301, "starts: MBIST_FIRST after a refused start");

        // with an event in an engine
        m_axis_tready = 1'b0;
        fork
            pulse_on_tube();
            begin
                wait_strobes(3);
                write_expect(CTRL, 32'd0, OKAY, "starts: ACQ_ENABLE cleared");
                wait_cycles(10);
                start_test(SLVERR, "starts, an event in an engine");
            end
        join

        // with a word presented on the stream, then one more in the FIFO
        wait_strobes(40);
        read_expect(FIFO_LEVEL, 32'd0, "starts: FIFO_LEVEL with a word presented");
        if (m_axis_tvalid !== 1'b1)
            miss("starts: no word presented after the event");
        start_test(SLVERR, "starts, a word presented");
        write_expect(CTRL, 32'd1, OKAY, "starts: ACQ_ENABLE");
        wait_strobes(4);
        pulse_on_tube();
        wait_strobes(4);
        write_expect(CTRL, 32'd0, OKAY, "starts: ACQ_ENABLE cleared");
        wait_strobes(40);
        read_expect(FIFO_LEVEL, 32'd1, "starts: FIFO_LEVEL with a word in the FIFO");
        start_test(SLVERR, "starts, a word in the FIFO");
        read_expect(MBIST_CONTROL, DONE | FAIL, "starts: MBIST_CONTROL after the refused starts");

        // with the stream empty, a start clears the results
        m_axis_tready = 1'b1;
        wait_cycles(40);
        read_expect(FIFO_LEVEL, 32'd0, "starts: FIFO_LEVEL drained");
        if (words != 3)
            miss($sformatf("starts: %0d words after three events, expected 3", words));
        check_expected(10'h000, 32'h0, "starts, second");
        begin_test("starts, second");
        check_origin(0, "starts, second");
        read_expect(MBIST_CONTROL, BUSY, "starts: MBIST_CONTROL after the second start");
        read_expect(MBIST_FAILS, 32'h0, "starts: MBIST_FAILS after the second start");
        read_expect(MBIST_FIRST, 32'h0, "starts: MBIST_FIRST after the second start");
        await_end("starts, second");
        read_expect(EVENTS, 32'd3, "starts: EVENTS at the end");
        strobes_on = 1'b0;
    endtask

    // Starts right after ACQ_ENABLE is cleared (design review B1). The core
    // sees the clear two to three cycles after the fabric edge that takes
    // it, which is no earlier than the write's deciding edge D and no later
    // than its response R, and it takes no start until it has seen the clear
    // for 7 cycles. A start taken at S before D + 9 is therefore a miss, and
    // so is one refused although nothing is in flight and its own deciding
    // edge is R + 11 or later. Then a start against a crossing in flight: the
    // clear is written from 8 cycles before to 7 cycles after the pulse
    // reaches the bus, with the strobes on either parity of edges, and the
    // start follows it at once. A start that is taken must find the trigger
    // without an engine, so EVENTS must not count it.
    task automatic test_acq_clear();
        logic [31:0] data;
        logic [1:0] response;
        longint accepted;
        longint answered;
        longint first_low;
        logic [31:0] events_before;
        logic [31:0] events_during;
        string what;
        int taken = 0;
        int refused = 0;
        int counted = 0;
        deadline = 100000;
        power_up();

        // the start at once, and one to three fabric cycles later
        for (int delay = 0; delay < 4; delay++) begin
            what = $sformatf("acq_clear, delay %0d", delay);
            write_expect(CTRL, 32'd1, OKAY, {what, ": ACQ_ENABLE"});
            wait_cycles(20);
            bus_access(1'b1, CTRL, 32'd0, data, response, accepted, answered);
            wait_cycles(2 * delay);
            start_after_clear(accepted + 2, answered - 2, 1'b1, what, response);
            if (response === OKAY) begin
                wait_cycles(40);
                reset_pulse(1'b1, 1'b0, RESET_CYCLES, first_low);
                check_stopped(first_low, what);
                expect_no_test();
                allow_writes();
            end
        end

        // against a crossing in flight
        write_expect(SETTLE_SAMPLES, 32'd0, OKAY, "acq_clear: SETTLE_SAMPLES");
        load_pulse_tables();
        for (int i = 0; i < 32; i++) begin
            what = $sformatf("acq_clear, clear %0d cycles from the pulse, strobes at %s edges", i / 2 - 8,
                             i % 2 == 0 ? "odd" : "even");
            do
                @(posedge core_clk);
            while (edge_count % 2 != i % 2);
            strobes_on = 1'b1;
            @(negedge core_clk);
            write_expect(CTRL, 32'd1, OKAY, {what, ": ACQ_ENABLE"});
            wait_strobes(8);
            read_value(EVENTS, events_before, {what, ": EVENTS"});
            wait_strobes(1);
            fork
                begin
                    wait_cycles(8);
                    pulse_on_tube();
                end
                begin
                    wait_cycles(i / 2);
                    bus_access(1'b1, CTRL, 32'd0, data, response, accepted, answered);
                    start_after_clear(accepted + 2, answered - 2, 1'b0, what, response);
                end
            join
            if (response === OKAY) begin
                taken++;
                wait_cycles(80);
                read_value(EVENTS, events_during, {what, ": EVENTS"});
                if (events_during !== events_before)
                    miss($sformatf("%s: the start was taken, and the trigger took an engine (EVENTS %0d, %0d before)",
                                   what, events_during, events_before));
                reset_pulse(1'b1, 1'b0, RESET_CYCLES, first_low);
                check_stopped(first_low, what);
                expect_no_test();
                allow_writes();
            end else begin
                refused++;
                wait_strobes(40);
                read_value(EVENTS, events_during, {what, ": EVENTS"});
                if (events_during != events_before)
                    counted++;
            end
            strobes_on = 1'b0;
            wait_cycles(40);
        end
        $display("acq_clear: %0d starts taken, %0d refused, %0d of them with the trigger's event counted", taken,
                 refused, counted);
        if (taken == 0 || counted == 0)
            miss("acq_clear: the sweep did not reach both a start taken and one refused for an event in flight");
    endtask

    // A start at once after a clear of ACQ_ENABLE decided at edge `decided`
    // and answered at `responded`; `alone` where nothing can be in flight.
    task automatic start_after_clear(input longint decided, input longint responded, input logic alone,
                                     input string what, output logic [1:0] response);
        logic [31:0] data;
        expect_test();
        bus_access(1'b1, MBIST_CONTROL, 32'h1, data, response, start_accepted, start_answered);
        if (response === OKAY) begin
            stream_quiet = 1'b1;
            check_origin(0, what);
            if (origin < decided + 9)
                miss($sformatf("%s: the start was taken at edge %0d, %0d edges after the clear was decided",
                               what, origin, origin - decided));
        end else begin
            if (alone && start_accepted + 2 >= responded + 11)
                miss($sformatf("%s: a start decided at edge %0d, %0d edges after the clear's response, answered %b",
                               what, start_accepted + 2, start_accepted + 2 - responded, response));
            wait_cycles(20);
            if (origin >= 0 || bist_en_rise >= 0)
                miss($sformatf("%s: a refused start started the test", what));
            expect_no_test();
        end
        $display("%s: clear decided at edge %0d and answered at %0d, start accepted at %0d, answered %b%s", what,
                 decided, responded, start_accepted, response,
                 response === OKAY ? $sformatf(", taken at %0d", origin) : "");
    endtask

    initial begin
        logic known;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "march";
        case (test_name)
            "march":        test_march();
            "scan":         test_scan();
            "reset_core":   test_reset_core();
            "reset_fabric": test_reset_fabric();
            "reset_both":   test_reset_both();
            "starts":       test_starts();
            "acq_clear":    test_acq_clear();
            default: begin
                fault_case(test_name, known);
                if (known)
                    test_fault();
                else begin
                    miss($sformatf("unknown test %s", test_name));
                    end_test();
                end
            end
        endcase
        foreach (found[m])
            if (found[m] != 1)
                miss($sformatf("macro %s found %0d times in the design", MACRO_NAMES[m], found[m]));
        end_test();
    end

endmodule
