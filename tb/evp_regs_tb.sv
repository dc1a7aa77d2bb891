// Testbench of the register port's deciding edge against core and fabric
// resets, and of the order of a write and a read. We place a reset at chosen
// edges from the edge F that accepts an access, as seen at the ports, and
// judge every response, and every table or LFSR word read back afterwards,
// by the rules of the deciding edge F + 2. Edges are counted in core edges
// from the start of the run, and the fabric clock rises at the odd ones.
module evp_regs_tb;

    // register map
    localparam logic [15:0] TRIG_LEVEL       = 16'h0004;
    localparam logic [15:0] LFSR             = 16'h0124;
    localparam logic [15:0] LINEARITY_WORD   = 16'h4000 + 16'(16 * 37);
    localparam logic [15:0] UNIFORMITY_WORD  = 16'h8000 + 16'(4 * 517);
    localparam logic [15:0] UNIFORMITY_OTHER = 16'h8000 + 16'(4 * 1234);
    localparam logic [15:0] NO_WRITE         = 16'hFFFF;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // values
    localparam logic [31:0] TRIG_LEVEL_NEW   = 32'h0000_0123;
    localparam logic [31:0] LFSR_RESET       = 32'h0000_ACE1;
    localparam logic [31:0] LFSR_OLD         = 32'h0000_3C5A;
    localparam logic [31:0] LFSR_NEW         = 32'h0000_5A3C;
    localparam logic [31:0] LINEARITY_VALUE  = 32'h0000_0F1E;
    localparam logic [31:0] UNIFORMITY_OLD   = 32'h0000_1357;
    localparam logic [31:0] UNIFORMITY_NEW   = 32'h0000_2468;
    localparam logic [31:0] REHEARSAL_VALUE  = 32'h0000_7531;
    localparam logic [31:0] OTHER_OLD        = 32'h0000_0C0C;
    localparam logic [31:0] OTHER_NEW        = 32'h0000_A0A0;

    // Every access is answered within 64 fabric cycles of its acceptance, so
    // we wait that long before we call an access unanswered.
    localparam int BUS_LIMIT = 64;
    localparam int ANSWER_EDGES = 2 * BUS_LIMIT;
    localparam int RESET_CYCLES = 8;
    localparam int CORE_RESET_CYCLES = 30;
    localparam int FABRIC_RESET_CYCLES = 10;
    localparam int IDLE_CYCLES = 20;
    localparam real PERIOD_NS = 6.25;

    // DUT ports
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
    logic s_axil_bready = 1'b1;
    logic [15:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 1'b0;
    logic s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic s_axil_rvalid;
    logic s_axil_rready = 1'b1;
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
    // Both clocks change in one process, so that their rising edges fall in
    // the same time step. The fabric clock rises at the odd core edges.
    longint edge_count = 0;

    initial
        forever begin
            #(PERIOD_NS / 2.0);
            core_clk = 1'b1;
            edge_count = edge_count + 1;
            fabric_clk = ~fabric_clk;
            #(PERIOD_NS / 2.0);
            core_clk = 1'b0;
        end

    // Misses and watchdog
    string test_name = "";
    int misses = 0;
    longint deadline = 20000;

    function automatic void miss(input string what);
        misses++;
        $display("MISS edge %0d: %s", edge_count, what);
    endfunction

    task automatic end_test();
        if (misses == 0)
            $display("BENCH PASS");
        else
            $error("BENCH FAIL: %0d misses in %s", misses, test_name);
        $finish;
    endtask

    always @(posedge core_clk)
        if (edge_count > deadline) begin
            miss("watchdog: the test did not finish in time");
            end_test();
        end

    // Edges
    // Every step starts and ends at a falling edge. After an even edge the
    // next one is a fabric edge, and the port's outputs are read there
    // (sample point). After an odd edge the AXI inputs change (drive point).
    function automatic string edge_text(input longint edge_number);
        return edge_number < 0 ? "never" : $sformatf("%0d", edge_number);
    endfunction

    // returns at the falling edge after edge n
    task automatic to_edge(input longint n);
        if (edge_count > n)
            miss($sformatf("edge %0d is already past", n));
        while (edge_count < n)
            @(negedge core_clk);
    endtask

    task automatic to_drive_point();
        if (edge_count % 2 == 0)
            @(negedge core_clk);
    endtask

    task automatic to_sample_point();
        if (edge_count % 2 == 1)
            @(negedge core_clk);
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // An access accepted before the internal fabric reset rose and not
    // answered by then is forgotten by the port, so we stop waiting for it;
    // the monitors below then take any later response as a stray one.
    longint fabric_low_from = -1;
    longint fabric_high_from = -1;

    function automatic logic forgotten(input longint accepted);
        return fabric_low_from >= 0 && accepted <= fabric_low_from + 2 && edge_count > fabric_low_from + 2;
    endfunction

    // Write channel
    // The B and R channels are always ready, so a response is taken at the
    // first fabric edge at which its valid is seen, and that edge is the one
    // we report as the response's.
    longint write_presented;
    longint write_accepted;
    longint write_answered;
    logic [1:0] write_response;
    logic write_finished;
    logic write_waiting = 1'b0;

    task automatic write_channel(input logic [15:0] address, input logic [31:0] data);
        int waited = 0;
        write_accepted = -1;
        write_answered = -1;
        write_response = 2'bxx;
        write_finished = 1'b0;
        to_drive_point();
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        write_presented = edge_count;
        forever begin
            @(negedge core_clk);
            if (s_axil_awready !== s_axil_wready)
                miss($sformatf("write to %h: awready %b and wready %b differ", address, s_axil_awready,
                               s_axil_wready));
            if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
                break;
            waited++;
            if (waited > BUS_LIMIT) begin
                miss($sformatf("write to %h not accepted in %0d fabric cycles", address, BUS_LIMIT));
                @(negedge core_clk);
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                write_finished = 1'b1;
                return;
            end
            @(negedge core_clk);
        end
        write_accepted = edge_count + 1;
        write_waiting = 1'b1;
        @(negedge core_clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        waited = 0;
        forever begin
            @(negedge core_clk);
            if (s_axil_bvalid === 1'b1)
                break;
            waited++;
            if (forgotten(write_accepted) || waited > BUS_LIMIT) begin
                write_waiting = 1'b0;
                write_finished = 1'b1;
                return;
            end
            @(negedge core_clk);
        end
        write_answered = edge_count + 1;
        write_response = s_axil_bresp;
        @(negedge core_clk);
        write_waiting = 1'b0;
        write_finished = 1'b1;
    endtask

    // Read channel
    longint read_presented;
    longint read_accepted;
    longint read_answered;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic read_finished;
    logic read_waiting = 1'b0;

    task automatic read_channel(input logic [15:0] address);
        int waited = 0;
        read_accepted = -1;
        read_answered = -1;
        read_response = 2'bxx;
        read_data = 'x;
        read_finished = 1'b0;
        to_drive_point();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        read_presented = edge_count;
        forever begin
            @(negedge core_clk);
            if (s_axil_arready === 1'b1)
                break;
            waited++;
            if (waited > BUS_LIMIT) begin
                miss($sformatf("read of %h not accepted in %0d fabric cycles", address, BUS_LIMIT));
                @(negedge core_clk);
                s_axil_arvalid = 1'b0;
                read_finished = 1'b1;
                return;
            end
            @(negedge core_clk);
        end
        read_accepted = edge_count + 1;
        read_waiting = 1'b1;
        @(negedge core_clk);
        s_axil_arvalid = 1'b0;
        waited = 0;
        forever begin
            @(negedge core_clk);
            if (s_axil_rvalid === 1'b1)
                break;
            waited++;
            if (forgotten(read_accepted) || waited > BUS_LIMIT) begin
                read_waiting = 1'b0;
                read_finished = 1'b1;
                return;
            end
            @(negedge core_clk);
        end
        read_answered = edge_count + 1;
        read_response = s_axil_rresp;
        read_data = s_axil_rdata;
        @(negedge core_clk);
        read_waiting = 1'b0;
        read_finished = 1'b1;
    endtask

    // cleared before a fork, so that no process of it sees the last access
    task automatic clear_channels();
        write_accepted = -1;
        write_answered = -1;
        write_finished = 1'b0;
        read_accepted = -1;
        read_answered = -1;
        read_finished = 1'b0;
    endtask

    // Port monitors
    // A response comes only for an access that waits for one. While the
    // internal fabric reset is high (from just after G + 2 to just after
    // H + 2) every ready and valid output is low.
    logic monitors_on = 1'b0;
    longint quiet_from = -1;
    longint quiet_to = -1;
    int stray_misses = 0;
    int quiet_misses = 0;

    always @(negedge core_clk)
        if (monitors_on && edge_count % 2 == 0) begin
            if (s_axil_bvalid === 1'b1 && !write_waiting) begin
                if (stray_misses < 4)
                    miss("bvalid with no write waiting for its response");
                stray_misses++;
            end
            if (s_axil_rvalid === 1'b1 && !read_waiting) begin
                if (stray_misses < 4)
                    miss("rvalid with no read waiting for its response");
                stray_misses++;
            end
        end

    always @(negedge core_clk)
        if (quiet_from >= 0 && edge_count >= quiet_from && (quiet_to < 0 || edge_count < quiet_to)
            && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
            if (quiet_misses < 4)
                miss($sformatf("in the fabric reset: awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                               s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
            quiet_misses++;
        end

    // Plain accesses
    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] want,
                                input string what);
        clear_channels();
        write_channel(address, data);
        if (write_accepted < 0)
            return;
        if (write_answered < 0)
            miss($sformatf("%s: no response to the write of %h to %h", what, data, address));
        else if (write_response !== want)
            miss($sformatf("%s: write of %h to %h answered %b, expected %b", what, data, address, write_response,
                           want));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input string what);
        clear_channels();
        read_channel(address);
        if (read_accepted < 0)
            return;
        if (read_answered < 0)
            miss($sformatf("%s: no response to the read of %h", what, address));
        else if (read_response !== OKAY)
            miss($sformatf("%s: read of %h answered %b, expected 00", what, address, read_response));
        else if (read_data !== want)
            miss($sformatf("%s: %h reads %h, expected %h", what, address, read_data, want));
    endtask

    // Resets
    // Both resets from the start of the run, for RESET_CYCLES edges.
    task automatic power_up();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        wait_cycles(IDLE_CYCLES);
        monitors_on = 1'b1;
    endtask

    // The internal core reset rises just after edge j + 1 and falls just
    // after edge k + 1, where j and k are the first edges that sample
    // core_rst_n low and high again. It is high in the cycle that ends at
    // edge e when j + 2 <= e <= k + 1.
    longint core_low_from = -1;
    longint core_high_from = -1;

    function automatic logic core_reset_at(input longint decided);
        return decided >= core_low_from + 2 && decided <= core_high_from + 1;
    endfunction

    // The same for the fabric reset, with G and H the first fabric edges that
    // sample fabric_rst_n low and high again: high in the fabric cycle that
    // ends at edge e when G + 4 <= e <= H + 2.
    function automatic logic fabric_reset_at(input longint decided);
        return fabric_low_from >= 0 && decided >= fabric_low_from + 4 && decided <= fabric_high_from + 2;
    endfunction

    // edges from presenting an access to its acceptance, measured in a core
    // reset, so that the pair can be presented ahead of the edge it must meet
    longint accept_lead;

    // Core reset around a pair
    // The core reset is sampled low from edge j, and the pair (or the read
    // alone) is presented so that the read is accepted at F = j + 30 -
    // release_after. The reset is released from the observed F so that k =
    // F + release_after, which holds it low for 30 core cycles when the
    // measured lead holds. A configuration write is done whatever the core
    // does, and an LFSR write and the table read are decided at F + 2.
    task automatic test_core(input string what, input logic [15:0] write_address, input int release_after);
        logic with_write;
        logic write_core;
        logic [31:0] write_value;
        logic [1:0] write_want;
        logic [1:0] read_want;
        logic write_effect;
        logic [31:0] lfsr_want;

        with_write = write_address != NO_WRITE;
        write_core = write_address == LFSR;
        write_value = write_address == LFSR ? LFSR_NEW : TRIG_LEVEL_NEW;

        power_up();
        write_expect(UNIFORMITY_WORD, UNIFORMITY_OLD, OKAY, {what, ": load"});
        read_expect(UNIFORMITY_WORD, UNIFORMITY_OLD, {what, ": load"});
        wait_cycles(IDLE_CYCLES);

        // The reset, a read to measure the lead in it, then the pair. The
        // measuring read waits until the reset has opened the port's clock
        // gate, as it is for the pair, and it is decided in the reset.
        to_sample_point();
        core_rst_n = 1'b0;
        core_low_from = edge_count + 1;
        core_high_from = -1;
        wait_cycles(RESET_CYCLES);
        clear_channels();
        read_channel(UNIFORMITY_WORD);
        accept_lead = read_accepted >= 0 ? read_accepted - read_presented : 4;
        if (read_answered < 0 || read_response !== SLVERR)
            miss($sformatf("%s: read accepted at %s in the reset answered %b at %s, expected 10", what,
                           edge_text(read_accepted), read_response, edge_text(read_answered)));
        to_edge(core_low_from + CORE_RESET_CYCLES - release_after - accept_lead);
        clear_channels();
        fork
            if (with_write)
                write_channel(write_address, write_value);
            read_channel(UNIFORMITY_WORD);
            begin
                wait (read_accepted >= 0 || read_finished);
                if (read_accepted >= 0)
                    to_edge(read_accepted + release_after - 1);
                core_rst_n = 1'b1;
                core_high_from = edge_count + 1;
            end
        join

        $display("%s: core_rst_n sampled low from edge %0d (j) to %0d, high from %0d (k), %0d cycles", what,
                 core_low_from, core_high_from - 1, core_high_from, core_high_from - core_low_from);
        if (with_write)
            $display("%s: write of %h to %h presented after edge %0d, accepted at %s, answered %b at %s", what,
                     write_value, write_address, write_presented, edge_text(write_accepted), write_response,
                     edge_text(write_answered));
        $display("%s: read of %h presented after edge %0d, accepted at %s, answered %b at %s with %h", what,
                 UNIFORMITY_WORD, read_presented, edge_text(read_accepted), read_response, edge_text(read_answered),
                 read_data);

        if (core_high_from - core_low_from < RESET_CYCLES)
            miss($sformatf("%s: the core reset lasted %0d cycles, under the minimum of %0d", what,
                           core_high_from - core_low_from, RESET_CYCLES));
        if (with_write && write_accepted >= 0 && read_accepted >= 0 && write_accepted != read_accepted)
            miss($sformatf("%s: write accepted at %0d and read at %0d, not in one fabric cycle", what, write_accepted,
                           read_accepted));

        // responses, judged at the deciding edge
        if (read_accepted >= 0) begin
            read_want = core_reset_at(read_accepted + 2) ? SLVERR : OKAY;
            if (read_answered < 0)
                miss($sformatf("%s: no response to the read accepted at %0d", what, read_accepted));
            else if (read_response !== read_want)
                miss($sformatf("%s: read accepted at %0d and decided at %0d answered %b, expected %b", what,
                               read_accepted, read_accepted + 2, read_response, read_want));
            else if (read_want == OKAY && read_data !== UNIFORMITY_OLD)
                miss($sformatf("%s: read accepted at %0d returned %h, expected %h", what, read_accepted, read_data,
                               UNIFORMITY_OLD));
        end
        write_effect = 1'b0;
        if (with_write && write_accepted >= 0) begin
            write_want = write_core && core_reset_at(write_accepted + 2) ? SLVERR : OKAY;
            write_effect = write_want == OKAY;
            if (write_answered < 0)
                miss($sformatf("%s: no response to the write accepted at %0d", what, write_accepted));
            else if (write_response !== write_want)
                miss($sformatf("%s: write to %h accepted at %0d and decided at %0d answered %b, expected %b", what,
                               write_address, write_accepted, write_accepted + 2, write_response, write_want));
        end

        // effects, after the reset
        wait_cycles(IDLE_CYCLES);
        if (write_address == TRIG_LEVEL) begin
            read_expect(TRIG_LEVEL, write_effect ? TRIG_LEVEL_NEW : 32'd200, {what, ": after the reset"});
            $display("%s: after the reset TRIG_LEVEL reads %h", what, read_data);
        end
        lfsr_want = write_address == LFSR && write_effect ? LFSR_NEW : LFSR_RESET;
        read_expect(LFSR, lfsr_want, {what, ": after the reset"});
        $display("%s: after the reset LFSR reads %h, expected %h", what, read_data, lfsr_want);
        read_expect(UNIFORMITY_WORD, UNIFORMITY_OLD, {what, ": after the reset"});
    endtask

    // Fabric reset after a read and a write
    // A linearity read is accepted at F0 and a write of the target (a
    // uniformity word or LFSR) is presented after F0 + 2. The fabric reset is
    // placed from the write's acceptance F so that G = F + reset_after; for
    // reset_after < 0 it is aimed, from a rehearsal without the reset, at
    // F = G - reset_after. It lasts FABRIC_RESET_CYCLES. The write takes
    // effect unless the internal fabric reset is high at F + 2.
    longint rehearsal_lead;

    task automatic read_then_write(input logic [15:0] target, input logic [31:0] value, input logic with_reset,
                                   input int reset_after);
        clear_channels();
        fabric_low_from = -1;
        fabric_high_from = -1;
        fork
            read_channel(LINEARITY_WORD);
            begin
                wait (read_accepted >= 0 || read_finished);
                if (read_accepted >= 0) begin
                    to_edge(read_accepted + 2);
                    write_channel(target, value);
                end
            end
            if (with_reset) begin
                if (reset_after >= 0) begin
                    wait (write_accepted >= 0 || write_finished);
                    if (write_accepted >= 0)
                        to_edge(write_accepted + reset_after - 1);
                end else begin
                    wait (read_accepted >= 0 || read_finished);
                    if (read_accepted >= 0)
                        to_edge(read_accepted + rehearsal_lead + reset_after - 1);
                end
                to_sample_point();
                fabric_rst_n = 1'b0;
                fabric_low_from = edge_count + 1;
                quiet_from = fabric_low_from + 2;
                quiet_to = -1;
                to_edge(fabric_low_from + FABRIC_RESET_CYCLES - 1);
                fabric_rst_n = 1'b1;
                fabric_high_from = edge_count + 1;
                quiet_to = fabric_high_from + 2;
            end
        join
    endtask

    task automatic check_read_before_write(input string what);
        if (write_accepted < 0 || read_accepted < 0)
            return;
        if (read_answered >= 0 && write_presented >= read_answered)
            miss($sformatf("%s: the write was presented after edge %0d, when the read was already answered at %0d",
                           what, write_presented, read_answered));
        if (read_answered < 0 || write_accepted <= read_answered)
            miss($sformatf("%s: write accepted at %0d while the read accepted at %0d waited for its response (answered at %s)",
                           what, write_accepted, read_accepted, edge_text(read_answered)));
    endtask

    task automatic test_fabric(input string what, input logic lfsr, input int reset_after);
        logic [15:0] target;
        logic [31:0] old_value;
        logic write_effect;
        logic read_lost_allowed;
        longint accepted;

        target = lfsr ? LFSR : UNIFORMITY_WORD;
        old_value = lfsr ? LFSR_OLD : UNIFORMITY_OLD;

        power_up();
        write_expect(LINEARITY_WORD, LINEARITY_VALUE, OKAY, {what, ": load"});
        write_expect(target, old_value, OKAY, {what, ": load"});
        wait_cycles(IDLE_CYCLES);

        // rehearsal, for the edge at which the write will be accepted
        if (reset_after < 0) begin
            read_then_write(target, REHEARSAL_VALUE, 1'b0, 0);
            rehearsal_lead = write_accepted - read_accepted;
            $display("%s: rehearsal: read accepted at %s and answered at %s, write accepted at %s and answered %b at %s",
                     what, edge_text(read_accepted), edge_text(read_answered), edge_text(write_accepted),
                     write_response, edge_text(write_answered));
            check_read_before_write({what, ": rehearsal"});
            if (write_accepted < 0 || read_accepted < 0)
                miss($sformatf("%s: rehearsal: an access was not accepted", what));
            else if (write_answered < 0 || write_response !== OKAY)
                miss($sformatf("%s: rehearsal: write answered %b at %s, expected 00", what, write_response,
                               edge_text(write_answered)));
            read_expect(target, REHEARSAL_VALUE, {what, ": rehearsal"});
            old_value = REHEARSAL_VALUE;
            wait_cycles(IDLE_CYCLES);
        end

        read_then_write(target, lfsr ? LFSR_NEW : UNIFORMITY_NEW, 1'b1, reset_after);

        $display("%s: read of %h accepted at %s, answered %b at %s with %h", what, LINEARITY_WORD,
                 edge_text(read_accepted), read_response, edge_text(read_answered), read_data);
        $display("%s: write to %h presented after edge %0d, accepted at %s (F), answered %b at %s", what, target,
                 write_presented, edge_text(write_accepted), write_response, edge_text(write_answered));
        $display("%s: fabric_rst_n sampled low from edge %0d (G) to %0d, high from %0d (H); G - F = %0d", what,
                 fabric_low_from, fabric_high_from - 2, fabric_high_from, fabric_low_from - write_accepted);

        if (reset_after < 0 && write_accepted >= 0 && write_accepted != fabric_low_from - reset_after)
            miss($sformatf("%s: aimed at F = G + %0d, but F = %0d and G = %0d", what, -reset_after, write_accepted,
                           fabric_low_from));
        check_read_before_write(what);

        // The read's response is given only if it comes before the internal
        // fabric reset rises, and the core's answer time is free, so a lost
        // one is allowed when the reset came within the answer limit.
        read_lost_allowed = read_accepted >= 0 && fabric_low_from + 2 < read_accepted + ANSWER_EDGES;
        if (read_answered >= 0) begin
            if (read_answered > fabric_low_from + 2)
                miss($sformatf("%s: read answered at %0d, after the fabric reset rose at %0d", what, read_answered,
                               fabric_low_from + 2));
            else if (read_response !== OKAY || read_data !== LINEARITY_VALUE)
                miss($sformatf("%s: read answered %b with %h, expected 00 with %h", what, read_response, read_data,
                               LINEARITY_VALUE));
        end else if (read_accepted >= 0 && !read_lost_allowed)
            miss($sformatf("%s: no response to the read accepted at %0d", what, read_accepted));

        write_effect = write_accepted >= 0 && !fabric_reset_at(write_accepted + 2);
        if (write_answered >= 0) begin
            if (write_answered > fabric_low_from + 2)
                miss($sformatf("%s: write answered at %0d, after the fabric reset rose at %0d", what, write_answered,
                               fabric_low_from + 2));
            else if (write_response !== OKAY)
                miss($sformatf("%s: write answered %b, expected 00", what, write_response));
        end

        // An access in the first cycle after the reset, then the word once
        // the write must have been answered, had the reset not come.
        accepted = write_accepted;
        to_edge(fabric_high_from + 2);
        read_expect(LINEARITY_WORD, LINEARITY_VALUE, {what, ": first cycle after the reset"});
        if (accepted >= 0)
            to_edge(accepted + ANSWER_EDGES + 1);
        read_expect(target, write_effect ? (lfsr ? LFSR_NEW : UNIFORMITY_NEW) : old_value,
                    $sformatf("%s: write accepted at %s and decided at %0d, %s", what, edge_text(accepted),
                              accepted + 2, write_effect ? "to take effect" : "to be lost"));
        $display("%s: after the reset %h reads %h (old %h), the write %s", what, target, read_data, old_value,
                 write_effect ? "to take effect" : "to be lost");
    endtask

    // Order of a write and a read
    // A write presented while a read waits is accepted only after the read's
    // response. A write and a read presented together are accepted in one
    // fabric cycle, and the read of the same table word returns the new value.
    task automatic test_order();
        string what = "order";

        power_up();
        write_expect(UNIFORMITY_WORD, UNIFORMITY_OLD, OKAY, {what, ": load"});
        write_expect(UNIFORMITY_OTHER, OTHER_OLD, OKAY, {what, ": load"});
        wait_cycles(IDLE_CYCLES);

        // write behind a read
        clear_channels();
        fork
            read_channel(UNIFORMITY_WORD);
            begin
                wait (read_accepted >= 0 || read_finished);
                if (read_accepted >= 0) begin
                    to_edge(read_accepted);
                    write_channel(UNIFORMITY_WORD, UNIFORMITY_NEW);
                end
            end
        join
        $display("%s: read accepted at %s, answered %b at %s with %h; write presented after edge %0d, accepted at %s, answered %b at %s",
                 what, edge_text(read_accepted), read_response, edge_text(read_answered), read_data, write_presented,
                 edge_text(write_accepted), write_response, edge_text(write_answered));
        check_read_before_write({what, ": write behind a read"});
        if (read_answered < 0 || read_response !== OKAY || read_data !== UNIFORMITY_OLD)
            miss($sformatf("%s: the read answered %b with %h, expected 00 with %h", what, read_response, read_data,
                           UNIFORMITY_OLD));
        if (write_accepted >= 0 && (write_answered < 0 || write_response !== OKAY))
            miss($sformatf("%s: the write behind the read answered %b at %s, expected 00", what, write_response,
                           edge_text(write_answered)));
        read_expect(UNIFORMITY_WORD, UNIFORMITY_NEW, {what, ": after the write behind a read"});
        wait_cycles(IDLE_CYCLES);

        // write and read together
        clear_channels();
        fork
            write_channel(UNIFORMITY_OTHER, OTHER_NEW);
            read_channel(UNIFORMITY_OTHER);
        join
        $display("%s: together: write accepted at %s, answered %b at %s; read accepted at %s, answered %b at %s with %h",
                 what, edge_text(write_accepted), write_response, edge_text(write_answered), edge_text(read_accepted),
                 read_response, edge_text(read_answered), read_data);
        if (write_accepted != read_accepted)
            miss($sformatf("%s: write and read presented together accepted at %s and %s", what,
                           edge_text(write_accepted), edge_text(read_accepted)));
        if (write_answered < 0 || write_response !== OKAY)
            miss($sformatf("%s: together: the write answered %b at %s, expected 00", what, write_response,
                           edge_text(write_answered)));
        if (read_answered < 0 || read_response !== OKAY || read_data !== OTHER_NEW)
            miss($sformatf("%s: together: the read answered %b with %h, expected 00 with %h", what, read_response,
                           read_data, OTHER_NEW));
        read_expect(UNIFORMITY_OTHER, OTHER_NEW, {what, ": after the pair"});
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "order";
        @(negedge core_clk);
        case (test_name)
            "core_trig_level":   test_core(test_name, TRIG_LEVEL, 2);
            "core_lfsr":         test_core(test_name, LFSR, 2);
            "core_read_alone":   test_core(test_name, NO_WRITE, 2);
            "core_earlier":      test_core(test_name, LFSR, 4);
            "core_later":        test_core(test_name, LFSR, 0);
            "fabric_table_2":    test_fabric(test_name, 1'b0, 2);
            "fabric_table_4":    test_fabric(test_name, 1'b0, 4);
            "fabric_table_6":    test_fabric(test_name, 1'b0, 6);
            "fabric_table_lost": test_fabric(test_name, 1'b0, -2);
            "fabric_lfsr_2":     test_fabric(test_name, 1'b1, 2);
            "fabric_lfsr_4":     test_fabric(test_name, 1'b1, 4);
            "fabric_lfsr_6":     test_fabric(test_name, 1'b1, 6);
            "fabric_lfsr_lost":  test_fabric(test_name, 1'b1, -2);
            "order":             test_order();
            default:             miss($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(IDLE_CYCLES);
        end_test();
    end

endmodule
