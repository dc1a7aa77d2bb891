// Linearity and gain correction, uniformity test and output word.
// Each event reads the four grid nodes around its position from the four
// linearity banks in one cycle, interpolates dx, dy and gain, and then reads the
// uniformity threshold at the corrected position and tests it against the LFSR.
// The pipeline takes one event per cycle and never stalls. Table accesses from
// the register bus wait in a staging register for a cycle without an event read.
module evp_correction
    import evp_pkg::*;
(
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               event_valid,
    output logic               event_ready,
    input  evp_event_t         event_data,
    output logic               word_valid,
    output logic [63:0]        word_data,
    input  evp_reg_request_t   reg_request,
    output evp_reg_response_t  reg_response,
    output logic               busy,

    // memory self-test
    input  logic               test_hold,
    input  logic               test_running,
    input  logic               bist_enable,
    input  logic               bist_access,
    input  logic               bist_write,
    input  logic               bist_read,
    input  logic [7:0]         bist_address,
    input  logic               bist_data_even,
    input  logic               bist_data_odd,
    input  logic               test_capture,
    input  logic               test_uniformity,
    input  logic [1:0]         test_bank,
    input  logic [1:0]         test_lane,
    output logic [15:0]        test_field_data
);

    localparam int ROW_W = 22;
    localparam int GRID_W = 27;
    localparam int GAIN_PRODUCT_W = ENERGY_W + 8;

    typedef struct packed {
        logic [TIMESTAMP_W-1:0] timestamp;
        logic                   zero_energy;
        logic                   edge_window;
    } tag_t;

    logic accept;

    assign event_ready = ~rst;
    assign accept      = event_valid & event_ready;

    // register bus decode
    logic request_rejects;
    logic request_lfsr;
    logic request_linearity;
    logic request_uniformity;
    logic request_reserved;
    logic request_table;
    logic request_refused;

    assign request_rejects    = reg_request.valid && reg_request.addr[15:2] == ADDR_UNIFORMITY_REJECTS[15:2];
    assign request_lfsr       = reg_request.valid && reg_request.addr[15:2] == ADDR_LFSR[15:2];
    assign request_linearity  = reg_request.valid && reg_request.addr[15:14] == ADDR_LINEARITY_BASE[15:14];
    assign request_uniformity = reg_request.valid && reg_request.addr[15:14] == ADDR_UNIFORMITY_BASE[15:14];
    assign request_reserved   = request_linearity && reg_request.addr[3:2] == 2'd3;
    assign request_table      = ((request_linearity & ~request_reserved) | request_uniformity) & ~test_running;
    assign request_refused    = ((request_linearity & ~request_reserved) | request_uniformity) & test_running;

    // table staging
    logic        table_pending;
    logic        table_write;
    logic        table_uniformity;
    logic [1:0]  table_bank;
    logic [7:0]  table_address;
    logic [1:0]  table_field;
    logic [15:0] table_data;
    logic [1:0]  table_strobe;
    logic        staging_clk;

    evp_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (request_table | rst),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    // linearity node k = iy*32 + ix sits at 16k, uniformity entry u = uy*64 + ux at 4u
    always_ff @(posedge staging_clk) begin
        table_write      <= reg_request.write;
        table_uniformity <= request_uniformity;
        table_data       <= reg_request.wdata[15:0];
        table_strobe     <= reg_request.wstrb[1:0];
        table_field      <= reg_request.addr[3:2];
        if (request_uniformity) begin
            table_bank    <= reg_request.addr[13:12];
            table_address <= {reg_request.addr[11:8], reg_request.addr[7:4]};
        end else begin
            table_bank    <= {reg_request.addr[9], reg_request.addr[4]};
            table_address <= {reg_request.addr[13:10], reg_request.addr[8:5]};
        end
    end

    // table access sequence
    logic position_valid;
    logic linearity_issue;
    logic uniformity_issue;
    logic table_access;
    logic table_capture;
    logic table_reply;

    assign linearity_issue  = table_pending & ~table_uniformity & ~accept;
    assign uniformity_issue = table_pending & table_uniformity & ~position_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            table_pending <= 1'b0;
            table_access  <= 1'b0;
            table_capture <= 1'b0;
            table_reply   <= 1'b0;
        end else begin
            table_pending <= request_table | (table_pending & ~linearity_issue & ~uniformity_issue);
            table_access  <= linearity_issue | uniformity_issue;
            table_capture <= table_access & ~table_write;
            table_reply   <= table_capture;
        end
    end

    // linearity bank control
    logic [3:0]      linearity_enable;
    logic            linearity_write;
    logic [3:0][7:0] linearity_address;
    logic [15:0]     write_data;
    logic [7:0]      write_bytes;
    logic            linearity_address_clk;
    logic            write_data_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            linearity_enable <= '0;
        end else if (accept) begin
            linearity_enable <= '1;
        end else if (linearity_issue) begin
            linearity_enable <= 4'b0001 << table_bank;
        end else begin
            linearity_enable <= '0;
        end
    end

    always_ff @(posedge clk) begin
        linearity_write <= linearity_issue & table_write;
    end

    // Node ix+1 of an odd ix is even and one address up. Node 32 past the
    // last column does not exist; its weight is zero, and the address stays
    // on a real node so that the read returns a defined word.
    logic [4:0] event_column;
    logic [4:0] event_row;
    logic [3:0] even_column;
    logic [3:0] even_row;

    assign event_column = event_data.x[9:5];
    assign event_row    = event_data.y[9:5];
    assign even_column  = event_column[0] && event_column[4:1] != 4'd15 ? event_column[4:1] + 4'd1
                                                                        : event_column[4:1];
    assign even_row     = event_row[0] && event_row[4:1] != 4'd15 ? event_row[4:1] + 4'd1
                                                                  : event_row[4:1];

    evp_clock_gate u_linearity_address_gate (
        .clk         (clk),
        .enable      (accept | linearity_issue | rst),
        .test_enable (scan_en),
        .gated_clk   (linearity_address_clk)
    );

    always_ff @(posedge linearity_address_clk) begin
        if (accept) begin
            linearity_address[0] <= {even_row, even_column};
            linearity_address[1] <= {even_row, event_column[4:1]};
            linearity_address[2] <= {event_row[4:1], even_column};
            linearity_address[3] <= {event_row[4:1], event_column[4:1]};
        end else begin
            linearity_address <= {4{table_address}};
        end
    end

    // A table write changes only its own field and the enabled byte lanes
    evp_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (linearity_issue | uniformity_issue | rst),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data  <= table_data;
        write_bytes <= '0;
        if (table_write) begin
            write_bytes[2 * table_field]     <= table_strobe[0];
            write_bytes[2 * table_field + 1] <= table_strobe[1];
        end
    end

    logic [47:0] linearity_wdata;
    logic [47:0] linearity_wmask;
    logic [63:0] uniformity_wdata;
    logic [63:0] uniformity_wmask;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            uniformity_wmask[8*i +: 8] = {8{write_bytes[i]}};
        end
    end

    assign linearity_wmask  = uniformity_wmask[47:0];
    assign linearity_wdata  = {3{write_data}};
    assign uniformity_wdata = {4{write_data}};

    // linearity banks
    logic             linearity_clk;
    logic [47:0]      linearity_rdata [4];

    evp_clock_gate u_linearity_gate (
        .clk         (clk),
        .enable      ((|linearity_enable) | bist_access | rst),
        .test_enable (scan_en),
        .gated_clk   (linearity_clk)
    );

    evp_sram_256x48 u_linearity_bank0 (
        .clk    (linearity_clk),
        .enable (linearity_enable[0]),
        .write  (linearity_write),
        .addr   (linearity_address[0]),
        .wdata  (linearity_wdata),
        .wmask  (linearity_wmask),
        .rdata  (linearity_rdata[0]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_256x48 u_linearity_bank1 (
        .clk    (linearity_clk),
        .enable (linearity_enable[1]),
        .write  (linearity_write),
        .addr   (linearity_address[1]),
        .wdata  (linearity_wdata),
        .wmask  (linearity_wmask),
        .rdata  (linearity_rdata[1]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_256x48 u_linearity_bank2 (
        .clk    (linearity_clk),
        .enable (linearity_enable[2]),
        .write  (linearity_write),
        .addr   (linearity_address[2]),
        .wdata  (linearity_wdata),
        .wmask  (linearity_wmask),
        .rdata  (linearity_rdata[2]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_256x48 u_linearity_bank3 (
        .clk    (linearity_clk),
        .enable (linearity_enable[3]),
        .write  (linearity_write),
        .addr   (linearity_address[3]),
        .wdata  (linearity_wdata),
        .wmask  (linearity_wmask),
        .rdata  (linearity_rdata[3]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    // linearity DOUT registers, fed straight from the macros
    logic             linearity_reading;
    logic             node_data_clk;
    logic [47:0]      node_data [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            linearity_reading <= 1'b0;
        end else begin
            linearity_reading <= (|linearity_enable) & ~linearity_write;
        end
    end

    evp_clock_gate u_node_data_gate (
        .clk         (clk),
        .enable      (linearity_reading | test_capture | rst),
        .test_enable (scan_en),
        .gated_clk   (node_data_clk)
    );

    always_ff @(posedge node_data_clk) begin
        node_data <= linearity_rdata;
    end

    // address stage
    logic                address_valid;
    logic [9:0]          address_x;
    logic [9:0]          address_y;
    logic [ENERGY_W-1:0] address_energy;
    tag_t                address_tag;
    logic                address_clk;

    evp_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address_x      <= event_data.x;
        address_y      <= event_data.y;
        address_energy <= event_data.energy;
        address_tag    <= '{event_data.timestamp, event_data.zero_energy, event_data.edge_window};
    end

    // SRAM read stage
    logic                read_valid;
    logic [9:0]          read_x;
    logic [9:0]          read_y;
    logic [ENERGY_W-1:0] read_energy;
    tag_t                read_tag;
    logic                read_clk;

    evp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (address_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_x      <= address_x;
        read_y      <= address_y;
        read_energy <= address_energy;
        read_tag    <= address_tag;
    end

    // Interpolation factors. Bank {py, px} holds the node of column parity px
    // and row parity py, so each pair of banks spans one step of the grid. The
    // factor of the odd column is f where ix is even and 32 - f where ix is
    // odd, and 32 in the last column, which folds the missing node 32 into
    // node 31. Rows follow the same rule.
    logic [5:0] odd_column_factor;
    logic [5:0] odd_row_factor;

    always_comb begin
        if (read_x[9:5] == 5'd31) begin
            odd_column_factor = 6'd32;
        end else if (read_x[5]) begin
            odd_column_factor = 6'd32 - {1'b0, read_x[4:0]};
        end else begin
            odd_column_factor = {1'b0, read_x[4:0]};
        end
        if (read_y[9:5] == 5'd31) begin
            odd_row_factor = 6'd32;
        end else if (read_y[5]) begin
            odd_row_factor = 6'd32 - {1'b0, read_y[4:0]};
        end else begin
            odd_row_factor = {1'b0, read_y[4:0]};
        end
    end

    // node stage
    logic                node_valid;
    logic [5:0]          node_column_factor;
    logic [5:0]          node_row_factor;
    logic [9:0]          node_x;
    logic [9:0]          node_y;
    logic [ENERGY_W-1:0] node_energy;
    tag_t                node_tag;
    logic                node_clk;

    evp_clock_gate u_node_gate (
        .clk         (clk),
        .enable      (read_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
        node_column_factor <= odd_column_factor;
        node_row_factor    <= odd_row_factor;
        node_x             <= read_x;
        node_y             <= read_y;
        node_energy        <= read_energy;
        node_tag           <= read_tag;
    end

    // The weighted sum of the four nodes is taken as two steps, first along
    // each row and then between the rows. (32 - k) * a + k * b is computed as
    // 32 * a + k * (b - a), which is exact, so the result equals the sum of
    // the four weighted products. The arithmetic runs modulo the word width,
    // which holds every final value.
    function automatic logic [ROW_W-1:0] row_value(input logic [16:0] even_node,
                                                    input logic [16:0] odd_node,
                                                    input logic [5:0]  factor);
        logic [ROW_W-1:0] even_wide;
        logic [ROW_W-1:0] odd_wide;
        even_wide = {{(ROW_W - 17){even_node[16]}}, even_node};
        odd_wide  = {{(ROW_W - 17){odd_node[16]}}, odd_node};
        return (even_wide << 5) + ROW_W'(factor) * (odd_wide - even_wide);
    endfunction

    function automatic logic [GRID_W-1:0] grid_value(input logic [ROW_W-1:0] even_line,
                                                     input logic [ROW_W-1:0] odd_line,
                                                     input logic [5:0]       factor);
        logic [GRID_W-1:0] even_wide;
        logic [GRID_W-1:0] odd_wide;
        even_wide = {{(GRID_W - ROW_W){even_line[ROW_W-1]}}, even_line};
        odd_wide  = {{(GRID_W - ROW_W){odd_line[ROW_W-1]}}, odd_line};
        return (even_wide << 5) + GRID_W'(factor) * (odd_wide - even_wide) + GRID_W'(512);
    endfunction

    // node values as 17-bit signed numbers, the gain unsigned
    logic [16:0] node_dx [4];
    logic [16:0] node_dy [4];
    logic [16:0] node_gain [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_node_values
        assign node_dx[bank]   = {node_data[bank][15], node_data[bank][15:0]};
        assign node_dy[bank]   = {node_data[bank][31], node_data[bank][31:16]};
        assign node_gain[bank] = {1'b0, node_data[bank][47:32]};
    end

    // first multiply stage: along the rows
    logic             row_valid;
    logic [ROW_W-1:0] row_dx [2];
    logic [ROW_W-1:0] row_dy [2];
    logic [ROW_W-1:0] row_gain [2];
    logic [5:0]       row_factor;
    logic [9:0]       row_x;
    logic [9:0]       row_y;
    logic [ENERGY_W-1:0] row_energy;
    tag_t             row_tag;
    logic             row_clk;

    evp_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (node_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        for (int row = 0; row < 2; row++) begin
            row_dx[row]   <= row_value(node_dx[2 * row], node_dx[2 * row + 1], node_column_factor);
            row_dy[row]   <= row_value(node_dy[2 * row], node_dy[2 * row + 1], node_column_factor);
            row_gain[row] <= row_value(node_gain[2 * row], node_gain[2 * row + 1], node_column_factor);
        end
        row_factor <= node_row_factor;
        row_x      <= node_x;
        row_y      <= node_y;
        row_energy <= node_energy;
        row_tag    <= node_tag;
    end

    // second multiply stage: between the rows, rounded half up
    logic [GRID_W-1:0] sum_dx_full;
    logic [GRID_W-1:0] sum_dy_full;
    logic [GRID_W-1:0] sum_gain_full;

    assign sum_dx_full   = grid_value(row_dx[0], row_dx[1], row_factor);
    assign sum_dy_full   = grid_value(row_dy[0], row_dy[1], row_factor);
    assign sum_gain_full = grid_value(row_gain[0], row_gain[1], row_factor);

    logic                sum_valid;
    logic signed [15:0]  sum_dx;
    logic signed [15:0]  sum_dy;
    logic [15:0]         sum_gain;
    logic [9:0]          sum_x;
    logic [9:0]          sum_y;
    logic [ENERGY_W-1:0] sum_energy;
    tag_t                sum_tag;
    logic                sum_clk;

    evp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (row_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // the weights sum to 1024, so every rounded value fits its 16 bits
    always_ff @(posedge sum_clk) begin
        sum_dx     <= sum_dx_full[25:10];
        sum_dy     <= sum_dy_full[25:10];
        sum_gain   <= sum_gain_full[25:10];
        sum_x      <= row_x;
        sum_y      <= row_y;
        sum_energy <= row_energy;
        sum_tag    <= row_tag;
    end

    // corrected position, clamped to 0 to 1023
    logic signed [16:0] moved_x;
    logic signed [16:0] moved_y;
    logic [9:0]         corrected_x;
    logic [9:0]         corrected_y;

    assign moved_x = $signed({7'd0, sum_x}) + 17'(sum_dx);
    assign moved_y = $signed({7'd0, sum_y}) + 17'(sum_dy);

    always_comb begin
        if (moved_x[16]) begin
            corrected_x = 10'd0;
        end else if (moved_x[15:10] != 6'd0) begin
            corrected_x = 10'd1023;
        end else begin
            corrected_x = moved_x[9:0];
        end
        if (moved_y[16]) begin
            corrected_y = 10'd0;
        end else if (moved_y[15:10] != 6'd0) begin
            corrected_y = 10'd1023;
        end else begin
            corrected_y = moved_y[9:0];
        end
    end

    // position stage, with the energy product split by gain byte
    logic [9:0]                 position_x;
    logic [9:0]                 position_y;
    logic [GAIN_PRODUCT_W-1:0]  position_energy_high;
    logic [GAIN_PRODUCT_W-1:0]  position_energy_low;
    tag_t                       position_tag;
    logic                       position_clk;

    evp_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (sum_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        position_x           <= corrected_x;
        position_y           <= corrected_y;
        position_energy_high <= sum_energy * sum_gain[15:8];
        position_energy_low  <= sum_energy * sum_gain[7:0];
        position_tag         <= sum_tag;
    end

    // energy = min((E * gain) >> 14, 65535)
    logic [GAIN_PRODUCT_W+7:0] energy_product;
    logic                      energy_saturated;
    logic [15:0]               energy;

    assign energy_product   = {position_energy_high, 8'd0} + (GAIN_PRODUCT_W + 8)'(position_energy_low);
    assign energy_saturated = |energy_product[GAIN_PRODUCT_W+7:30];
    assign energy           = energy_saturated ? 16'hFFFF : energy_product[29:14];

    // uniformity address stage
    logic        lookup_valid;
    logic [9:0]  lookup_x;
    logic [9:0]  lookup_y;
    logic [15:0] lookup_energy;
    logic        lookup_saturated;
    tag_t        lookup_tag;
    logic        lookup_clk;

    evp_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (position_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_x         <= position_x;
        lookup_y         <= position_y;
        lookup_energy    <= energy;
        lookup_saturated <= energy_saturated;
        lookup_tag       <= position_tag;
    end

    // Uniformity bank control. Entry (ux, uy) = (xc >> 4, yc >> 4) is in bank
    // uy >> 4 at address (uy & 15) * 16 + (ux >> 2), in lane ux & 3.
    logic [3:0] uniformity_enable;
    logic       uniformity_write;
    logic [7:0] uniformity_address;
    logic       uniformity_address_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            uniformity_enable <= '0;
        end else if (position_valid) begin
            uniformity_enable <= 4'b0001 << position_y[9:8];
        end else if (uniformity_issue) begin
            uniformity_enable <= 4'b0001 << table_bank;
        end else begin
            uniformity_enable <= '0;
        end
    end

    always_ff @(posedge clk) begin
        uniformity_write <= uniformity_issue & table_write;
    end

    evp_clock_gate u_uniformity_address_gate (
        .clk         (clk),
        .enable      (position_valid | uniformity_issue | rst),
        .test_enable (scan_en),
        .gated_clk   (uniformity_address_clk)
    );

    always_ff @(posedge uniformity_address_clk) begin
        if (position_valid) begin
            uniformity_address <= {position_y[7:4], position_x[9:6]};
        end else begin
            uniformity_address <= table_address;
        end
    end

    // uniformity banks
    logic             uniformity_clk;
    logic [63:0]      uniformity_rdata [4];

    evp_clock_gate u_uniformity_gate (
        .clk         (clk),
        .enable      ((|uniformity_enable) | bist_access | rst),
        .test_enable (scan_en),
        .gated_clk   (uniformity_clk)
    );

    evp_sram_256x64 u_uniformity_bank0 (
        .clk    (uniformity_clk),
        .enable (uniformity_enable[0]),
        .write  (uniformity_write),
        .addr   (uniformity_address),
        .wdata  (uniformity_wdata),
        .wmask  (uniformity_wmask),
        .rdata  (uniformity_rdata[0]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_256x64 u_uniformity_bank1 (
        .clk    (uniformity_clk),
        .enable (uniformity_enable[1]),
        .write  (uniformity_write),
        .addr   (uniformity_address),
        .wdata  (uniformity_wdata),
        .wmask  (uniformity_wmask),
        .rdata  (uniformity_rdata[1]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_256x64 u_uniformity_bank2 (
        .clk    (uniformity_clk),
        .enable (uniformity_enable[2]),
        .write  (uniformity_write),
        .addr   (uniformity_address),
        .wdata  (uniformity_wdata),
        .wmask  (uniformity_wmask),
        .rdata  (uniformity_rdata[2]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    evp_sram_256x64 u_uniformity_bank3 (
        .clk    (uniformity_clk),
        .enable (uniformity_enable[3]),
        .write  (uniformity_write),
        .addr   (uniformity_address),
        .wdata  (uniformity_wdata),
        .wmask  (uniformity_wmask),
        .rdata  (uniformity_rdata[3]),
        .test_hold      (test_hold),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data_even (bist_data_even),
        .bist_data_odd  (bist_data_odd)
    );

    // uniformity DOUT registers, one group per bank, only the bank read is clocked
    logic [3:0]       uniformity_reading;
    logic [63:0]      threshold_data [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            uniformity_reading <= '0;
        end else begin
            uniformity_reading <= uniformity_enable & ~{4{uniformity_write}};
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_threshold_data
        logic        threshold_data_clk;
        logic [63:0] bank_data;

        evp_clock_gate u_threshold_data_gate (
            .clk         (clk),
            .enable      (uniformity_reading[bank] | test_capture | rst),
            .test_enable (scan_en),
            .gated_clk   (threshold_data_clk)
        );

        always_ff @(posedge threshold_data_clk) begin
            bank_data <= uniformity_rdata[bank];
        end

        assign threshold_data[bank] = bank_data;
    end

    // uniformity read stage
    logic        fetch_valid;
    logic [9:0]  fetch_x;
    logic [9:0]  fetch_y;
    logic [15:0] fetch_energy;
    logic        fetch_saturated;
    tag_t        fetch_tag;
    logic        fetch_clk;

    evp_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (lookup_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        fetch_x         <= lookup_x;
        fetch_y         <= lookup_y;
        fetch_energy    <= lookup_energy;
        fetch_saturated <= lookup_saturated;
        fetch_tag       <= lookup_tag;
    end

    // threshold stage
    logic        threshold_valid;
    logic [9:0]  threshold_x;
    logic [9:0]  threshold_y;
    logic [15:0] threshold_energy;
    logic        threshold_saturated;
    tag_t        threshold_tag;
    logic        threshold_clk;

    evp_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (fetch_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
        threshold_x         <= fetch_x;
        threshold_y         <= fetch_y;
        threshold_energy    <= fetch_energy;
        threshold_saturated <= fetch_saturated;
        threshold_tag       <= fetch_tag;
    end

    // uniformity test
    logic [63:0] threshold_word;
    logic [15:0] threshold;
    logic [15:0] lfsr;
    logic [15:0] lfsr_step;
    logic        accepted;
    logic        rejected;

    assign threshold_word = threshold_data[threshold_y[9:8]];
    assign threshold      = threshold_word[16 * threshold_x[5:4] +: 16];
    assign lfsr_step      = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    assign accepted       = threshold_valid && lfsr <= threshold;
    assign rejected       = threshold_valid && lfsr > threshold;

    // The test of the same cycle takes its step first, and the write then
    // loads over it. A written 0 loads 1, because 0 never leaves.
    logic        lfsr_write;
    logic [15:0] lfsr_base;
    logic [15:0] lfsr_written;
    logic        lfsr_clk;

    assign lfsr_write   = request_lfsr & reg_request.write;
    assign lfsr_base    = threshold_valid ? lfsr_step : lfsr;
    assign lfsr_written = {reg_request.wstrb[1] ? reg_request.wdata[15:8] : lfsr_base[15:8],
                           reg_request.wstrb[0] ? reg_request.wdata[7:0]  : lfsr_base[7:0]};

    evp_clock_gate u_lfsr_gate (
        .clk         (clk),
        .enable      (threshold_valid | lfsr_write | rst),
        .test_enable (scan_en),
        .gated_clk   (lfsr_clk)
    );

    always_ff @(posedge lfsr_clk) begin
        if (rst) begin
            lfsr <= RESET_LFSR;
        end else if (lfsr_write) begin
            lfsr <= lfsr_written == 16'd0 ? 16'd1 : lfsr_written;
        end else begin
            lfsr <= lfsr_step;
        end
    end

    // The count follows the test by a cycle, which keeps the comparator off
    // the gate enable.
    logic [31:0] uniformity_rejects;
    logic        reject_pending;
    logic        rejects_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            reject_pending <= 1'b0;
        end else begin
            reject_pending <= rejected;
        end
    end

    evp_clock_gate u_rejects_gate (
        .clk         (clk),
        .enable      (reject_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (rejects_clk)
    );

    always_ff @(posedge rejects_clk) begin
        if (rst) begin
            uniformity_rejects <= '0;
        end else begin
            uniformity_rejects <= uniformity_rejects + 32'd1;
        end
    end

    // output word
    logic word_clk;

    evp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (threshold_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= {threshold_x, threshold_y, threshold_energy, threshold_tag.timestamp, 1'b0,
                      threshold_saturated, threshold_tag.zero_energy, threshold_tag.edge_window};
    end

    // stage valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            address_valid   <= 1'b0;
            read_valid      <= 1'b0;
            node_valid      <= 1'b0;
            row_valid       <= 1'b0;
            sum_valid       <= 1'b0;
            position_valid  <= 1'b0;
            lookup_valid    <= 1'b0;
            fetch_valid     <= 1'b0;
            threshold_valid <= 1'b0;
            word_valid      <= 1'b0;
        end else begin
            address_valid   <= accept;
            read_valid      <= address_valid;
            node_valid      <= read_valid;
            row_valid       <= node_valid;
            sum_valid       <= row_valid;
            position_valid  <= sum_valid;
            lookup_valid    <= position_valid;
            fetch_valid     <= lookup_valid;
            threshold_valid <= fetch_valid;
            word_valid      <= accepted;
        end
    end

    // register bus response
    logic [15:0] table_field_data;
    logic [47:0] node_word;
    logic [63:0] threshold_table_word;

    // The self-test compares the DOUT registers through the same
    // multiplexer, one field a cycle.
    logic       select_uniformity;
    logic [1:0] select_bank;
    logic [1:0] select_field;

    assign select_uniformity = test_running ? test_uniformity : table_uniformity;
    assign select_bank       = test_running ? test_bank : table_bank;
    assign select_field      = test_running ? test_lane : table_field;

    assign node_word            = node_data[select_bank];
    assign threshold_table_word = threshold_data[select_bank];

    always_comb begin
        if (select_uniformity) begin
            table_field_data = threshold_table_word[16 * select_field +: 16];
        end else if (select_field == 2'd2) begin
            table_field_data = node_word[47:32];
        end else if (select_field == 2'd1) begin
            table_field_data = node_word[31:16];
        end else begin
            table_field_data = node_word[15:0];
        end
    end

    assign test_field_data = table_field_data;

    logic        response_valid;
    logic        response_error;
    logic [31:0] response_data;
    logic        answer;
    logic        response_clk;

    assign answer = request_rejects | request_lfsr | request_reserved | request_refused
                    | (table_access & table_write) | table_reply;

    always_ff @(posedge clk) begin
        if (rst) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= answer;
        end
    end

    evp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (answer | rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_error <= (request_rejects & reg_request.write) | request_reserved | request_refused;
        if (request_rejects) begin
            response_data <= uniformity_rejects;
        end else if (request_lfsr) begin
            response_data <= {16'd0, lfsr};
        end else if (table_reply) begin
            response_data <= {16'd0, table_field_data};
        end else begin
            response_data <= '0;
        end
    end

    assign reg_response = '{valid: response_valid,
                            error: response_valid & response_error,
                            rdata: response_valid ? response_data : 32'd0};

    assign busy = address_valid | read_valid | node_valid | row_valid | sum_valid | position_valid
                  | lookup_valid | fetch_valid | threshold_valid | word_valid | reject_pending
                  | table_pending | table_access | table_capture | table_reply | response_valid;

endmodule
