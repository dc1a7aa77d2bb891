// Memory self-test of the ten macros through their BIST ports.
// A start from the register port runs March C- with a solid background and
// then with a checkerboard, on all macros at once. Each read is captured in
// the macros' own DOUT registers and compared there 16 bits at a time, so
// one comparator serves every field. The unit keeps a fail bit per macro and
// the first failure's macro, address and lowest failing bit.
module evp_mbist
    import evp_pkg::*;
(
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               acq_enable,
    input  logic               events_in_flight,
    input  evp_reg_request_t   reg_request,
    output evp_reg_response_t  reg_response,

    // BIST ports, shared by every macro
    output logic               bist_enable,
    output logic [7:0]         bist_address,
    output logic               bist_data_even,
    output logic               bist_data_odd,
    output logic               table_access,
    output logic               bist_write,
    output logic               table_capture,
    output logic               bist_read,
    output logic               fifo_capture,

    // fields of the DOUT registers
    output logic               field_uniformity,
    output logic [1:0]         field_bank,
    output logic [1:0]         field_lane,
    input  logic [15:0]        table_field_data,
    input  logic [15:0]        fifo_field_data,

    output logic               busy
);

    localparam int READ_STEPS  = 34;
    localparam int WRITE_STEPS = 2;
    localparam int LAST_ELEMENT = 5;

    // register bus decode
    logic acq_quiet;
    logic request_control;
    logic request_fails;
    logic request_first;
    logic request_mine;
    logic start_request;
    logic start_refused;
    logic start;

    assign request_control = reg_request.valid && reg_request.addr[15:2] == ADDR_MBIST_CONTROL[15:2];
    assign request_fails   = reg_request.valid && reg_request.addr[15:2] == ADDR_MBIST_FAILS[15:2];
    assign request_first   = reg_request.valid && reg_request.addr[15:2] == ADDR_MBIST_FIRST[15:2];
    assign request_mine    = request_control | request_fails | request_first;
    assign start_request   = request_control & reg_request.write & reg_request.wstrb[0] & reg_request.wdata[0];
    assign start_refused   = busy | acq_enable | ~acq_quiet | events_in_flight;
    assign start           = start_request & ~start_refused;

    // own clock gate, open while the test runs and around its accesses
    logic running;
    logic bist_enable_q;
    logic ready;
    logic response_valid;
    logic mbist_clk;

    logic [2:0] quiet_cycles;
    logic       quiet_due;

    assign acq_quiet = quiet_cycles == 3'd7;
    assign quiet_due = acq_enable ? quiet_cycles != 3'd0 : ~acq_quiet;

    evp_clock_gate u_mbist_gate (
        .clk         (clk),
        .enable      (running | bist_enable_q | request_mine | response_valid | quiet_due | rst),
        .test_enable (scan_en),
        .gated_clk   (mbist_clk)
    );

    // A trigger whose crossing saw ACQ_ENABLE set is decided within 8
    // cycles, and only then holds an engine, so a start waits until the
    // core has seen ACQ_ENABLE clear for that long.
    always_ff @(posedge mbist_clk) begin
        if (rst) begin
            quiet_cycles <= 3'd7;
        end else if (acq_enable) begin
            quiet_cycles <= 3'd0;
        end else if (!acq_quiet) begin
            quiet_cycles <= quiet_cycles + 3'd1;
        end
    end

    // sequencer state
    logic       pass;
    logic [2:0] element;
    logic       second;
    logic [5:0] step;
    logic [7:0] address;
    logic       advance;

    assign advance = running & bist_enable_q & ready;

    // The first element writes only, the last reads only, the others read
    // and then write each address. Elements 3 and 4 go down.
    logic op_write;
    logic two_ops;
    logic descending;
    logic last_step;
    logic last_address;
    logic op_value;

    assign op_write     = element == 3'd0 || (second && element != 3'(LAST_ELEMENT));
    assign two_ops      = element != 3'd0 && element != 3'(LAST_ELEMENT);
    assign descending   = element == 3'd3 || element == 3'd4;
    assign last_step    = op_write ? step == 6'(WRITE_STEPS - 1) : step == 6'(READ_STEPS - 1);
    assign last_address = descending ? address == 8'd0 : address == 8'd255;

    logic       running_next;
    logic       pass_next;
    logic [2:0] element_next;
    logic       second_next;
    logic [5:0] step_next;
    logic [7:0] address_next;

    always_comb begin
        running_next = running;
        pass_next    = pass;
        element_next = element;
        second_next  = second;
        step_next    = step;
        address_next = address;
        if (start) begin
            running_next = 1'b1;
            pass_next    = 1'b0;
            element_next = 3'd0;
            second_next  = 1'b0;
            step_next    = '0;
            address_next = '0;
        end else if (advance) begin
            if (!last_step) begin
                step_next = step + 6'd1;
            end else begin
                step_next = '0;
                if (two_ops && !second) begin
                    second_next = 1'b1;
                end else begin
                    second_next = 1'b0;
                    if (!last_address) begin
                        address_next = descending ? address - 8'd1 : address + 8'd1;
                    end else if (element != 3'(LAST_ELEMENT)) begin
                        element_next = element + 3'd1;
                        address_next = element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
                    end else if (!pass) begin
                        pass_next    = 1'b1;
                        element_next = 3'd0;
                        address_next = '0;
                    end else begin
                        running_next = 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge mbist_clk) begin
        if (rst) begin
            running <= 1'b0;
            ready   <= 1'b0;
        end else begin
            running <= running_next;
            ready   <= running & bist_enable_q;
        end
    end

    always_ff @(posedge mbist_clk) begin
        pass    <= pass_next;
        element <= element_next;
        second  <= second_next;
        step    <= step_next;
        address <= address_next;
    end

    // The operations of the next cycle, decoded from the next state into
    // registers that drive the macros.
    logic advance_next;
    logic write_next;
    logic value_next;

    assign advance_next = running_next & running & bist_enable_q;
    assign write_next   = element_next == 3'd0 || (second_next && element_next != 3'(LAST_ELEMENT));

    // w0, r0, w1, r1 of each element, with 1 for the background's complement
    always_comb begin
        case (element_next)
            3'd1, 3'd3: value_next = second_next;
            3'd2, 3'd4: value_next = ~second_next;
            default:    value_next = 1'b0;
        endcase
    end

    logic table_access_q;
    logic bist_write_q;
    logic read_q;
    logic data_even_q;
    logic data_odd_q;

    always_ff @(posedge mbist_clk) begin
        if (rst) begin
            table_access_q <= 1'b0;
            bist_write_q   <= 1'b0;
            read_q         <= 1'b0;
        end else begin
            table_access_q <= advance_next & step_next == 6'd0;
            bist_write_q   <= advance_next & write_next & step_next == 6'd0;
            read_q         <= advance_next & ~write_next & step_next <= 6'd1;
        end
    end

    always_ff @(posedge mbist_clk) begin
        data_even_q <= value_next ^ (pass_next & address_next[0]);
        data_odd_q  <= value_next ^ (pass_next & ~address_next[0]);
    end

    // BIST_EN turns on before the first operation and off after the last,
    // each with every MEN and BIST_MEN low at the edges around it. It takes
    // no reset, so that a core reset turns it off two edges after the
    // operations stop: port B may read at the first edge of the reset, and
    // its next edge is a fabric edge later.
    logic operating;
    logic operated;

    assign operating = table_access_q | bist_write_q | read_q;

    always_ff @(posedge mbist_clk) begin
        operated      <= operating;
        bist_enable_q <= running | operating | operated;
    end

    assign busy           = running | bist_enable_q;
    assign bist_enable    = bist_enable_q;
    assign bist_address   = address;
    assign bist_data_even = data_even_q;
    assign bist_data_odd  = data_odd_q;
    assign table_access   = table_access_q;
    assign bist_write     = bist_write_q;
    assign bist_read      = read_q;

    // DOUT captures, decoded for the clock gates of the DOUT registers
    assign table_capture  = advance & ~op_write & step == 6'd1;
    assign fifo_capture   = advance & ~op_write & (step == 6'd2 || step == 6'd3);

    // field under compare: twelve linearity fields, sixteen uniformity
    // fields, four FIFO fields
    logic       comparing;
    logic [4:0] field;
    logic [3:0] field_macro;
    logic [1:0] field_offset;

    assign comparing = advance & ~op_write & step >= 6'd2;
    assign field     = 5'(step - 6'd2);

    always_comb begin
        if (field < 5'd12) begin
            field_uniformity = 1'b0;
            field_bank       = 2'(field / 5'd3);
            field_lane       = 2'(field % 5'd3);
            field_macro      = 4'(field / 5'd3);
            field_offset     = 2'(field % 5'd3);
        end else if (field < 5'd28) begin
            field_uniformity = 1'b1;
            field_bank       = 2'((field - 5'd12) >> 2);
            field_lane       = field[1:0];
            field_macro      = 4'd4 + 4'((field - 5'd12) >> 2);
            field_offset     = field[1:0];
        end else begin
            field_uniformity = 1'b0;
            field_bank       = 2'd0;
            field_lane       = field[1:0];
            field_macro      = field[1] ? 4'd9 : 4'd8;
            field_offset     = {1'b0, field[0]};
        end
    end

    // comparator and lowest failing bit
    logic [15:0] field_data;
    logic [15:0] difference;
    logic        field_fails;
    logic [3:0]  lowest;

    assign field_data  = field < 5'd28 ? table_field_data : fifo_field_data;
    assign difference  = field_data ^ {8{data_odd_q, data_even_q}};
    assign field_fails = comparing & (|difference);

    always_comb begin
        lowest = '0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (difference[bit_index]) begin
                lowest = 4'(bit_index);
            end
        end
    end

    // results
    logic [9:0] fails;
    logic       first_valid;
    logic [3:0] first_macro;
    logic [5:0] first_bit;
    logic [7:0] first_address;
    logic       done;

    always_ff @(posedge mbist_clk) begin
        if (rst || start) begin
            fails       <= '0;
            first_valid <= 1'b0;
            done        <= 1'b0;
        end else begin
            if (field_fails) begin
                fails[field_macro] <= 1'b1;
                first_valid        <= 1'b1;
            end
            if (bist_enable_q & ~running) begin
                done <= 1'b1;
            end
        end
    end

    always_ff @(posedge mbist_clk) begin
        if (field_fails & ~first_valid) begin
            first_macro   <= field_macro;
            first_bit     <= {field_offset, lowest};
            first_address <= address;
        end
    end

    // register answers
    logic       response_error;
    logic [1:0] response_select;

    always_ff @(posedge mbist_clk) begin
        if (rst) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= request_mine;
        end
    end

    always_ff @(posedge mbist_clk) begin
        response_error  <= (start_request & start_refused) | ((request_fails | request_first) & reg_request.write);
        response_select <= {request_first, request_fails};
    end

    logic [31:0] response_data;

    always_comb begin
        case (response_select)
            2'b01:   response_data = {22'd0, fails};
            2'b10:   response_data = first_valid ? {1'b1, 11'd0, first_macro, 2'd0, first_bit, first_address} : 32'd0;
            default: response_data = {29'd0, |fails, done, busy};
        endcase
    end

    assign reg_response = '{valid: response_valid,
                            error: response_valid & response_error,
                            rdata: response_valid ? response_data : 32'd0};

endmodule
