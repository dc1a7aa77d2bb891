// Scan shift through the eight chains of the placed netlist
`timescale 1ns / 1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 50.0;

    // shift mode: one 20 MHz test clock on both clock ports
    logic test_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    evp dut (
        .core_clk       (test_clk),
        .fabric_clk     (test_clk),
        .core_rst_n     (1'b1),
        .fabric_rst_n   (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .adc_data       ('0),
        .adc_strobe     (1'b0),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0)
    );

    always #(PERIOD_NS / 2.0) test_clk = ~test_clk;

    int limit;
    int scan_flops;
    int failures = 0;
    int length [CHAINS];

    function automatic void fail(string what);
        failures++;
        $display("SCAN MISS: %s", what);
    endfunction

    // Inputs change at the falling edge, right after scan_out is read there,
    // so each call is one shift cycle.
    task automatic shift(input logic [CHAINS-1:0] value);
        scan_in = value;
        @(negedge test_clk);
    endtask

    function automatic logic pattern_bit(int chain, int step);
        return logic'(((step >> (chain % 2)) + chain) & 1);
    endfunction

    initial begin : run
        int longest;
        int shortest;
        int total;
        logic [CHAINS-1:0] seen;
        if (!$value$plusargs("limit=%d", limit))
            limit = 4096;
        if (!$value$plusargs("flops=%d", scan_flops))
            scan_flops = -1;
        @(negedge test_clk);

        // flush the chains from their unknown start
        repeat (limit) shift('0);
        for (int c = 0; c < CHAINS; c++)
            if (scan_out[c] !== 1'b0)
                fail($sformatf("chain %0d reads %b after %0d cycles of zeros", c, scan_out[c], limit));

        // walking one: its cycle of arrival is the chain's length
        seen = '0;
        length = '{default: -1};
        shift('1);
        for (int cycle = 1; cycle <= limit && seen != '1; cycle++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (seen[c])
                    continue;
                if (scan_out[c] === 1'b1) begin
                    seen[c] = 1'b1;
                    length[c] = cycle;
                end else if (scan_out[c] !== 1'b0) begin
                    seen[c] = 1'b1;
                    fail($sformatf("chain %0d reads %b in cycle %0d of the walking one", c, scan_out[c], cycle));
                end
            end
            shift('0);
        end
        for (int c = 0; c < CHAINS; c++)
            if (!seen[c])
                fail($sformatf("chain %0d: the walking one did not arrive in %0d cycles", c, limit));

        // flush the one out, then alternating bits or pairs, in another phase on each chain
        repeat (limit) shift('0);
        longest = 0;
        foreach (length[c])
            if (length[c] > longest)
                longest = length[c];
        for (int step = 0; step < longest + 64; step++) begin
            logic [CHAINS-1:0] value;
            for (int c = 0; c < CHAINS; c++) begin
                value[c] = pattern_bit(c, step);
                if (length[c] > 0) begin
                    logic want;
                    want = step >= length[c] ? pattern_bit(c, step - length[c]) : 1'b0;
                    if (scan_out[c] !== want) begin
                        fail($sformatf("chain %0d reads %b in step %0d of the pattern, expected %b",
                                       c, scan_out[c], step, want));
                        length[c] = -1;
                    end
                end
            end
            shift(value);
        end

        // lengths, balance and the count of scan flops
        shortest = limit;
        longest = 0;
        total = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d length %0d", c, length[c]);
            if (length[c] < shortest)
                shortest = length[c];
            if (length[c] > longest)
                longest = length[c];
            total += length[c];
        end
        $display("chains %0d, total %0d, shortest %0d, longest %0d", CHAINS, total, shortest, longest);
        if (shortest > 0 && longest - shortest > 1)
            fail($sformatf("chains differ by %0d flops", longest - shortest));
        if (scan_flops < 0)
            fail("no +flops= given");
        else if (total != scan_flops)
            fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));

        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL: %0d misses", failures);
        end
        $finish;
    end

endmodule
