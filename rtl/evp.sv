// Forecastle-EVP event processor, top level
module evp
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    // clocks, resets and test
    input  logic           core_clk,
    input  logic           fabric_clk,
    input  logic           core_rst_n,
    input  logic           fabric_rst_n,
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [7:0]     scan_in,
    output logic [7:0]     scan_out,

    // sample bus
    input  logic [767:0]   adc_data,
    input  logic           adc_strobe,

    // register port
    input  logic [15:0]    s_axil_awaddr,
    input  logic           s_axil_awvalid,
    output logic           s_axil_awready,
    input  logic [31:0]    s_axil_wdata,
    input  logic [3:0]     s_axil_wstrb,
    input  logic           s_axil_wvalid,
    output logic           s_axil_wready,
    output logic [1:0]     s_axil_bresp,
    output logic           s_axil_bvalid,
    input  logic           s_axil_bready,
    input  logic [15:0]    s_axil_araddr,
    input  logic           s_axil_arvalid,
    output logic           s_axil_arready,
    output logic [31:0]    s_axil_rdata,
    output logic [1:0]     s_axil_rresp,
    output logic           s_axil_rvalid,
    input  logic           s_axil_rready,

    // event stream
    output logic [63:0]    m_axis_tdata,
    output logic           m_axis_tvalid,
    input  logic           m_axis_tready
);

    // chains are stitched in the layout
    assign scan_out = '0;

    // resets
    logic core_rst;
    logic fabric_rst;

    evp_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out   (core_rst)
    );

    evp_reset_sync u_fabric_reset_sync (
        .clk       (fabric_clk),
        .rst_in_n  (fabric_rst_n),
        .test_mode (test_mode),
        .rst_out   (fabric_rst)
    );

    // configuration and register bus
    evp_config_t       config_fabric;
    evp_reg_request_t  reg_request;
    evp_reg_response_t dispatch_response;
    evp_reg_response_t arbiter_response;
    evp_reg_response_t correction_response;
    evp_reg_response_t fifo_response;
    evp_reg_response_t mbist_response;
    logic              core_access_pending;

    // branch enables
    logic acq_busy;
    logic dispatch_busy;
    logic [N_ENGINES-1:0] engine_busy;
    logic arbiter_busy;
    logic correction_wakeup;
    logic correction_busy;
    logic fifo_write_busy;
    logic fifo_read_wakeup;
    logic axis_busy;
    logic axil_busy;
    logic test_busy;

    // root clock gates with their enable registers beside them
    logic acq_enable_q;
    logic correction_enable_q;
    logic axil_enable_q;
    logic axis_enable_q;
    logic acq_clk;
    logic correction_clk;
    logic axil_clk;
    logic axis_clk;

    assign acq_busy = dispatch_busy | (|engine_busy) | arbiter_busy;

    always_ff @(posedge core_clk) begin
        acq_enable_q        <= core_rst | config_fabric.acq_enable | acq_busy | core_access_pending;
        correction_enable_q <= core_rst | correction_wakeup | correction_busy | fifo_write_busy
                               | core_access_pending | test_busy;
    end

    always_ff @(posedge fabric_clk) begin
        axil_enable_q <= fabric_rst | core_rst | axil_busy | s_axil_awvalid | s_axil_wvalid
                         | s_axil_arvalid;
        axis_enable_q <= fabric_rst | core_rst | fifo_read_wakeup | axis_busy | test_busy;
    end

    evp_clock_gate u_acq_gate (
        .clk         (core_clk),
        .enable      (acq_enable_q),
        .test_enable (scan_en),
        .gated_clk   (acq_clk)
    );

    evp_clock_gate u_correction_gate (
        .clk         (core_clk),
        .enable      (correction_enable_q),
        .test_enable (scan_en),
        .gated_clk   (correction_clk)
    );

    evp_clock_gate u_axil_gate (
        .clk         (fabric_clk),
        .enable      (axil_enable_q),
        .test_enable (scan_en),
        .gated_clk   (axil_clk)
    );

    evp_clock_gate u_axis_gate (
        .clk         (fabric_clk),
        .enable      (axis_enable_q),
        .test_enable (scan_en),
        .gated_clk   (axis_clk)
    );

    // register port
    evp_regs u_regs (
        .fabric_clk          (fabric_clk),
        .axil_clk            (axil_clk),
        .fabric_rst          (fabric_rst),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .config_out          (config_fabric),
        .acq_clock_running   (acq_enable_q),
        .reg_request         (reg_request),
        .dispatch_response   (dispatch_response),
        .arbiter_response    (arbiter_response),
        .correction_response (correction_response),
        .fifo_response       (fifo_response),
        .mbist_response      (mbist_response),
        .core_access_pending (core_access_pending),
        .busy                (axil_busy)
    );

    // configuration for the core, copied near its readers
    // The fabric registers sit in the north-west slot, over a millimetre from
    // most slices, so the core takes a copy first and each group of eight
    // slices a copy of its own, one core cycle later. The group copy holds the
    // tube threshold inverted, as the integrators subtract it. The copies are
    // clocked only while the register port's branch clock runs, which it does
    // in every fabric cycle in which the configuration can change and in the
    // one after, and during a core reset.
    localparam int SLICE_GROUPS = N_CHANNELS / 8;

    evp_config_t         config_core;
    evp_config_t         config_group [SLICE_GROUPS];
    logic [RESULT_W-1:0] inverted_threshold [SLICE_GROUPS];
    logic                config_core_due;
    logic                config_group_due;
    logic                config_core_clk;

    assign config_core_due = axil_enable_q | core_rst;

    evp_clock_gate u_config_core_gate (
        .clk         (acq_clk),
        .enable      (config_core_due),
        .test_enable (scan_en),
        .gated_clk   (config_core_clk)
    );

    always_ff @(posedge config_core_clk) begin
        config_core <= config_fabric;
    end

    always_ff @(posedge acq_clk) begin
        config_group_due <= config_core_due;
    end

    for (genvar g = 0; g < SLICE_GROUPS; g++) begin : g_config_group
        logic                config_group_clk;
        evp_config_t         copy;
        logic [RESULT_W-1:0] inverted;

        evp_clock_gate u_config_group_gate (
            .clk         (acq_clk),
            .enable      (config_group_due),
            .test_enable (scan_en),
            .gated_clk   (config_group_clk)
        );

        always_ff @(posedge config_group_clk) begin
            copy     <= config_core;
            inverted <= ~config_core.tube_threshold;
        end

        assign config_group[g]       = copy;
        assign inverted_threshold[g] = inverted;
    end

    // channel slices and peak search
    logic [N_CHANNELS-1:0]                 slice_crossing;
    logic [N_CHANNELS-1:0][SAMPLE_W-1:0]   slice_peak_value;
    logic [N_CHANNELS-1:0]                 slice_claimed;
    logic [N_CHANNELS-1:0][N_ENGINES-1:0]  slice_owner;
    logic [N_CHANNELS-1:0]                 slice_rise;
    logic [N_CHANNELS-1:0][RESULT_W-1:0]   slice_result;

    logic                                  load_baseline;
    logic                                  baseline_step;
    logic                                  flush;
    logic [6:3]                            strobe_stage;
    logic [N_CHANNELS-1:0]                 claim_own;
    logic [N_CHANNELS-1:0]                 claim_block;
    logic [N_ROWS-1:0][N_ENGINES-1:0]      claim_engine;
    logic [N_ENGINES-1:0]                  engine_continues;
    logic [N_ENGINES-1:0]                  engine_integrating;
    logic [N_ENGINES-1:0]                  engine_rise_window;
    logic [N_ENGINES-1:0]                  engine_last_sample;

    // Each half of the array (four tube rows) keeps its own strobe timing and
    // the clocks that its 32 slices share, so that few gates take the
    // acquisition clock itself and the long branches below them run once per
    // strobe. The slices' own gates for the baseline and the integrator hang
    // below half gates that open in the cycles where those can work.
    localparam int HALVES = 2;
    localparam int HALF_CHANNELS = N_CHANNELS / HALVES;

    logic [HALVES-1:0]       half_capture_clk;
    logic [HALVES-1:0]       half_load_clk;
    logic [HALVES-1:0][3:0]  half_ring_clk;
    logic [HALVES-1:0]       half_pointer_clk;
    logic [HALVES-1:0]       half_test_clk;
    logic [HALVES-1:0]       half_apply_clk;
    logic [HALVES-1:0]       half_step_clk;
    logic [HALVES-1:0]       half_sum_clk;
    logic [HALVES-1:0]       half_reset;
    logic [HALVES-1:0]       half_flush;
    logic [HALVES-1:0][5:1]  half_stage;
    logic [HALVES-1:0][1:0]  half_ring_next;
    logic [HALVES-1:0][1:0]  half_run_age;
    logic [HALVES-1:0]       half_rerun_second;
    logic [HALVES-1:0]       half_loading;
    logic [HALVES-1:0]       half_step_due;
    logic [N_CHANNELS-1:0]   slice_summing;

    for (genvar h = 0; h < HALVES; h++) begin : g_half
        logic summing;

        // The slices take the reset and the flush a cycle late, which is
        // harmless because a reset lasts 8 cycles and no strobe has come for
        // 16 cycles before a flush.
        always_ff @(posedge acq_clk) begin
            half_reset[h] <= core_rst;
        end

        // The ring entry written next, which holds the oldest sample, and the
        // samples since the run start, counted to 3. Both step in cycle 2.
        // A run start keeps for one strobe whether the run before it was at
        // x[1], since the claim of a trigger there arrives after the count
        // has gone back to 0.
        always_ff @(posedge acq_clk) begin
            if (core_rst) begin
                half_stage[h]     <= '0;
                half_flush[h]     <= 1'b0;
                half_ring_next[h] <= '0;
                half_run_age[h]   <= 2'd3;
                half_rerun_second[h] <= 1'b0;
            end else begin
                half_stage[h] <= {half_stage[h][4:1], adc_strobe};
                half_flush[h] <= flush;
                if (half_stage[h][2]) begin
                    half_ring_next[h] <= half_ring_next[h] + 1'b1;
                    half_rerun_second[h] <= half_loading[h] && half_run_age[h] == 2'd1;
                    if (half_loading[h]) begin
                        half_run_age[h] <= '0;
                    end else if (half_run_age[h] != 2'd3) begin
                        half_run_age[h] <= half_run_age[h] + 1'b1;
                    end
                end
            end
        end

        // The run start and the step sample are copied in cycle 1, as in the
        // slices, so that they hold until the step in cycle 5.
        always_ff @(posedge half_load_clk[h]) begin
            half_loading[h]  <= load_baseline;
            half_step_due[h] <= baseline_step;
        end

        evp_clock_gate u_capture_gate (
            .clk         (acq_clk),
            .enable      (adc_strobe),
            .test_enable (scan_en),
            .gated_clk   (half_capture_clk[h])
        );

        evp_clock_gate u_load_gate (
            .clk         (acq_clk),
            .enable      (half_stage[h][1]),
            .test_enable (scan_en),
            .gated_clk   (half_load_clk[h])
        );

        // one ring entry written in cycle 2 of each strobe
        for (genvar i = 0; i < 4; i++) begin : g_ring
            evp_clock_gate u_ring_gate (
                .clk         (acq_clk),
                .enable      (half_stage[h][2] & (half_ring_next[h] == 2'(i))),
                .test_enable (scan_en),
                .gated_clk   (half_ring_clk[h][i])
            );
        end

        // the slices' copies of the ring pointer
        evp_clock_gate u_pointer_gate (
            .clk         (acq_clk),
            .enable      (half_stage[h][2] | half_reset[h]),
            .test_enable (scan_en),
            .gated_clk   (half_pointer_clk[h])
        );

        evp_clock_gate u_test_gate (
            .clk         (acq_clk),
            .enable      (half_stage[h][3]),
            .test_enable (scan_en),
            .gated_clk   (half_test_clk[h])
        );

        evp_clock_gate u_apply_gate (
            .clk         (acq_clk),
            .enable      (half_stage[h][4] | half_flush[h] | half_reset[h]),
            .test_enable (scan_en),
            .gated_clk   (half_apply_clk[h])
        );

        // baseline load (cycle 4 of the run start) and step (cycle 5 of every
        // fourth sample)
        evp_clock_gate u_step_gate (
            .clk         (acq_clk),
            .enable      ((half_stage[h][4] & half_loading[h]) | (half_stage[h][5] & half_step_due[h])),
            .test_enable (scan_en),
            .gated_clk   (half_step_clk[h])
        );

        // Integrators work at a claim in the half, in the cycles of a claimed
        // sample of an owned tube, and while a slice catches up or subtracts.
        assign summing = (half_stage[h][4] & ((|claim_own[HALF_CHANNELS*h +: HALF_CHANNELS])
                                              | (|slice_owner[HALF_CHANNELS*h +: HALF_CHANNELS])))
                         | (|slice_summing[HALF_CHANNELS*h +: HALF_CHANNELS]);

        evp_clock_gate u_sum_gate (
            .clk         (acq_clk),
            .enable      (summing),
            .test_enable (scan_en),
            .gated_clk   (half_sum_clk[h])
        );
    end

    for (genvar c = 0; c < N_CHANNELS; c++) begin : g_slice
        evp_slice #(
            .N_ENGINES (N_ENGINES)
        ) u_slice (
            .step_clk           (half_step_clk[c / 32]),
            .sum_clk            (half_sum_clk[c / 32]),
            .capture_clk        (half_capture_clk[c / 32]),
            .load_clk           (half_load_clk[c / 32]),
            .ring_clk           (half_ring_clk[c / 32]),
            .pointer_clk        (half_pointer_clk[c / 32]),
            .test_clk           (half_test_clk[c / 32]),
            .apply_clk          (half_apply_clk[c / 32]),
            .rst                (half_reset[c / 32]),
            .scan_en            (scan_en),
            .sample             (adc_data[12*c +: 12]),
            .trig_level         (config_group[c / 8].trig_level),
            .rearm_level        (config_group[c / 8].rearm_level),
            .pulse_level        (config_group[c / 8].pulse_level),
            .pileup_step        (config_group[c / 8].pileup_step),
            .inverted_threshold (inverted_threshold[c / 8]),
            .baseline_shift     (config_group[c / 8].baseline_shift),
            .load_baseline      (load_baseline),
            .step_due           (half_step_due[c / 32]),
            .flush              (half_flush[c / 32]),
            .claim_valid        (half_stage[c / 32][4]),
            .after_claim        (half_stage[c / 32][5]),
            .run_second         (half_run_age[c / 32] == 2'd2 || half_rerun_second[c / 32]),
            .claim_own          (claim_own[c]),
            .claim_block        (claim_block[c]),
            .claim_engine       (claim_engine[c / 8]),
            .engine_continues   (engine_continues),
            .engine_integrating (engine_integrating),
            .engine_rise_window (engine_rise_window),
            .engine_last_sample (engine_last_sample),
            .crossing           (slice_crossing[c]),
            .peak_value         (slice_peak_value[c]),
            .claimed            (slice_claimed[c]),
            .owner              (slice_owner[c]),
            .rise               (slice_rise[c]),
            .summing            (slice_summing[c]),
            .result             (slice_result[c])
        );
    end

    logic                          winner_valid;
    logic [5:0]                    winner_channel;
    logic [N_CHANNELS-1:0]         winner_window;
    logic [N_CHANNELS-1:0]         candidates;
    logic                          any_crossing;
    logic                          candidate_enable;

    evp_peak_search u_peak_search (
        .clk              (acq_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .strobe_stage     (strobe_stage),
        .candidate_enable (candidate_enable),
        .crossing         (slice_crossing),
        .peak_value       (slice_peak_value),
        .claimed          (slice_claimed),
        .claim_own        (claim_own),
        .claim_block      (claim_block),
        .winner_valid     (winner_valid),
        .winner_channel   (winner_channel),
        .winner_window    (winner_window),
        .candidates       (candidates),
        .any_crossing     (any_crossing)
    );

    // The core holds acquisition off while the memory self-test runs
    logic core_acq_enable;

    assign core_acq_enable = config_core.acq_enable & ~test_busy;

    // dispatch and engines
    logic [N_ENGINES-1:0]          assign_valid;
    logic [2:0]                    assign_row;
    logic [2:0]                    assign_column;
    logic [TIMESTAMP_W-1:0]        assign_timestamp;
    logic [N_ENGINES-1:0]          integration_done;
    logic [N_ENGINES-1:0]          event_release;
    logic [N_ENGINES-1:0]          event_mark;

    evp_dispatch #(
        .N_ENGINES (N_ENGINES)
    ) u_dispatch (
        .clk              (acq_clk),
        .free_clk         (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .adc_strobe       (adc_strobe),
        .acq_enable       (core_acq_enable),
        .settle_samples   (config_core.settle_samples),
        .winner_valid     (winner_valid),
        .winner_channel   (winner_channel),
        .winner_window    (winner_window),
        .candidates       (candidates),
        .any_crossing     (any_crossing),
        .slice_claimed    (slice_claimed),
        .slice_owner      (slice_owner),
        .slice_rise       (slice_rise),
        .candidate_enable (candidate_enable),
        .load_baseline    (load_baseline),
        .baseline_step    (baseline_step),
        .flush            (flush),
        .strobe_stage     (strobe_stage),
        .claim_own        (claim_own),
        .claim_block      (claim_block),
        .claim_engine     (claim_engine),
        .engine_continues   (engine_continues),
        .engine_integrating (engine_integrating),
        .engine_rise_window (engine_rise_window),
        .engine_last_sample (engine_last_sample),
        .assign_valid     (assign_valid),
        .assign_row       (assign_row),
        .assign_column    (assign_column),
        .assign_timestamp (assign_timestamp),
        .integration_done (integration_done),
        .event_release    (event_release),
        .event_mark       (event_mark),
        .reg_request      (reg_request),
        .reg_response     (dispatch_response),
        .busy             (dispatch_busy)
    );

    evp_event_t [N_ENGINES-1:0] engine_event;
    logic       [N_ENGINES-1:0] engine_event_valid;
    logic       [N_ENGINES-1:0] engine_event_ready;

    // one gather for every engine
    logic [N_ENGINES-1:0]       gather_valid;
    logic [ENERGY_W-1:0]        gather_energy;
    logic signed [MOMENT_W-1:0] gather_moment_x;
    logic signed [MOMENT_W-1:0] gather_moment_y;
    logic [2:0]                 gather_row;
    logic [2:0]                 gather_column;
    logic                       gather_busy;

    evp_gather #(
        .N_ENGINES (N_ENGINES)
    ) u_gather (
        .clk              (acq_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .assign_valid     (assign_valid),
        .assign_row       (assign_row),
        .assign_column    (assign_column),
        .integration_done (integration_done),
        .flush            (flush),
        .result           (slice_result),
        .centre_row       (gather_row),
        .centre_column    (gather_column),
        .sum_valid        (gather_valid),
        .energy           (gather_energy),
        .moment_x         (gather_moment_x),
        .moment_y         (gather_moment_y),
        .busy             (gather_busy)
    );

    for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
        logic divide_busy;

        evp_engine u_engine (
            .clk              (acq_clk),
            .rst              (core_rst),
            .scan_en          (scan_en),
            .assign_valid     (assign_valid[e]),
            .assign_timestamp (assign_timestamp),
            .event_mark       (event_mark[e]),
            .integration_done (integration_done[e]),
            .event_release    (event_release[e]),
            .flush            (flush),
            .centre_row       (gather_row),
            .centre_column    (gather_column),
            .sum_valid        (gather_valid[e]),
            .energy           (gather_energy),
            .moment_x         (gather_moment_x),
            .moment_y         (gather_moment_y),
            .event_valid      (engine_event_valid[e]),
            .event_ready      (engine_event_ready[e]),
            .event_data       (engine_event[e]),
            .busy             (divide_busy)
        );

        assign engine_busy[e] = gather_busy | divide_busy;
    end

    // arbiter, correction and output
    logic                   passed_valid;
    logic                   passed_ready;
    evp_event_t             passed_event;

    evp_arbiter #(
        .N_ENGINES (N_ENGINES)
    ) u_arbiter (
        .clk               (acq_clk),
        .free_clk          (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .acq_enable        (core_acq_enable),
        .dead_time         (config_core.dead_time),
        .engine_valid      (engine_event_valid),
        .engine_ready      (engine_event_ready),
        .engine_event      (engine_event),
        .passed_valid      (passed_valid),
        .passed_ready      (passed_ready),
        .passed_event      (passed_event),
        .correction_wakeup (correction_wakeup),
        .reg_request       (reg_request),
        .reg_response      (arbiter_response),
        .busy              (arbiter_busy)
    );

    logic        word_valid;
    logic [63:0] word_data;

    // self-test wiring to the memories, whose enables are held off in
    // scan test
    logic        test_hold;
    logic        bist_enable;
    logic [7:0]  bist_address;
    logic        bist_data_even;
    logic        bist_data_odd;
    logic        bist_table_access;
    logic        bist_write;
    logic        bist_read;
    logic        test_table_capture;
    logic        test_fifo_capture;
    logic        test_uniformity;
    logic [1:0]  test_bank;
    logic [1:0]  test_lane;
    logic [15:0] test_table_field;
    logic [15:0] test_fifo_field;

    evp_correction u_correction (
        .clk          (correction_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .event_valid  (passed_valid),
        .event_ready  (passed_ready),
        .event_data   (passed_event),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .reg_request  (reg_request),
        .reg_response (correction_response),
        .busy         (correction_busy),
        .test_hold       (test_hold),
        .test_running    (test_busy),
        .bist_enable     (bist_enable),
        .bist_access     (bist_table_access),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data_even  (bist_data_even),
        .bist_data_odd   (bist_data_odd),
        .test_capture    (test_table_capture),
        .test_uniformity (test_uniformity),
        .test_bank       (test_bank),
        .test_lane       (test_lane),
        .test_field_data (test_table_field)
    );

    logic        fifo_out_valid;
    logic        fifo_out_ready;
    logic [63:0] fifo_out_data;

    evp_event_fifo u_event_fifo (
        .core_clk      (correction_clk),
        .core_rst      (core_rst),
        .fabric_clk    (axis_clk),
        .fabric_rst    (fabric_rst),
        .scan_en       (scan_en),
        .write_valid   (word_valid),
        .write_data    (word_data),
        .read_valid    (fifo_out_valid),
        .read_ready    (fifo_out_ready),
        .read_data     (fifo_out_data),
        .reg_request   (reg_request),
        .reg_response  (fifo_response),
        .write_busy    (fifo_write_busy),
        .read_wakeup   (fifo_read_wakeup),
        .test_hold       (test_hold),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data_even  (bist_data_even),
        .bist_data_odd   (bist_data_odd),
        .test_capture    (test_fifo_capture),
        .test_lane       (test_lane),
        .test_field_data (test_fifo_field)
    );

    evp_axis_out u_axis_out (
        .clk           (axis_clk),
        .rst           (fabric_rst),
        .in_valid      (fifo_out_valid),
        .in_ready      (fifo_out_ready),
        .in_data       (fifo_out_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .busy          (axis_busy)
    );

    // memory self-test
    logic       events_in_flight;

    assign test_hold = scan_en | test_mode;

    assign events_in_flight = (|engine_busy) | arbiter_busy | correction_busy | fifo_read_wakeup | axis_busy;

    evp_mbist u_mbist (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .acq_enable       (config_core.acq_enable),
        .events_in_flight (events_in_flight),
        .reg_request      (reg_request),
        .reg_response     (mbist_response),
        .bist_enable      (bist_enable),
        .bist_address     (bist_address),
        .bist_data_even   (bist_data_even),
        .bist_data_odd    (bist_data_odd),
        .table_access     (bist_table_access),
        .bist_write       (bist_write),
        .table_capture    (test_table_capture),
        .bist_read        (bist_read),
        .fifo_capture     (test_fifo_capture),
        .field_uniformity (test_uniformity),
        .field_bank       (test_bank),
        .field_lane       (test_lane),
        .table_field_data (test_table_field),
        .fifo_field_data  (test_fifo_field),
        .busy             (test_busy)
    );

endmodule
