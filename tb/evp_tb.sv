// Self-checking top-level testbench of evp, against the reference model's cases
module evp_tb;

    // register map
    localparam logic [15:0] CTRL               = 16'h0000;
    localparam logic [15:0] TRIG_LEVEL         = 16'h0004;
    localparam logic [15:0] REARM_LEVEL        = 16'h0008;
    localparam logic [15:0] PULSE_LEVEL        = 16'h000C;
    localparam logic [15:0] PILEUP_STEP        = 16'h0010;
    localparam logic [15:0] TUBE_THRESHOLD     = 16'h0014;
    localparam logic [15:0] SETTLE_SAMPLES     = 16'h0018;
    localparam logic [15:0] BASELINE_SHIFT     = 16'h001C;
    localparam logic [15:0] DEAD_TIME          = 16'h0020;
    localparam logic [15:0] STATUS             = 16'h0024;
    localparam logic [15:0] EVENTS             = 16'h0100;
    localparam logic [15:0] PILEUP_TRIGGERS    = 16'h0104;
    localparam logic [15:0] LOST_TRIGGERS      = 16'h0108;
    localparam logic [15:0] TIMESTAMP          = 16'h010C;
    localparam logic [15:0] PILEUP_DROPS       = 16'h0110;
    localparam logic [15:0] DEADTIME_DROPS     = 16'h0114;
    localparam logic [15:0] PASSED             = 16'h0118;
    localparam logic [15:0] LIVE_CYCLES        = 16'h011C;
    localparam logic [15:0] UNIFORMITY_REJECTS = 16'h0120;
    localparam logic [15:0] LFSR               = 16'h0124;
    localparam logic [15:0] FIFO_DROPS         = 16'h0128;
    localparam logic [15:0] FIFO_LEVEL         = 16'h012C;
    localparam logic [15:0] LINEARITY_BASE     = 16'h4000;
    localparam logic [15:0] UNIFORMITY_BASE    = 16'h8000;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // A register access that takes longer than this many fabric cycles is a miss.
    localparam int BUS_LIMIT = 64;

    // From the strobe of sample n+29 to the word at the port: end of
    // integration by cycle 4, 30 cycles to the FIFO write, 8 for the FIFO and
    // the stream register.
    localparam int WORD_DEADLINE = 42;
    localparam int MISS_LIMIT = 40;
    localparam int RECORDS = 16384;

    // case file records, as model/cases.py writes them
    localparam logic [7:0] TAG_HEADER  = 8'h00;
    localparam logic [7:0] TAG_SETUP   = 8'h01;
    localparam logic [7:0] TAG_PULSE   = 8'h02;
    localparam logic [7:0] TAG_ACTION  = 8'h03;
    localparam logic [7:0] TAG_FILL    = 8'h04;
    localparam logic [7:0] TAG_WORD    = 8'h10;
    localparam logic [7:0] TAG_COUNTER = 8'h11;
    localparam logic [7:0] TAG_END     = 8'hFF;

    localparam int ACTION_STROBES      = 1;
    localparam int ACTION_CORE_RESET   = 2;
    localparam int ACTION_FABRIC_RESET = 3;
    localparam int ACTION_BOTH_RESET   = 4;
    localparam int ACTION_TREADY       = 5;
    localparam int ACTION_WRITE        = 6;
    localparam int ACTION_READ         = 7;
    localparam int ACTION_MARK         = 8;
    localparam int ACTION_END          = 15;

    localparam int KIND_FAST_SPREAD  = 1;
    localparam int KIND_SHAPED_SINGLE = 2;
    localparam int KIND_FAST_SINGLE  = 3;
    localparam int KIND_STEP_ALL     = 4;
    localparam int KIND_FLAT_ALL     = 5;

    typedef struct packed {
        longint      at;
        logic [7:0] code;
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0] strobe;
        logic [3:0] flags;
        logic [31:0] mask;
    } action_t;

    typedef struct packed {
        int start;
        int row;
        int col;
        int amplitude;
        int length;
        int skew_x;
        int skew_y;
        int kind;
    } pulse_t;

    typedef struct packed {
        logic        relative;
        int          end_strobe;
        logic [63:0] word;
    } word_t;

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
    logic m_axis_tready = 1'b0;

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

    // Clocks
    // Both clocks change in one process, so their rising edges fall in the
    // same time step. A fabric_clk made by a nonblocking divider would rise a
    // delta later and let fabric registers see core registers' new values.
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

    // Fabric edges are the odd core edges. Inputs of the fabric side change
    // at the falling edge after a fabric edge (drive point), and its outputs
    // are read at the falling edge before the next one (sample point).
    function automatic logic at_drive_point();
        return core_edge % 2 == 1;
    endfunction

    task automatic next_point();
        @(negedge core_clk);
    endtask

    task automatic align_drive_point();
        @(negedge core_clk);
        if (!at_drive_point())
            @(negedge core_clk);
    endtask

    // Misses
    int misses = 0;
    string test_name = "";
    string case_name = "";

    task automatic finish_test();
        if (misses == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL: %0d misses in %s", misses, test_name);
        end
        $finish;
    endtask

    function automatic void miss(string what);
        misses++;
        $display("MISS [%s] edge %0d: %s", case_name, core_edge, what);
    endfunction

    always @(negedge core_clk)
        if (misses >= MISS_LIMIT) begin
            $display("too many misses, stopping");
            finish_test();
        end

    // Watchdog, moved on by each phase
    longint deadline = 100000;

    always @(posedge core_clk)
        if (core_edge > deadline) begin
            miss("watchdog: the test did not finish in time");
            finish_test();
        end

    // Case file
    logic [127:0] records [RECORDS];
    action_t actions[$];
    pulse_t pulses[$];
    pulse_t steps[$];
    word_t expected[$];
    logic [15:0] setup_address[$];
    logic [31:0] setup_data[$];
    logic [3:0] setup_strobe[$];
    logic [15:0] counter_address[$];
    logic [31:0] counter_value[$];
    int pedestal;
    int noise_mask;
    logic junk;
    longint schedule_length;
    logic uniformity_fill = 1'b0;
    logic [15:0] uniformity_value;
    logic linearity_fill = 1'b0;

    task automatic load_case(input string name);
        string file_name;
        logic [127:0] entry;
        action_t action;
        pulse_t pulse;
        word_t word;
        case_name = name;
        file_name = {"tests/cases/bench/", name, ".hex"};
        for (int i = 0; i < RECORDS; i++)
            records[i] = {8'hEE, 120'h0};
        $readmemh(file_name, records);
        entry = records[0];
        if (entry[127:120] != TAG_HEADER || entry[119:104] != 16'hE7B0) begin
            miss({"cannot read the case file ", file_name});
            finish_test();
        end
        pedestal = int'(entry[95:84]);
        noise_mask = int'(entry[83:72]);
        junk = entry[64];
        schedule_length = longint'(entry[63:32]);
        for (int i = 1; i < RECORDS; i++) begin
            entry = records[i];
            case (entry[127:120])
                TAG_SETUP: begin
                    setup_address.push_back(entry[119:104]);
                    setup_data.push_back(entry[103:72]);
                    setup_strobe.push_back(entry[71:68]);
                end
                TAG_FILL: begin
                    if (entry[119:112] == 8'd1) begin
                        uniformity_fill = 1'b1;
                        uniformity_value = entry[111:96];
                    end else begin
                        linearity_fill = 1'b1;
                    end
                end
                TAG_PULSE: begin
                    pulse.start = int'(entry[119:96]);
                    pulse.row = int'(entry[95:92]);
                    pulse.col = int'(entry[91:88]);
                    pulse.amplitude = int'($signed(entry[87:72]));
                    pulse.length = int'(entry[71:64]);
                    pulse.skew_x = int'($signed(entry[63:60]));
                    pulse.skew_y = int'($signed(entry[59:56]));
                    pulse.kind = int'(entry[55:52]);
                    if (pulse.kind == KIND_STEP_ALL)
                        steps.push_back(pulse);
                    else
                        pulses.push_back(pulse);
                end
                TAG_ACTION: begin
                    action.at = longint'(entry[119:96]);
                    action.code = entry[95:88];
                    action.address = entry[87:72];
                    action.data = entry[71:40];
                    action.strobe = entry[39:36];
                    action.flags = entry[35:32];
                    action.mask = entry[31:0];
                    actions.push_back(action);
                end
                TAG_WORD: begin
                    word.relative = entry[112];
                    word.end_strobe = int'(entry[111:88]);
                    word.word = entry[63:0];
                    expected.push_back(word);
                end
                TAG_COUNTER: begin
                    counter_address.push_back(entry[119:104]);
                    counter_value.push_back(entry[103:72]);
                end
                TAG_END: break;
                default: begin
                    miss($sformatf("unreadable record %0d in %s", i, file_name));
                    finish_test();
                end
            endcase
        end
        if (entry[127:120] != TAG_END) begin
            miss({"case file has no end record: ", file_name});
            finish_test();
        end
    endtask

    // Sample bus
    // The samples follow one formula, which model/evp_model.py repeats:
    // pedestal, a hashed noise, the light of each pulse and pedestal steps.
    int strobe_count = 0;
    longint strobe_edges[];
    longint segment_edge[$];
    int segment_count[$];
    logic schedule_started = 1'b0;
    longint schedule_origin = 0;
    int first_pulse = 0;

    function automatic int spread_weight(int distance, int skew);
        int magnitude;
        int weight;
        magnitude = distance < 0 ? -distance : distance;
        if (magnitude > 2)
            return 0;
        weight = (magnitude == 0 ? 256 : magnitude == 1 ? 128 : 32) + skew * distance * 16;
        return weight < 0 ? 0 : weight;
    endfunction

    function automatic int shaped(int amplitude, int age, int kind);
        if (kind == KIND_FAST_SPREAD || kind == KIND_FAST_SINGLE || age >= 2)
            return amplitude;
        return age == 0 ? amplitude >>> 2 : amplitude >>> 1;
    endfunction

    function automatic logic [767:0] bus_samples(int strobe);
        int value [64];
        logic [31:0] hashed;
        int step_total;
        int age;
        int amplitude;
        logic [767:0] bus;
        step_total = 0;
        foreach (steps[i])
            if (steps[i].start <= strobe)
                step_total += steps[i].amplitude;
        for (int c = 0; c < 64; c++) begin
            hashed = 32'(strobe) * 32'd2654435761 + 32'(c) * 32'd40503;
            value[c] = pedestal + ((c * 3) & 15) + int'((hashed >> 16) & 32'(noise_mask)) + step_total;
        end
        while (first_pulse < pulses.size() && pulses[first_pulse].start + 256 <= strobe)
            first_pulse++;
        for (int i = first_pulse; i < pulses.size() && pulses[i].start <= strobe; i++) begin
            age = strobe - pulses[i].start;
            if (age >= pulses[i].length)
                continue;
            if (pulses[i].kind == KIND_FLAT_ALL) begin
                for (int c = 0; c < 64; c++)
                    value[c] += pulses[i].amplitude;
                continue;
            end
            for (int row = pulses[i].row - 2; row <= pulses[i].row + 2; row++) begin
                for (int col = pulses[i].col - 2; col <= pulses[i].col + 2; col++) begin
                    if (row < 0 || row > 7 || col < 0 || col > 7)
                        continue;
                    if ((pulses[i].kind == KIND_SHAPED_SINGLE || pulses[i].kind == KIND_FAST_SINGLE)
                        && (row != pulses[i].row || col != pulses[i].col))
                        continue;
                    amplitude = (pulses[i].amplitude * spread_weight(col - pulses[i].col, pulses[i].skew_x)
                                 * spread_weight(row - pulses[i].row, pulses[i].skew_y)) >>> 16;
                    value[row * 8 + col] += shaped(amplitude, age, pulses[i].kind);
                end
            end
        end
        for (int c = 0; c < 64; c++) begin
            if (value[c] < 0)
                value[c] = 0;
            if (value[c] > 4095)
                value[c] = 4095;
            bus[12 * c +: 12] = 12'(value[c]);
        end
        return bus;
    endfunction

    // Strobes go out as scheduled. Between strobes the bus carries junk in
    // most tests, so that a capture in the wrong cycle shows.
    int next_strobe = 0;
    int segment_index = 0;
    longint next_strobe_edge = -1;
    int segment_left = 0;

    always @(negedge core_clk) begin
        if (schedule_started) begin
            if (segment_left == 0 && segment_index < segment_edge.size()) begin
                next_strobe_edge = segment_edge[segment_index];
                segment_left = segment_count[segment_index];
                segment_index++;
            end
            if (segment_left > 0 && core_edge + 1 == next_strobe_edge) begin
                adc_data = bus_samples(next_strobe);
                adc_strobe = 1'b1;
                strobe_edges[next_strobe] = next_strobe_edge;
                next_strobe++;
                segment_left--;
                next_strobe_edge += 4;
            end else begin
                adc_strobe = 1'b0;
                if (junk)
                    adc_data = {24{32'(core_edge) * 32'h9E3779B1}};
            end
        end
    end

    // Resets
    longint core_origin = 0;
    int fabric_low_edges = 0;

    // Returns at the falling edge just after core edge `target`.
    task automatic wait_edge(longint target, string what);
        if (core_edge > target)
            miss($sformatf("%s scheduled at edge %0d comes late", what, target));
        while (core_edge < target)
            @(negedge core_clk);
    endtask

    always @(posedge core_clk) begin
        if (core_edge % 2 == 1)
            fabric_low_edges = fabric_rst_n ? 0 : fabric_low_edges + 1;
    end

    task automatic initial_reset();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        core_origin = core_edge + 1;
    endtask

    task automatic drive_resets();
        action_t action;
        foreach (actions[i]) begin
            action = actions[i];
            if (action.code != ACTION_CORE_RESET && action.code != ACTION_FABRIC_RESET
                && action.code != ACTION_BOTH_RESET)
                continue;
            wait_edge(schedule_origin + action.at - 1, "reset");
            if (action.code != ACTION_FABRIC_RESET)
                core_rst_n = 1'b0;
            if (action.code != ACTION_CORE_RESET) begin
                fabric_rst_n = 1'b0;
                acq_unknown();
            end
            wait_edge(schedule_origin + action.at + longint'(action.data) - 1, "reset release");
            if (action.code != ACTION_FABRIC_RESET) begin
                core_rst_n = 1'b1;
                core_origin = core_edge + 1;
            end
            if (action.code != ACTION_CORE_RESET) begin
                fabric_rst_n = 1'b1;
                acq_settle(0, core_edge + 9);
            end
        end
    endtask

    // Live time
    // LIVE_CYCLES is checked between bounds: cycles in which acquisition was
    // surely enabled, and cycles in which it may have been. A write to CTRL
    // or a fabric reset leaves it open from acceptance to a few cycles after
    // the response, and a core reset restarts the count.
    int acq_state = 0;
    int acq_target = 0;
    longint acq_settle_edge = -1;
    longint live_low = 0;
    longint live_high = 0;
    longint live_hold = 0;

    function automatic void acq_unknown();
        acq_state = 2;
        acq_settle_edge = -1;
    endfunction

    function automatic void acq_settle(int target, longint when);
        acq_target = target;
        acq_settle_edge = when;
    endfunction

    always @(posedge core_clk) begin
        if (acq_settle_edge >= 0 && core_edge >= acq_settle_edge) begin
            acq_state = acq_target;
            acq_settle_edge = -1;
        end
        if (!core_rst_n) begin
            live_low = 0;
            live_high = 0;
            live_hold = core_edge + 5;
        end else begin
            if (acq_state != 0)
                live_high++;
            if (acq_state == 1 && core_edge > live_hold)
                live_low++;
        end
    end

    // Register port
    longint last_accept_edge;
    longint last_response_edge;
    longint low_at_accept;
    longint high_at_response;

    task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [1:0] response,
                             output logic done);
        int waited;
        done = 1'b0;
        response = 2'bxx;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        forever begin
            next_point();
            if (!fabric_rst_n) begin
                next_point();
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                return;
            end
            if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("write to %h not accepted in %0d fabric cycles", address, BUS_LIMIT));
                next_point();
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                return;
            end
            next_point();
        end
        last_accept_edge = core_edge + 1;
        if (address == CTRL && strobe[0])
            acq_unknown();
        next_point();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        waited = 0;
        forever begin
            next_point();
            if (!fabric_rst_n) begin
                next_point();
                s_axil_bready = 1'b0;
                return;
            end
            if (s_axil_bvalid === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("no write response from %h in %0d fabric cycles", address, BUS_LIMIT));
                next_point();
                s_axil_bready = 1'b0;
                return;
            end
            next_point();
        end
        response = s_axil_bresp;
        last_response_edge = core_edge + 1;
        done = 1'b1;
        if (address == CTRL && strobe[0])
            acq_settle(response == OKAY ? int'(data[0]) : acq_target, core_edge + 9);
        next_point();
        s_axil_bready = 1'b0;
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] response, output logic done);
        int waited;
        done = 1'b0;
        response = 2'bxx;
        data = 'x;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        forever begin
            next_point();
            if (!fabric_rst_n) begin
                next_point();
                s_axil_arvalid = 1'b0;
                return;
            end
            if (s_axil_arready === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("read of %h not accepted in %0d fabric cycles", address, BUS_LIMIT));
                next_point();
                s_axil_arvalid = 1'b0;
                return;
            end
            next_point();
        end
        last_accept_edge = core_edge + 1;
        low_at_accept = live_low;
        next_point();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        waited = 0;
        forever begin
            next_point();
            if (!fabric_rst_n) begin
                next_point();
                s_axil_rready = 1'b0;
                return;
            end
            if (s_axil_rvalid === 1'b1)
                break;
            if (++waited > BUS_LIMIT) begin
                miss($sformatf("no read data from %h in %0d fabric cycles", address, BUS_LIMIT));
                next_point();
                s_axil_rready = 1'b0;
                return;
            end
            next_point();
        end
        data = s_axil_rdata;
        response = s_axil_rresp;
        last_response_edge = core_edge + 1;
        high_at_response = live_high;
        done = 1'b1;
        next_point();
        s_axil_rready = 1'b0;
    endtask

    task automatic write_check(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe = 4'hF, input logic [1:0] want = OKAY);
        logic [1:0] response;
        logic done;
        bus_write(address, data, strobe, response, done);
        if (done && response !== want)
            miss($sformatf("write %h to %h: response %b, expected %b", data, address, response, want));
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] want,
                              input logic [31:0] mask = 32'hFFFFFFFF, input logic [1:0] want_response = OKAY);
        logic [31:0] data;
        logic [1:0] response;
        logic done;
        bus_read(address, data, response, done);
        if (!done)
            return;
        if (response !== want_response)
            miss($sformatf("read of %h: response %b, expected %b", address, response, want_response));
        else if (want_response == OKAY && (data & mask) !== (want & mask))
            miss($sformatf("read of %h: %h, expected %h (mask %h)", address, data, want, mask));
    endtask

    task automatic read_return(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] response;
        logic done;
        bus_read(address, data, response, done);
        if (done && response !== OKAY)
            miss($sformatf("read of %h: response %b", address, response));
    endtask

    longint write_accept_edge;
    longint read_accept_edge;

    // Register port protocol, every fabric cycle
    int writes_open = 0;
    int reads_open = 0;
    logic b_held = 1'b0;
    logic [1:0] b_held_response;
    logic r_held = 1'b0;
    logic [33:0] r_held_value;
    logic checks_on = 1'b0;

    always @(negedge core_clk) begin
        if (!at_drive_point()) begin
            if (fabric_low_edges >= 3) begin
                if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                    || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || m_axis_tvalid !== 1'b0)
                    miss("a ready or valid output is not low in a fabric reset");
                writes_open = 0;
                reads_open = 0;
                b_held = 1'b0;
                r_held = 1'b0;
            end else if (fabric_rst_n && checks_on) begin
                if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
                    miss("unknown ready or valid on the register port");
                if ((s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
                    || (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)))
                    miss("unknown response code on the register port");
                if (b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held_response))
                    miss("write response changed before it was taken");
                if (r_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held_value))
                    miss("read data changed before it was taken");
                if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
                    miss("write address and data were not accepted together");
                if (s_axil_awvalid && s_axil_awready && (writes_open > 0 || s_axil_bvalid))
                    miss("a write was accepted before the previous response was taken");
                if (s_axil_arvalid && s_axil_arready && (reads_open > 0 || s_axil_rvalid))
                    miss("a read was accepted before the previous data was taken");
                if (s_axil_bvalid && writes_open == 0)
                    miss("write response without a write");
                if (s_axil_rvalid && reads_open == 0)
                    miss("read data without a read");
                if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
                    miss($sformatf("write response %b", s_axil_bresp));
                if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
                    miss($sformatf("read response %b", s_axil_rresp));
                if (s_axil_rvalid && $isunknown(s_axil_rdata))
                    miss("unknown read data");
                writes_open += int'(s_axil_awvalid && s_axil_awready) - int'(s_axil_bvalid && s_axil_bready);
                reads_open += int'(s_axil_arvalid && s_axil_arready) - int'(s_axil_rvalid && s_axil_rready);
                b_held = s_axil_bvalid && !s_axil_bready;
                b_held_response = s_axil_bresp;
                r_held = s_axil_rvalid && !s_axil_rready;
                r_held_value = {s_axil_rresp, s_axil_rdata};
            end else begin
                writes_open = 0;
                reads_open = 0;
                b_held = 1'b0;
                r_held = 1'b0;
            end
        end
    end

    // Event stream
    int tready_mode = 0;
    logic [7:0] tready_pattern = 8'h00;
    int tready_phase = 0;
    longint last_not_ready_edge = 0;
    longint last_transfer_edge = 0;
    int next_word = 0;
    int delivered = 0;
    logic s_held = 1'b0;
    logic [63:0] s_held_data;
    longint base_timestamp = 0;
    logic [23:0] first_timestamp;
    logic [23:0] last_timestamp;

    function automatic logic [63:0] expected_word(int index);
        logic [63:0] word;
        word = expected[index].word;
        if (expected[index].relative)
            word[27:4] = word[27:4] + 24'(base_timestamp);
        return word;
    endfunction

    function automatic void take_word(logic [63:0] word, longint when);
        longint end_edge;
        longint bound;
        int end_strobe;
        if (delivered == 0)
            first_timestamp = word[27:4];
        last_timestamp = word[27:4];
        delivered++;
        if (next_word >= expected.size()) begin
            miss($sformatf("unexpected word %h", word));
            return;
        end
        if (word !== expected_word(next_word))
            miss($sformatf("word %0d is %h, expected %h", next_word, word, expected_word(next_word)));
        end_strobe = expected[next_word].end_strobe;
        if (end_strobe < strobe_count && strobe_edges[end_strobe] > 0) begin
            end_edge = strobe_edges[end_strobe];
            bound = end_edge + WORD_DEADLINE;
            if (last_transfer_edge + 2 > bound)
                bound = last_transfer_edge + 2;
            if (last_not_ready_edge < end_edge && when > bound)
                miss($sformatf("word %0d at edge %0d, %0d after its last sample's strobe, over %0d",
                               next_word, when, when - end_edge, WORD_DEADLINE));
            if (end_strobe + 2 < strobe_count && strobe_edges[end_strobe + 2] == end_edge + 8
                && when <= end_edge + 10)
                miss($sformatf("word %0d at edge %0d, before sample n+31 could be judged", next_word, when));
        end
        last_transfer_edge = when;
        next_word++;
    endfunction

    always @(negedge core_clk) begin
        if (at_drive_point()) begin
            case (tready_mode)
                0: m_axis_tready = 1'b0;
                1: m_axis_tready = 1'b1;
                default: m_axis_tready = tready_pattern[tready_phase % 8];
            endcase
            tready_phase++;
        end else if (checks_on && fabric_rst_n && fabric_low_edges == 0) begin
            if ($isunknown(m_axis_tvalid))
                miss("unknown m_axis_tvalid");
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
                miss("unknown m_axis_tdata while valid");
            if (s_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== s_held_data))
                miss("stream word changed or withdrawn before it was taken");
            if (!m_axis_tready)
                last_not_ready_edge = core_edge + 1;
            if (m_axis_tvalid === 1'b1 && m_axis_tready)
                take_word(m_axis_tdata, core_edge + 1);
            s_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
            s_held_data = m_axis_tdata;
        end else begin
            s_held = 1'b0;
        end
    end

    task automatic drive_tready();
        action_t action;
        foreach (actions[i]) begin
            action = actions[i];
            if (action.code != ACTION_TREADY)
                continue;
            wait_edge(schedule_origin + action.at - 2, "stream ready change");
            tready_mode = int'(action.address);
            tready_pattern = action.mask[7:0];
        end
    endtask

    // Setup
    function automatic logic [47:0] linearity_formula(int ix, int iy);
        int dx;
        int dy;
        int gain;
        dx = (ix * 7 + iy * 13) % 29 - 14;
        dy = (ix * 11 + iy * 5) % 31 - 15;
        gain = 16'h4000 + ((ix * 3 + iy * 7) % 41 - 20) * 40;
        return {16'(gain), 16'(dy), 16'(dx)};
    endfunction

    task automatic setup();
        logic [47:0] node;
        deadline = core_edge + 2000 + 200 * (setup_address.size()
                   + (uniformity_fill ? 4096 : 0) + (linearity_fill ? 3072 : 0));
        if (uniformity_fill)
            for (int u = 0; u < 4096; u++)
                write_check(UNIFORMITY_BASE + 16'(4 * u), {16'h0, uniformity_value});
        if (linearity_fill)
            for (int k = 0; k < 1024; k++) begin
                node = linearity_formula(k % 32, k / 32);
                write_check(LINEARITY_BASE + 16'(16 * k), {16'h0, node[15:0]});
                write_check(LINEARITY_BASE + 16'(16 * k + 4), {16'h0, node[31:16]});
                write_check(LINEARITY_BASE + 16'(16 * k + 8), {16'h0, node[47:32]});
            end
        foreach (setup_address[i])
            write_check(setup_address[i], setup_data[i], setup_strobe[i]);
    endtask

    // Schedule
    task automatic start_schedule();
        foreach (actions[i])
            if (actions[i].code == ACTION_STROBES) begin
                segment_edge.push_back(0);
                segment_count.push_back(int'(actions[i].data));
                strobe_count += int'(actions[i].data);
            end
        strobe_edges = new[strobe_count + 1];
        align_drive_point();
        schedule_origin = core_edge + 8;
        base_timestamp = schedule_origin - core_origin - 2;
        begin
            int segment = 0;
            foreach (actions[i])
                if (actions[i].code == ACTION_STROBES) begin
                    segment_edge[segment] = schedule_origin + actions[i].at;
                    segment++;
                end
        end
        deadline = schedule_origin + schedule_length;
        schedule_started = 1'b1;
        fork
            drive_resets();
            drive_tready();
        join_none
    endtask

    task automatic run_schedule();
        action_t action;
        logic [31:0] data;
        logic [1:0] response;
        logic done;
        foreach (actions[i]) begin
            action = actions[i];
            case (int'(action.code))
                ACTION_WRITE: begin
                    wait_edge(schedule_origin + action.at - 2, "register write");
                    bus_write(action.address, action.data, action.strobe, response, done);
                    if (!done)
                        miss($sformatf("scheduled write to %h did not complete", action.address));
                    else if (response !== (action.flags[0] ? SLVERR : OKAY))
                        miss($sformatf("scheduled write to %h: response %b", action.address, response));
                end
                ACTION_READ: begin
                    wait_edge(schedule_origin + action.at - 2, "register read");
                    bus_read(action.address, data, response, done);
                    if (!done)
                        miss($sformatf("scheduled read of %h did not complete", action.address));
                    else if (response !== (action.flags[0] ? SLVERR : OKAY))
                        miss($sformatf("scheduled read of %h: response %b", action.address, response));
                    else if (!action.flags[0] && !action.flags[1]
                             && (data & action.mask) !== (action.data & action.mask))
                        miss($sformatf("scheduled read of %h at edge %0d: %h, expected %h (mask %h)",
                                       action.address, action.at, data, action.data, action.mask));
                end
                ACTION_MARK: begin
                    wait_edge(schedule_origin + action.at - 2, "mark");
                    if (action.address == 1)
                        $display("FIGURE window_start_ns %0d", longint'($realtime + 1.5 * period_ns));
                    else
                        $display("FIGURE window_end_ns %0d", longint'($realtime + 1.5 * period_ns));
                end
                ACTION_END: begin
                    wait_edge(schedule_origin + action.at - 2, "end");
                end
                default: ;
            endcase
        end
    endtask

    // End of a test
    task automatic drain();
        longint limit;
        tready_mode = 1;
        limit = core_edge + 4000;
        deadline = limit + 10000;
        while (next_word < expected.size() && core_edge < limit)
            @(negedge core_clk);
        repeat (400) @(negedge core_clk);
        for (int i = next_word; i < expected.size(); i++)
            miss($sformatf("word %0d not delivered: %h", i, expected_word(i)));
        $display("words: %0d delivered, %0d expected", delivered, expected.size());
    endtask

    task automatic final_reads();
        logic [31:0] data;
        longint low;
        longint high;
        align_drive_point();
        foreach (counter_address[i])
            read_check(counter_address[i], counter_value[i]);
        read_return(TIMESTAMP, data);
        low = (last_accept_edge - core_origin - 2) & 24'hFFFFFF;
        high = (last_response_edge - core_origin - 2) & 24'hFFFFFF;
        if (longint'(data) + 1 < low || longint'(data) > high + 1)
            miss($sformatf("TIMESTAMP %0d outside %0d to %0d", data, low, high));
        read_return(LIVE_CYCLES, data);
        if (longint'(data) + 2 < low_at_accept || longint'(data) > high_at_response + 2)
            miss($sformatf("LIVE_CYCLES %0d outside %0d to %0d", data, low_at_accept, high_at_response));
    endtask

    task automatic report_figures();
        longint span;
        if (test_name == "workload") begin
            span = longint'(24'(last_timestamp - first_timestamp));
            if (delivered < 2 || span == 0)
                miss("too few words for the throughput figure");
            else
                $display("FIGURE events_per_mcycle %0d", (longint'(delivered) - 1) * 1000000 / span);
        end
    endtask

    // Register checks with acquisition stopped
    task automatic tables_prologue();
        logic [31:0] data;
        logic [1:0] write_response;
        logic [1:0] read_response;
        logic write_done;
        logic read_done;
        logic [15:0] unmapped [7] = '{16'h0028, 16'h00FC, 16'h0130, 16'h0200, 16'h3FFC, 16'hC000, 16'hFFFC};

        // reset values
        read_check(CTRL, 0);
        read_check(TRIG_LEVEL, 200);
        read_check(REARM_LEVEL, 100);
        read_check(PULSE_LEVEL, 50);
        read_check(PILEUP_STEP, 400);
        read_check(TUBE_THRESHOLD, 0);
        read_check(SETTLE_SAMPLES, 64);
        read_check(BASELINE_SHIFT, 4);
        read_check(DEAD_TIME, 0);
        read_check(STATUS, 0);
        read_check(LFSR, 16'hACE1);
        read_check(EVENTS, 0);
        read_check(PILEUP_TRIGGERS, 0);
        read_check(LOST_TRIGGERS, 0);
        read_check(PILEUP_DROPS, 0);
        read_check(DEADTIME_DROPS, 0);
        read_check(PASSED, 0);
        read_check(LIVE_CYCLES, 0);
        read_check(UNIFORMITY_REJECTS, 0);
        read_check(FIFO_DROPS, 0);
        read_check(FIFO_LEVEL, 0);

        // reserved bits read 0, and byte lanes with wstrb low keep their value
        write_check(TRIG_LEVEL, 32'hFFFF_FFFF);
        read_check(TRIG_LEVEL, 32'h0000_0FFF);
        write_check(TRIG_LEVEL, 32'h0000_0000, 4'b0010);
        read_check(TRIG_LEVEL, 32'h0000_00FF);
        write_check(TRIG_LEVEL, 32'h0000_0000, 4'b1100);
        read_check(TRIG_LEVEL, 32'h0000_00FF);
        write_check(TRIG_LEVEL, 200);
        write_check(TUBE_THRESHOLD, 32'hFFFF_FFFF);
        read_check(TUBE_THRESHOLD, 32'h0001_FFFF);
        write_check(TUBE_THRESHOLD, 32'h0000_0000, 4'b0100);
        read_check(TUBE_THRESHOLD, 32'h0000_FFFF);
        write_check(TUBE_THRESHOLD, 0);
        write_check(DEAD_TIME, 32'h1234_5678, 4'b0001);
        read_check(DEAD_TIME, 32'h0000_0078);
        write_check(DEAD_TIME, 32'h1234_5678, 4'b1110);
        read_check(DEAD_TIME, 32'h0000_5678);
        write_check(DEAD_TIME, 0);
        write_check(REARM_LEVEL, 32'hFFFF_FFFF);
        read_check(REARM_LEVEL, 32'h0000_0FFF);
        write_check(REARM_LEVEL, 100);
        write_check(PULSE_LEVEL, 32'hFFFF_F123);
        read_check(PULSE_LEVEL, 32'h0000_0123);
        write_check(PULSE_LEVEL, 50);
        write_check(PILEUP_STEP, 32'hFFFF_F456);
        read_check(PILEUP_STEP, 32'h0000_0456);
        write_check(PILEUP_STEP, 400);
        write_check(SETTLE_SAMPLES, 32'hFFFF_FFFF);
        read_check(SETTLE_SAMPLES, 32'h0000_FFFF);
        write_check(SETTLE_SAMPLES, 64);
        write_check(BASELINE_SHIFT, 32'hFFFF_FFF7);
        read_check(BASELINE_SHIFT, 32'h0000_0006);
        write_check(BASELINE_SHIFT, 32'h0000_000F);
        read_check(BASELINE_SHIFT, 32'h0000_0006);
        write_check(BASELINE_SHIFT, 4);
        write_check(CTRL, 32'hFFFF_FFFE);
        read_check(CTRL, 0);

        // SLVERR: unmapped addresses, read-only registers, the reserved table word
        foreach (unmapped[i]) begin
            write_check(unmapped[i], 32'h5A5A_5A5A, 4'hF, SLVERR);
            read_check(unmapped[i], 0, 0, SLVERR);
        end
        write_check(STATUS, 32'h3, 4'hF, SLVERR);
        read_check(STATUS, 0);
        write_check(EVENTS, 32'h55, 4'hF, SLVERR);
        read_check(EVENTS, 0);
        write_check(TIMESTAMP, 32'h55, 4'hF, SLVERR);
        write_check(PASSED, 32'h55, 4'hF, SLVERR);
        read_check(PASSED, 0);
        write_check(FIFO_DROPS, 32'h55, 4'hF, SLVERR);
        read_check(FIFO_DROPS, 0);
        write_check(FIFO_LEVEL, 32'h55, 4'hF, SLVERR);
        read_check(FIFO_LEVEL, 0);
        write_check(LIVE_CYCLES, 32'h55, 4'hF, SLVERR);
        write_check(LINEARITY_BASE + 16'h000C, 32'h1234, 4'hF, SLVERR);
        write_check(LINEARITY_BASE + 16'h3FFC, 32'h1234, 4'hF, SLVERR);
        read_check(LINEARITY_BASE + 16'h000C, 0, 0, SLVERR);
        read_check(LINEARITY_BASE + 16'h3FFC, 0, 0, SLVERR);

        // LFSR: written value, byte lanes, and 0 loads 1
        write_check(LFSR, 32'h0000_1234);
        read_check(LFSR, 32'h0000_1234);
        write_check(LFSR, 32'h0000_00CD, 4'b0001);
        read_check(LFSR, 32'h0000_12CD);
        write_check(LFSR, 32'hFFFF_0000);
        read_check(LFSR, 32'h0000_0001);
        write_check(LFSR, 32'h0000_ACE1);

        // table load and read-back with acquisition disabled (R4)
        table_patterns();

        // after a fabric reset the core clock is stopped, and table writes must still complete (R4)
        fabric_pulse(8);
        read_check(CTRL, 0);
        table_patterns();

        // a write held back by awvalid or wvalid alone is not accepted
        write_alone();

        // a response not yet taken holds back the next access of its kind
        held_responses();

        // a table write and a read of the same word accepted in one cycle: the write comes first
        write_check(LINEARITY_BASE + 16'h0104, 32'h0000_1111);
        fork
            bus_write(LINEARITY_BASE + 16'h0104, 32'h0000_2222, 4'hF, write_response, write_done);
            bus_read(LINEARITY_BASE + 16'h0104, data, read_response, read_done);
        join
        if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
            miss("simultaneous table write and read did not both complete");
        else if (write_accept_edge == read_accept_edge && data !== 32'h0000_2222)
            miss($sformatf("read accepted with the write returned %h, expected the new value", data));
        else if (read_accept_edge < write_accept_edge && data !== 32'h0000_1111)
            miss($sformatf("read accepted before the write returned %h", data));
        else if (read_accept_edge > write_accept_edge && data !== 32'h0000_2222)
            miss($sformatf("read accepted after the write returned %h", data));
        read_check(LINEARITY_BASE + 16'h0104, 32'h0000_2222);

        // a write and a read of other core words in flight together
        crossed_accesses();
    endtask

    task automatic crossed_accesses();
        logic [15:0] written [4];
        logic [15:0] read [4];
        logic [31:0] known [4];
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0] write_response;
        logic [1:0] read_response;
        logic write_done;
        logic read_done;
        written = '{LINEARITY_BASE + 16'(16 * (3 * 32 + 2)), UNIFORMITY_BASE + 16'(4 * (10 * 64 + 33)),
                    LFSR, LINEARITY_BASE + 16'(16 * (3 * 32 + 2))};
        read = '{UNIFORMITY_BASE + 16'(4 * (50 * 64 + 2)), LINEARITY_BASE + 16'(16 * (7 * 32 + 12) + 8),
                 LINEARITY_BASE + 16'(16 * (7 * 32 + 12) + 8), LFSR};
        known = '{32'h0000_5A01, 32'h0000_A5C3, 32'h0000_A5C3, 32'h0000_ACE1};
        write_check(read[0], known[0]);
        write_check(read[1], known[1]);
        for (int pair = 0; pair < 4; pair++)
            for (int gap = -3; gap <= 3; gap++) begin
                value = 32'(16'h7000 + 16'h0010 * pair + 16'(gap + 3));
                align_drive_point();
                fork
                    begin
                        repeat (gap > 0 ? 2 * gap : 0) next_point();
                        bus_write(written[pair], value, 4'hF, write_response, write_done);
                    end
                    begin
                        repeat (gap < 0 ? -2 * gap : 0) next_point();
                        bus_read(read[pair], data, read_response, read_done);
                    end
                join
                if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
                    miss($sformatf("crossed write of %h and read of %h, %0d cycles apart: not both OKAY",
                                   written[pair], read[pair], gap));
                else if (data !== known[pair])
                    miss($sformatf("crossed write of %h and read of %h, %0d cycles apart: read %h, expected %h",
                                   written[pair], read[pair], gap, data, known[pair]));
                read_check(written[pair], value);
                read_check(read[pair], known[pair]);
                if (written[pair] == LFSR)
                    write_check(LFSR, 32'h0000_ACE1);
            end
    endtask

    always @(negedge core_clk)
        if (!at_drive_point()) begin
            if (s_axil_awvalid && s_axil_awready)
                write_accept_edge = core_edge + 1;
            if (s_axil_arvalid && s_axil_arready)
                read_accept_edge = core_edge + 1;
        end

    task automatic table_patterns();
        logic [15:0] address;
        int nodes [6][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}, '{31, 31}, '{17, 9}};
        int entries [6][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{63, 63}, '{5, 40}, '{2, 16}};
        for (int i = 0; i < 6; i++)
            for (int f = 0; f < 3; f++) begin
                address = LINEARITY_BASE + 16'(16 * (nodes[i][1] * 32 + nodes[i][0]) + 4 * f);
                write_check(address, 32'hFFFF_0000 | 32'(16'h1357 * (i + 1) + 16'h0F0F * f));
            end
        for (int i = 0; i < 6; i++) begin
            address = UNIFORMITY_BASE + 16'(4 * (entries[i][1] * 64 + entries[i][0]));
            write_check(address, 32'hFFFF_0000 | 32'(16'h2468 * (i + 1)));
        end
        for (int i = 0; i < 6; i++)
            for (int f = 0; f < 3; f++) begin
                address = LINEARITY_BASE + 16'(16 * (nodes[i][1] * 32 + nodes[i][0]) + 4 * f);
                read_check(address, 32'(16'h1357 * (i + 1) + 16'h0F0F * f));
            end
        for (int i = 0; i < 6; i++) begin
            address = UNIFORMITY_BASE + 16'(4 * (entries[i][1] * 64 + entries[i][0]));
            read_check(address, 32'(16'h2468 * (i + 1)));
        end

        // a table write changes only its own 16-bit field, and only its enabled byte lanes
        address = LINEARITY_BASE + 16'(16 * (9 * 32 + 17) + 4);
        write_check(address, 32'h0000_AB00, 4'b0010);
        read_check(address, 32'(16'h1357 * 6 + 16'h0F0F) & 32'h00FF | 32'h0000_AB00);
        write_check(address, 32'h0000_00CD, 4'b1101);
        read_check(address, 32'h0000_ABCD);
        write_check(address, 32'hFFFF_0000, 4'b1100);
        read_check(address, 32'h0000_ABCD);
        read_check(address - 4, 32'(16'h1357 * 6));
        read_check(address + 4, 32'(16'h1357 * 6 + 16'h0F0F * 2));
        address = UNIFORMITY_BASE + 16'(4 * (40 * 64 + 5));
        write_check(address + 4, 32'h0000_0BEE);
        write_check(address, 32'h0000_0055, 4'b0001);
        read_check(address, 32'(16'h2468 * 5) & 32'hFF00 | 32'h55);
        read_check(address + 4, 32'h0000_0BEE);
    endtask

    task automatic fabric_pulse(int length);
        align_drive_point();
        fabric_rst_n = 1'b0;
        acq_unknown();
        repeat (length) @(negedge core_clk);
        fabric_rst_n = 1'b1;
        acq_settle(0, core_edge + 9);
        align_drive_point();
    endtask

    task automatic write_alone();
        logic [1:0] response;
        logic done;
        s_axil_awaddr = DEAD_TIME;
        s_axil_awvalid = 1'b1;
        repeat (8) begin
            next_point();
            if (s_axil_awready === 1'b1)
                miss("awready with no write data");
            next_point();
        end
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'h77;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        repeat (8) begin
            next_point();
            if (s_axil_wready === 1'b1)
                miss("wready with no write address");
            next_point();
        end
        s_axil_wvalid = 1'b0;
        write_check(DEAD_TIME, 32'h99);
        read_check(DEAD_TIME, 32'h99);
        write_check(DEAD_TIME, 0);
    endtask

    // From a drive point, to the sample point before the edge that accepts.
    task automatic wait_ready(input int which, input string what);
        int waited;
        logic ready;
        waited = 0;
        forever begin
            next_point();
            case (which)
                0: ready = s_axil_awready && s_axil_wready;
                1: ready = s_axil_bvalid;
                2: ready = s_axil_arready;
                default: ready = s_axil_rvalid;
            endcase
            if (ready === 1'b1)
                return;
            if (++waited > BUS_LIMIT) begin
                miss({what, " never came"});
                return;
            end
            next_point();
        end
    endtask

    task automatic held_responses();
        // a write response not taken holds back the next write
        s_axil_awaddr = DEAD_TIME;
        s_axil_wdata = 32'h11;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        wait_ready(0, "awready");
        next_point();
        s_axil_wdata = 32'h22;
        wait_ready(1, "bvalid");
        next_point();
        repeat (6) begin
            next_point();
            next_point();
        end
        s_axil_bready = 1'b1;
        next_point();
        next_point();
        wait_ready(0, "awready for the second write");
        next_point();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        wait_ready(1, "bvalid of the second write");
        next_point();
        s_axil_bready = 1'b0;
        read_check(DEAD_TIME, 32'h22);

        // read data not taken stays put and holds back the next read
        s_axil_araddr = DEAD_TIME;
        s_axil_arvalid = 1'b1;
        wait_ready(2, "arready");
        next_point();
        s_axil_araddr = TRIG_LEVEL;
        wait_ready(3, "rvalid");
        next_point();
        repeat (10) begin
            next_point();
            next_point();
        end
        s_axil_rready = 1'b1;
        next_point();
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== 32'h22)
            miss("held read data is not the value of the first read");
        next_point();
        wait_ready(2, "arready for the second read");
        next_point();
        s_axil_arvalid = 1'b0;
        wait_ready(3, "rvalid of the second read");
        if (s_axil_rdata !== 32'd200)
            miss($sformatf("second read returned %h, expected TRIG_LEVEL", s_axil_rdata));
        next_point();
        s_axil_rready = 1'b0;
        write_check(DEAD_TIME, 0);
    endtask

    // A write offered from edge `start` on and held until it is accepted,
    // whatever the resets do. Its response is waited for until the internal
    // fabric reset has risen, which takes it away.
    task automatic held_write(input longint start, input logic [15:0] address, input logic [31:0] data,
                              output longint accepted, output logic answered, output logic [1:0] response);
        int waited;
        accepted = -1;
        answered = 1'b0;
        response = 2'bxx;
        wait_edge(start, "held write");
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        forever begin
            next_point();
            if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
                accepted = core_edge + 1;
                break;
            end
            if (++waited > BUS_LIMIT)
                break;
            next_point();
        end
        next_point();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (accepted < 0)
            return;
        s_axil_bready = 1'b1;
        waited = 0;
        forever begin
            next_point();
            if (s_axil_bvalid === 1'b1) begin
                answered = 1'b1;
                response = s_axil_bresp;
                break;
            end
            if (fabric_low_edges >= 2)
                break;
            if (++waited > BUS_LIMIT)
                break;
            next_point();
        end
        next_point();
        s_axil_bready = 1'b0;
    endtask

    // Core reset against one register access
    // The reset is sampled low first at edge A and high first at A + 8, so
    // the internal reset is high in the core cycles from A + 1 to A + 9. With
    // the access accepted at fabric edge F, it is decided by the core cycle
    // from F + 1 to F + 2, and a nominal access is answered at the handshake
    // edge F + r. The outcome is fixed
    // where the specification fixes it and open where the core's own answer
    // may fall on either side of the reset.
    localparam int SWEEP_DONE    = 0;
    localparam int SWEEP_REFUSED = 1;
    localparam int SWEEP_EITHER  = 2;
    localparam int SWEEP_FIRST   = -12;

    function automatic int sweep_rule(longint d, longint r);
        if (d <= -8)
            return SWEEP_DONE;
        if (d <= 0)
            return SWEEP_REFUSED;
        if (d <= r - 3)
            return SWEEP_EITHER;
        return SWEEP_DONE;
    endfunction

    // Core reset in each cycle of a register access that crosses to the core
    task automatic reset_sweep();
        logic [15:0] targets [4];
        logic [15:0] neighbours [4][5];
        logic [31:0] previous [5];
        logic [31:0] data;
        logic [1:0] response;
        logic done;
        longint start;
        longint nominal;
        longint assert_edge;
        longint d;
        int rule;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] want_lfsr;
        string outcome [longint];
        string line;
        logic [15:0] fabric_targets [2];
        longint accepted;
        logic answered;
        targets[0] = LINEARITY_BASE + 16'(16 * (5 * 32 + 6));
        neighbours[0] = '{targets[0] + 4, targets[0] + 8, LINEARITY_BASE + 16'(16 * (5 * 32 + 7)),
                          LINEARITY_BASE + 16'(16 * (4 * 32 + 6)), LINEARITY_BASE + 16'(16 * (5 * 32 + 8))};
        targets[1] = UNIFORMITY_BASE + 16'(4 * (20 * 64 + 9));
        neighbours[1] = '{targets[1] - 4, targets[1] + 4, targets[1] + 12,
                          UNIFORMITY_BASE + 16'(4 * (36 * 64 + 9)), UNIFORMITY_BASE + 16'(4 * (20 * 64 + 13))};
        targets[2] = LFSR;
        neighbours[2] = '{DEAD_TIME, TRIG_LEVEL, LINEARITY_BASE, UNIFORMITY_BASE, SETTLE_SAMPLES};
        targets[3] = EVENTS;
        neighbours[3] = '{DEAD_TIME, TRIG_LEVEL, LINEARITY_BASE, UNIFORMITY_BASE, SETTLE_SAMPLES};
        fabric_targets = '{targets[0], LFSR};
        align_drive_point();
        deadline = core_edge + 600000;
        write_check(CTRL, 0);
        for (int t = 0; t < 2; t++)
            for (int n = 0; n < 5; n++)
                write_check(neighbours[t][n], 32'(16'h3000 + 16'h0111 * (t * 5 + n)));
        write_check(LINEARITY_BASE, 32'h0000_4321);
        write_check(UNIFORMITY_BASE, 32'h0000_8765);
        for (int t = 0; t < 2; t++)
            write_check(targets[t], 32'h0000_0000);

        for (int t = 0; t < 4; t++) begin
            // nominal time from acceptance to the response, without a reset
            align_drive_point();
            if (t < 3)
                bus_write(targets[t], 32'h0000_0FF0, 4'hF, response, done);
            else
                bus_read(targets[t], data, response, done);
            nominal = last_response_edge - last_accept_edge;
            if (!done || response !== OKAY)
                miss($sformatf("sweep %0d: the access without a reset failed", t));
            if (t == 2)
                write_check(LFSR, 32'h0000_ACE1);
            old_value = t == 3 ? 32'h0 : 32'h0000_0FF0;
            outcome.delete();

            // The access is accepted two or four edges after it is offered,
            // so the reset is swept wider than the offsets that are judged.
            for (longint offset = SWEEP_FIRST - 4; offset <= nominal + 6; offset++) begin
                for (int n = 0; n < 5; n++)
                    read_return(neighbours[t][n], previous[n]);
                new_value = 32'(16'h5000 + offset + 16'h0100 * t);
                align_drive_point();
                start = core_edge + 2 + 16;
                assert_edge = start + offset;
                fork
                    begin
                        wait_edge(start - 2, "sweep access");
                        if (t < 3)
                            bus_write(targets[t], new_value, 4'hF, response, done);
                        else
                            bus_read(targets[t], data, response, done);
                    end
                    begin
                        wait_edge(assert_edge - 1, "sweep reset");
                        core_rst_n = 1'b0;
                        repeat (8) @(negedge core_clk);
                        core_rst_n = 1'b1;
                        core_origin = core_edge + 1;
                    end
                join
                repeat (8) @(negedge core_clk);
                align_drive_point();
                if (!done) begin
                    miss($sformatf("sweep %0d offset %0d: no response", t, offset));
                    continue;
                end
                if (response !== OKAY && response !== SLVERR) begin
                    miss($sformatf("sweep %0d offset %0d: response %b", t, offset, response));
                    continue;
                end
                d = assert_edge - last_accept_edge;
                rule = sweep_rule(d, nominal);
                if (d >= SWEEP_FIRST && d <= nominal + 2)
                    outcome[d] = response === OKAY ? "O" : "S";
                if (rule == SWEEP_DONE && response !== OKAY)
                    miss($sformatf("sweep %0d: reset at %0d edges from acceptance: SLVERR, expected OKAY",
                                   t, d));
                if (rule == SWEEP_REFUSED && response !== SLVERR)
                    miss($sformatf("sweep %0d: reset at %0d edges from acceptance: OKAY, expected SLVERR",
                                   t, d));

                // effect: an OKAY write is done, a refused one leaves the word,
                // and a table word whose write meets the reset is written or unchanged
                if (t < 2) begin
                    read_return(targets[t], data);
                    if (response === OKAY && data !== new_value)
                        miss($sformatf("sweep %0d: reset at %0d: OKAY but the word is %h, expected %h",
                                       t, d, data, new_value));
                    if (response === SLVERR && d >= -9 && d <= -2 && data !== old_value)
                        miss($sformatf("sweep %0d: reset at %0d: refused in reset but the word is %h, expected %h",
                                       t, d, data, old_value));
                    if (response === SLVERR && data !== new_value && data !== old_value)
                        miss($sformatf("sweep %0d: reset at %0d: word is %h, neither old %h nor new %h",
                                       t, d, data, old_value, new_value));
                    old_value = data;
                end else if (t == 2) begin
                    want_lfsr = response === OKAY && d < 0 ? new_value : 32'h0000_ACE1;
                    read_return(LFSR, data);
                    if (data !== want_lfsr)
                        miss($sformatf("sweep 2: reset at %0d, response %s: LFSR %h, expected %h",
                                       d, response === OKAY ? "OKAY" : "SLVERR", data, want_lfsr));
                    write_check(LFSR, 32'h0000_ACE1);
                end else if (response === OKAY && data !== 0) begin
                    miss($sformatf("sweep 3: reset at %0d: EVENTS read %h", d, data));
                end
                for (int n = 0; n < 5; n++)
                    read_check(neighbours[t][n], previous[n]);
            end

            // every judged offset was reached
            line = "";
            for (longint k = SWEEP_FIRST; k <= nominal + 2; k++) begin
                if (!outcome.exists(k)) begin
                    miss($sformatf("sweep %0d: no access met the reset at %0d edges from acceptance", t, k));
                    line = {line, "-"};
                end else begin
                    line = {line, outcome[k]};
                end
            end
            $display("sweep %0d: answered %0d edges after acceptance; responses for resets from %0d edges: %s",
                     t, nominal, SWEEP_FIRST, line);
        end

        // Fabric reset in each cycle of a table write and of an LFSR write
        // The write is held from before the reset until it is taken, so that
        // it also meets the first cycle that the port allows after the reset.
        // With the reset first sampled low at G and the write accepted at F,
        // the write takes effect unless F = G + 2, and only for F <= G + 2
        // may it lose its response.
        foreach (fabric_targets[k]) begin
            align_drive_point();
            write_check(fabric_targets[k], 32'h0000_0AA0);
            align_drive_point();
            bus_write(fabric_targets[k], 32'h0000_0AA0, 4'hF, response, done);
            nominal = last_response_edge - last_accept_edge;
            old_value = 32'h0000_0AA0;
            line = "";
            outcome.delete();
            for (longint offset = -6; offset <= nominal + 4; offset += 2) begin
                new_value = 32'(16'h6000 + 16'h0100 * k + 16'(offset + 6));
                align_drive_point();
                start = core_edge + 8;
                assert_edge = start + 6 + offset;
                fork
                    held_write(start, fabric_targets[k], new_value, accepted, answered, response);
                    begin
                        wait_edge(assert_edge - 1, "sweep fabric reset");
                        fabric_rst_n = 1'b0;
                        acq_unknown();
                        repeat (8) @(negedge core_clk);
                        fabric_rst_n = 1'b1;
                        acq_settle(0, core_edge + 9);
                    end
                join

                // the first access after the reset reads the word back
                align_drive_point();
                read_return(fabric_targets[k], data);
                if (accepted < 0) begin
                    miss($sformatf("fabric sweep of %h, reset at %0d: the write was never accepted",
                                   fabric_targets[k], offset));
                    continue;
                end
                d = assert_edge - accepted;
                outcome[d] = data === new_value ? "W" : data === old_value ? "-" : "?";
                line = {line, $sformatf(" %0d:%s", d, outcome[d])};
                if (answered && response !== OKAY)
                    miss($sformatf("fabric sweep of %h: reset at %0d edges from acceptance: response %b",
                                   fabric_targets[k], d, response));
                if (!answered && d < -2)
                    miss($sformatf("fabric sweep of %h: reset at %0d edges from acceptance: no response",
                                   fabric_targets[k], d));
                if (d == -2 && data !== old_value)
                    miss($sformatf("fabric sweep of %h: reset at %0d edges from acceptance: word %h, expected the old %h",
                                   fabric_targets[k], d, data, old_value));
                if (d != -2 && data !== new_value)
                    miss($sformatf("fabric sweep of %h: reset at %0d edges from acceptance: word %h, expected %h",
                                   fabric_targets[k], d, data, new_value));
                old_value = data;
                for (int n = 0; n < 5; n++)
                    read_check(neighbours[0][n], 32'(16'h3000 + 16'h0111 * n));
            end
            for (longint j = -2; j <= nominal + 2; j += 2)
                if (!outcome.exists(j))
                    miss($sformatf("fabric sweep of %h: no write met the reset at %0d edges from acceptance",
                                   fabric_targets[k], j));
            $display("fabric sweep of %h: answered %0d edges after acceptance; words for resets at:%s",
                     fabric_targets[k], nominal, line);
        end
    endtask

    // Further cases of a run
    // Each starts from a reset of both domains and loads the table words
    // that it reads, so it does not depend on the case before it.
    task automatic next_case(input string name);
        schedule_started = 1'b0;
        actions.delete();
        pulses.delete();
        steps.delete();
        expected.delete();
        setup_address.delete();
        setup_data.delete();
        setup_strobe.delete();
        counter_address.delete();
        counter_value.delete();
        uniformity_fill = 1'b0;
        linearity_fill = 1'b0;
        segment_edge.delete();
        segment_count.delete();
        strobe_count = 0;
        first_pulse = 0;
        next_strobe = 0;
        segment_index = 0;
        next_strobe_edge = -1;
        segment_left = 0;
        next_word = 0;
        delivered = 0;
        last_not_ready_edge = 0;
        last_transfer_edge = 0;
        load_case(name);
        align_drive_point();
        acq_unknown();
        initial_reset();
        acq_settle(0, core_edge + 9);
    endtask

    // Test sequence
    initial begin : main
        string later [$];
        if (!$value$plusargs("test=%s", test_name)) begin
            miss("no +test= given");
            finish_test();
        end
        load_case(test_name);
        initial_reset();
        checks_on = 1'b1;

        // the first access comes in the first fabric cycle after the reset
        align_drive_point();
        if (test_name == "tables") begin
            deadline = core_edge + 100000;
            tables_prologue();
        end
        setup();
        start_schedule();
        run_schedule();
        drain();
        final_reads();
        report_figures();

        // further cases of the run
        case (test_name)
            "lost":     later = '{"reach"};
            "baseline": later = '{"freeze", "flush"};
            default:    later = '{};
        endcase
        foreach (later[i]) begin
            next_case(later[i]);
            align_drive_point();
            setup();
            start_schedule();
            run_schedule();
            drain();
            final_reads();
        end

        if (test_name == "resets")
            reset_sweep();
        finish_test();
    end

endmodule
