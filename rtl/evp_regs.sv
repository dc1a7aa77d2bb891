// AXI4-Lite slave, configuration registers and the internal register bus.
// The slave executes one write and one read at a time, the write first when
// both wait. It takes no write while a read waits, so that no write is ever
// decided behind a read. A core register or table is reached by a request
// level, which the core side answers with a done level after its one-cycle
// bus request, so the exchange works whichever core edge a fabric edge falls
// on. An access is decided at the fabric edge after the one that accepts it:
// a core reset seen there, or later while the access waits, ends it with
// SLVERR.
module evp_regs
    import evp_pkg::*;
(
    input  logic               fabric_clk,
    input  logic               axil_clk,
    input  logic               fabric_rst,
    input  logic               core_clk,
    input  logic               core_rst,
    input  logic               scan_en,
    input  logic [15:0]        s_axil_awaddr,
    input  logic               s_axil_awvalid,
    output logic               s_axil_awready,
    input  logic [31:0]        s_axil_wdata,
    input  logic [3:0]         s_axil_wstrb,
    input  logic               s_axil_wvalid,
    output logic               s_axil_wready,
    output logic [1:0]         s_axil_bresp,
    output logic               s_axil_bvalid,
    input  logic               s_axil_bready,
    input  logic [15:0]        s_axil_araddr,
    input  logic               s_axil_arvalid,
    output logic               s_axil_arready,
    output logic [31:0]        s_axil_rdata,
    output logic [1:0]         s_axil_rresp,
    output logic               s_axil_rvalid,
    input  logic               s_axil_rready,
    output evp_config_t        config_out,
    input  logic               acq_clock_running,
    output evp_reg_request_t   reg_request,
    input  evp_reg_response_t  dispatch_response,
    input  evp_reg_response_t  arbiter_response,
    input  evp_reg_response_t  correction_response,
    input  evp_reg_response_t  fifo_response,
    input  evp_reg_response_t  mbist_response,
    output logic               core_access_pending,
    output logic               busy
);

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                                input logic [31:0] new_value,
                                                input logic [3:0]  strobe);
        for (int i = 0; i < 4; i++) begin
            merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
        end
    endfunction

    // write and read channels
    logic        write_ready;
    logic        write_pending;
    logic        write_handshake;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        read_ready;
    logic        read_pending;
    logic        read_handshake;
    logic [15:0] read_address;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        rvalid;
    logic [1:0]  rresp;
    logic        respond;

    assign write_handshake = write_ready & s_axil_awvalid & s_axil_wvalid;
    assign read_handshake  = read_ready & s_axil_arvalid;

    always_ff @(posedge axil_clk) begin
        if (fabric_rst) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_pending & ~bvalid
                           & ~read_pending & ~read_handshake;
            read_ready  <= s_axil_arvalid & ~read_ready & ~read_pending & ~rvalid;
        end
    end

    logic write_hold_clk;
    logic read_hold_clk;

    evp_clock_gate u_write_hold_gate (
        .clk         (axil_clk),
        .enable      (write_handshake | fabric_rst),
        .test_enable (scan_en),
        .gated_clk   (write_hold_clk)
    );

    always_ff @(posedge write_hold_clk) begin
        write_address <= s_axil_awaddr;
        write_data    <= s_axil_wdata;
        write_strobe  <= s_axil_wstrb;
    end

    evp_clock_gate u_read_hold_gate (
        .clk         (axil_clk),
        .enable      (read_handshake | fabric_rst),
        .test_enable (scan_en),
        .gated_clk   (read_hold_clk)
    );

    always_ff @(posedge read_hold_clk) begin
        read_address <= s_axil_araddr;
    end

    // operation in execution, the write first
    logic        operation_write;
    logic [15:0] operation_address;
    logic        operation_waiting;
    logic        fabric_hit;
    logic        core_hit;
    logic        read_only;
    logic        core_request;
    logic        exchange_write;
    logic        read_reset_seen;
    logic        operation_reset_seen;

    // the kind of a core access is held, because the other channel may take
    // a transfer while it waits
    assign operation_write   = core_request ? exchange_write : write_pending;
    assign operation_address = operation_write ? write_address : read_address;
    assign operation_waiting = write_pending | read_pending;
    assign operation_reset_seen = ~operation_write & read_reset_seen;

    assign fabric_hit = operation_address[15:6] == 10'd0 && operation_address[5:2] <= ADDR_STATUS[5:2];
    assign core_hit   = (operation_address[15:6] == ADDR_EVENTS[15:6]
                         && operation_address[5:2] <= ADDR_FIFO_LEVEL[5:2])
                        || (operation_address[15:4] == ADDR_MBIST_CONTROL[15:4]
                            && operation_address[3:2] <= ADDR_MBIST_FIRST[3:2])
                        || operation_address[15:14] == ADDR_LINEARITY_BASE[15:14]
                        || operation_address[15:14] == ADDR_UNIFORMITY_BASE[15:14];
    assign read_only  = operation_address[5:2] == ADDR_STATUS[5:2];

    // exchange with the core side
    logic        core_idle;
    logic        core_done;
    logic        core_error;
    logic [31:0] core_rdata;
    logic        core_start;
    logic        core_finish;

    assign core_start  = operation_waiting & ~core_request & core_hit & ~core_rst & ~operation_reset_seen
                         & core_idle;
    assign core_finish = core_request & (core_rst | core_done);

    // An access that meets the core in reset gets SLVERR at once. One that
    // saw the core reset at its deciding edge or while it waited for its
    // turn gets it too, and so does one in the core when the core reset
    // asserts, since its response will never come.
    logic local_finish;
    logic respond_error;

    assign local_finish  = operation_waiting & ~core_request & (~core_hit | core_rst | operation_reset_seen);
    assign respond       = local_finish | core_finish;
    assign respond_error = core_request ? core_rst | core_error : ~fabric_hit | (operation_write & read_only);

    always_ff @(posedge axil_clk) begin
        if (fabric_rst) begin
            write_pending  <= 1'b0;
            read_pending   <= 1'b0;
            core_request   <= 1'b0;
            exchange_write <= 1'b0;
            bvalid         <= 1'b0;
            rvalid         <= 1'b0;
            bresp          <= RESP_OKAY;
            rresp          <= RESP_OKAY;
            read_reset_seen <= 1'b0;
        end else begin
            // A write is always decided at the first edge after its
            // acceptance, since no access waits ahead of it then. A read can
            // wait behind a write, so it notes a core reset from that edge,
            // its deciding edge, on.
            if (read_handshake) begin
                read_reset_seen <= 1'b0;
            end else if (read_pending & core_rst) begin
                read_reset_seen <= 1'b1;
            end

            if (write_handshake) begin
                write_pending <= 1'b1;
            end else if (respond & operation_write) begin
                write_pending <= 1'b0;
            end
            if (read_handshake) begin
                read_pending <= 1'b1;
            end else if (respond & ~operation_write) begin
                read_pending <= 1'b0;
            end

            if (core_start) begin
                core_request   <= 1'b1;
                exchange_write <= write_pending;
            end else if (core_finish) begin
                core_request <= 1'b0;
            end

            if (respond & operation_write) begin
                bvalid <= 1'b1;
                bresp  <= respond_error ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axil_bready) begin
                bvalid <= 1'b0;
            end
            if (respond & ~operation_write) begin
                rvalid <= 1'b1;
                rresp  <= respond_error ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axil_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    // configuration registers
    evp_config_t config_q;
    logic [31:0] fabric_rdata;
    logic        config_write;
    logic        config_clk;
    logic [31:0] merged;

    assign config_write = local_finish & operation_write & fabric_hit & ~read_only;
    assign merged       = merge_bytes(fabric_rdata, write_data, write_strobe);

    evp_clock_gate u_config_gate (
        .clk         (axil_clk),
        .enable      (config_write | fabric_rst),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (fabric_rst) begin
            config_q.acq_enable     <= 1'b0;
            config_q.trig_level     <= RESET_TRIG_LEVEL;
            config_q.rearm_level    <= RESET_REARM_LEVEL;
            config_q.pulse_level    <= RESET_PULSE_LEVEL;
            config_q.pileup_step    <= RESET_PILEUP_STEP;
            config_q.tube_threshold <= '0;
            config_q.settle_samples <= RESET_SETTLE_SAMPLES;
            config_q.baseline_shift <= RESET_BASELINE_SHIFT;
            config_q.dead_time      <= '0;
        end else begin
            case (operation_address[5:2])
                ADDR_CTRL[5:2]:           config_q.acq_enable     <= merged[0];
                ADDR_TRIG_LEVEL[5:2]:     config_q.trig_level     <= merged[SAMPLE_W-1:0];
                ADDR_REARM_LEVEL[5:2]:    config_q.rearm_level    <= merged[SAMPLE_W-1:0];
                ADDR_PULSE_LEVEL[5:2]:    config_q.pulse_level    <= merged[SAMPLE_W-1:0];
                ADDR_PILEUP_STEP[5:2]:    config_q.pileup_step    <= merged[SAMPLE_W-1:0];
                ADDR_TUBE_THRESHOLD[5:2]: config_q.tube_threshold <= merged[RESULT_W-1:0];
                ADDR_SETTLE_SAMPLES[5:2]: config_q.settle_samples <= merged[15:0];
                ADDR_BASELINE_SHIFT[5:2]: config_q.baseline_shift <= (merged[3:0] > 4'(BASELINE_SHIFT_MAX)) ? BASELINE_SHIFT_MAX : merged[SHIFT_W-1:0];
                ADDR_DEAD_TIME[5:2]:      config_q.dead_time      <= merged[15:0];
                default: ;
            endcase
        end
    end

    assign config_out = config_q;

    // fabric register read values, reserved bits 0
    always_comb begin
        case (operation_address[5:2])
            ADDR_CTRL[5:2]:           fabric_rdata = 32'(config_q.acq_enable);
            ADDR_TRIG_LEVEL[5:2]:     fabric_rdata = 32'(config_q.trig_level);
            ADDR_REARM_LEVEL[5:2]:    fabric_rdata = 32'(config_q.rearm_level);
            ADDR_PULSE_LEVEL[5:2]:    fabric_rdata = 32'(config_q.pulse_level);
            ADDR_PILEUP_STEP[5:2]:    fabric_rdata = 32'(config_q.pileup_step);
            ADDR_TUBE_THRESHOLD[5:2]: fabric_rdata = 32'(config_q.tube_threshold);
            ADDR_SETTLE_SAMPLES[5:2]: fabric_rdata = 32'(config_q.settle_samples);
            ADDR_BASELINE_SHIFT[5:2]: fabric_rdata = 32'(config_q.baseline_shift);
            ADDR_DEAD_TIME[5:2]:      fabric_rdata = 32'(config_q.dead_time);
            ADDR_STATUS[5:2]:         fabric_rdata = {30'd0, acq_clock_running, core_rst};
            default:                  fabric_rdata = '0;
        endcase
    end

    // read data
    logic [31:0] rdata;
    logic        rdata_clk;

    evp_clock_gate u_rdata_gate (
        .clk         (axil_clk),
        .enable      ((respond & ~operation_write) | fabric_rst),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (fabric_rst) begin
            rdata <= '0;
        end else if (core_request) begin
            rdata <= core_rst | core_error ? 32'd0 : core_rdata;
        end else if (fabric_hit) begin
            rdata <= fabric_rdata;
        end else begin
            rdata <= '0;
        end
    end

    // AXI4-Lite outputs, quiet during a fabric reset
    assign s_axil_awready = write_ready & ~fabric_rst;
    assign s_axil_wready  = write_ready & ~fabric_rst;
    assign s_axil_arready = read_ready & ~fabric_rst;
    assign s_axil_bvalid  = bvalid & ~fabric_rst;
    assign s_axil_rvalid  = rvalid & ~fabric_rst;
    assign s_axil_bresp   = bresp;
    assign s_axil_rresp   = rresp;
    assign s_axil_rdata   = rdata;

    assign busy = write_ready | read_ready | write_pending | read_pending | core_request | bvalid | rvalid;

    // core side
    typedef enum logic [2:0] {
        CORE_IDLE,
        CORE_WAKE,
        CORE_SETTLE,
        CORE_ISSUED,
        CORE_DONE
    } core_state_t;

    core_state_t       core_state;
    logic              core_side_clk;
    logic              request_valid;
    evp_reg_response_t response;

    assign response = evp_reg_response_t'(dispatch_response | arbiter_response | correction_response
                                          | fifo_response | mbist_response);

    evp_clock_gate u_core_side_gate (
        .clk         (core_clk),
        .enable      (core_request | (core_state != CORE_IDLE) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (core_side_clk)
    );

    // The pending level opens the core root gates two cycles ahead of the
    // request, since their enables are registered.
    always_ff @(posedge core_side_clk) begin
        if (core_rst) begin
            core_state    <= CORE_IDLE;
            request_valid <= 1'b0;
        end else begin
            request_valid <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (core_request) begin
                        core_state <= CORE_WAKE;
                    end
                end
                CORE_WAKE: begin
                    core_state <= CORE_SETTLE;
                end
                CORE_SETTLE: begin
                    core_state    <= CORE_ISSUED;
                    request_valid <= 1'b1;
                end
                CORE_ISSUED: begin
                    if (response.valid) begin
                        core_state <= CORE_DONE;
                    end
                end
                CORE_DONE: begin
                    if (~core_request) begin
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    // request fields, loaded as the exchange starts
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        request_clk;

    evp_clock_gate u_request_gate (
        .clk         (core_clk),
        .enable      ((core_request & core_state == CORE_IDLE) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write   <= exchange_write;
        request_address <= exchange_write ? write_address : read_address;
        request_data    <= write_data;
        request_strobe  <= exchange_write ? write_strobe : 4'd0;
    end

    assign reg_request = '{valid: request_valid, write: request_write, addr: request_address,
                           wdata: request_data, wstrb: request_strobe};

    // response capture
    logic response_clk;

    evp_clock_gate u_response_gate (
        .clk         (core_clk),
        .enable      ((core_state == CORE_ISSUED & response.valid) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        core_error <= response.error;
        core_rdata <= response.rdata;
    end

    assign core_idle           = core_state == CORE_IDLE;
    assign core_done           = core_state == CORE_DONE;
    assign core_access_pending = core_state == CORE_WAKE || core_state == CORE_SETTLE
                                 || core_state == CORE_ISSUED;

endmodule
