// Event FIFO between the correction pipeline and the stream output.
// Words are written into two two-port macros on the core clock and read on the
// fabric clock. The clocks are related, so the binary pointers cross directly
// and each side compares them at its own edges. The read side keeps one word
// in its output register and one on the macros' DOUT, so the stream can take a
// word every fabric cycle.
module evp_event_fifo
    import evp_pkg::*;
(
    input  logic               core_clk,
    input  logic               core_rst,
    input  logic               fabric_clk,
    input  logic               fabric_rst,
    input  logic               scan_en,
    input  logic               write_valid,
    input  logic [63:0]        write_data,
    output logic               read_valid,
    input  logic               read_ready,
    output logic [63:0]        read_data,
    input  evp_reg_request_t   reg_request,
    output evp_reg_response_t  reg_response,
    output logic               write_busy,
    output logic               read_wakeup,

    // memory self-test
    input  logic               test_hold,
    input  logic               bist_enable,
    input  logic               bist_write,
    input  logic               bist_read,
    input  logic [7:0]         bist_address,
    input  logic               bist_data_even,
    input  logic               bist_data_odd,
    input  logic               test_capture,
    input  logic [1:0]         test_lane,
    output logic [15:0]        test_field_data
);

    // Either reset empties the FIFO, so both sides take both resets
    logic       reset;
    logic [8:0] write_pointer;
    logic [8:0] read_pointer;
    logic [8:0] level;
    logic       full;

    assign reset = core_rst | fabric_rst;

    // words not yet handed to the stream output, 256 at most
    assign level = write_pointer - read_pointer;
    assign full  = level[8];

    // write side, core clock
    logic write_enable;
    logic drop;
    logic write_clk;

    assign write_enable = write_valid & ~full & ~reset;
    assign drop         = write_valid & (full | fabric_rst);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            write_pointer <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    evp_clock_gate u_write_gate (
        .clk         (core_clk),
        .enable      (write_enable | bist_write | reset),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // read side, fabric clock
    logic        fetched;
    logic        head_valid;
    logic [8:0]  fetch_pointer;
    logic        pop;
    logic        capture;
    logic        fetch;
    logic        read_clk;
    logic [63:0] macro_rdata;

    assign read_valid = head_valid & ~reset;
    assign pop        = read_valid & read_ready;
    assign capture    = fetched & (~head_valid | pop);
    assign fetch      = fetch_pointer != write_pointer && (~fetched | capture) && ~reset;

    always_ff @(posedge fabric_clk) begin
        if (reset) begin
            fetched       <= 1'b0;
            head_valid    <= 1'b0;
            fetch_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            fetched    <= fetch | (fetched & ~capture);
            head_valid <= capture | (head_valid & ~pop);
            if (fetch) begin
                fetch_pointer <= fetch_pointer + 9'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    evp_clock_gate u_read_gate (
        .clk         (fabric_clk),
        .enable      (fetch | bist_read | reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    evp_sram_2p_256x32 u_fifo_low (
        .write_clk    (write_clk),
        .write_enable (write_enable),
        .write_addr   (write_pointer[7:0]),
        .write_data   (write_data[31:0]),
        .read_clk     (read_clk),
        .read_enable  (fetch),
        .read_addr    (fetch_pointer[7:0]),
        .read_data    (macro_rdata[31:0]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_2p_256x32 u_fifo_high (
        .write_clk    (write_clk),
        .write_enable (write_enable),
        .write_addr   (write_pointer[7:0]),
        .write_data   (write_data[63:32]),
        .read_clk     (read_clk),
        .read_enable  (fetch),
        .read_addr    (fetch_pointer[7:0]),
        .read_data    (macro_rdata[63:32]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    // DOUT holds the fetched word until it is captured here, since no
    // other read is started in between
    logic head_clk;

    evp_clock_gate u_head_gate (
        .clk         (fabric_clk),
        .enable      (capture | test_capture | reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        read_data <= macro_rdata;
    end

    // the self-test compares the head register a field at a time
    assign test_field_data = read_data[16 * test_lane +: 16];

    assign read_wakeup = write_pointer != read_pointer;

    // drop counter
    logic [31:0] fifo_drops;
    logic        drops_clk;

    evp_clock_gate u_drops_gate (
        .clk         (core_clk),
        .enable      (drop | core_rst),
        .test_enable (scan_en),
        .gated_clk   (drops_clk)
    );

    always_ff @(posedge drops_clk) begin
        if (core_rst) begin
            fifo_drops <= '0;
        end else begin
            fifo_drops <= fifo_drops + 32'd1;
        end
    end

    // register bus, both registers read-only
    logic        request_drops;
    logic        request_level;
    logic        answer;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_data;
    logic        response_clk;

    assign request_drops = reg_request.valid && reg_request.addr[15:2] == ADDR_FIFO_DROPS[15:2];
    assign request_level = reg_request.valid && reg_request.addr[15:2] == ADDR_FIFO_LEVEL[15:2];
    assign answer        = request_drops | request_level;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= answer;
        end
    end

    evp_clock_gate u_response_gate (
        .clk         (core_clk),
        .enable      (answer | core_rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_error <= reg_request.write;
        response_data  <= request_drops ? fifo_drops : {23'd0, level};
    end

    assign reg_response = '{valid: response_valid,
                            error: response_valid & response_error,
                            rdata: response_valid ? response_data : 32'd0};

    // A fabric reset must reach the write pointer, so it keeps the
    // correction branch clock running
    assign write_busy = write_valid | fabric_rst | response_valid;

endmodule
