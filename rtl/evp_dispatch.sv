// Dispatch of the peak-search winner.
// In cycle 7 of each strobe the winner is checked against every tube claimed
// at this sample and given the lowest free engine, or counted as pile-up or as
// lost. The losers and an unassigned winner block their windows and mark the
// events they overlap, claimed tubes among them. The claims go out in cycle 8
// and the slices and the engine holds take them in cycle 4 of the next strobe,
// together with one step of every countdown.
module evp_dispatch
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                                 clk,
    input  logic                                 free_clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 adc_strobe,
    input  logic                                 acq_enable,
    input  logic [15:0]                          settle_samples,
    input  logic                                 winner_valid,
    input  logic [5:0]                           winner_channel,
    input  logic [N_CHANNELS-1:0]                winner_window,
    input  logic [N_CHANNELS-1:0]                candidates,
    input  logic                                 any_crossing,
    input  logic [N_CHANNELS-1:0]                slice_claimed,
    input  logic [N_CHANNELS-1:0][N_ENGINES-1:0] slice_owner,
    input  logic [N_CHANNELS-1:0]                slice_rise,
    output logic                                 candidate_enable,
    output logic                                 load_baseline,
    output logic                                 baseline_step,
    output logic                                 flush,
    output logic [6:3]                           strobe_stage,
    output logic [N_CHANNELS-1:0]                claim_own,
    output logic [N_CHANNELS-1:0]                claim_block,
    output logic [N_ROWS-1:0][N_ENGINES-1:0]     claim_engine,
    output logic [N_ENGINES-1:0]                 engine_continues,
    output logic [N_ENGINES-1:0]                 engine_integrating,
    output logic [N_ENGINES-1:0]                 engine_rise_window,
    output logic [N_ENGINES-1:0]                 engine_last_sample,
    output logic [N_ENGINES-1:0]                 assign_valid,
    output logic [2:0]                           assign_row,
    output logic [2:0]                           assign_column,
    output logic [TIMESTAMP_W-1:0]               assign_timestamp,
    output logic [N_ENGINES-1:0]                 integration_done,
    output logic [N_ENGINES-1:0]                 event_release,
    output logic [N_ENGINES-1:0]                 event_mark,
    input  evp_reg_request_t                     reg_request,
    output evp_reg_response_t                    reg_response,
    output logic                                 busy
);

    localparam int COUNT_W = 5;
    localparam logic [COUNT_W-1:0] HELD_COUNT = COUNT_W'(OWNED_SAMPLES - 1);

    // engine countdown at the last integrated sample (trigger + 29) and at the
    // first sample of the rise test (trigger + 3)
    localparam logic [COUNT_W-1:0] LAST_SAMPLE_COUNT =
        COUNT_W'(OWNED_SAMPLES - INTEGRATION_LENGTH + PRETRIGGER_SAMPLES + 1);
    localparam logic [COUNT_W-1:0] RISE_FIRST_COUNT = COUNT_W'(OWNED_SAMPLES - 3);

    // cycles from the strobe to the decision register
    localparam int DECISION_CYCLE = 7;

    // every tube within two rows and columns of a set tube, along the rows first
    function automatic logic [N_CHANNELS-1:0] dilate(input logic [N_CHANNELS-1:0] tubes);
        logic [N_CHANNELS-1:0] wide;
        logic [N_CHANNELS-1:0] grown;
        for (int c = 0; c < N_CHANNELS; c++) begin
            wide[c] = 1'b0;
            for (int t = 0; t < N_CHANNELS; t++) begin
                if (c / N_COLUMNS == t / N_COLUMNS
                    && c % N_COLUMNS <= t % N_COLUMNS + 2 && t % N_COLUMNS <= c % N_COLUMNS + 2) begin
                    wide[c] = wide[c] | tubes[t];
                end
            end
        end
        for (int c = 0; c < N_CHANNELS; c++) begin
            grown[c] = 1'b0;
            for (int t = 0; t < N_CHANNELS; t++) begin
                if (c % N_COLUMNS == t % N_COLUMNS
                    && c / N_COLUMNS <= t / N_COLUMNS + 2 && t / N_COLUMNS <= c / N_COLUMNS + 2) begin
                    grown[c] = grown[c] | wide[t];
                end
            end
        end
        return grown;
    endfunction

    // tubes within four rows and columns of a channel, whose windows overlap its own
    function automatic logic [N_CHANNELS-1:0] reach_of(input logic [5:0] channel);
        logic [N_CHANNELS-1:0] tubes;
        int                    row;
        int                    column;
        row    = int'(channel[5:3]);
        column = int'(channel[2:0]);
        for (int c = 0; c < N_CHANNELS; c++) begin
            tubes[c] = (c / N_COLUMNS <= row + 4) && (c / N_COLUMNS + 4 >= row)
                       && (c % N_COLUMNS <= column + 4) && (c % N_COLUMNS + 4 >= column);
        end
        return tubes;
    endfunction

    // strobe pipeline
    logic [8:1] stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage <= '0;
        end else begin
            stage <= {stage[7:1], adc_strobe};
        end
    end

    // The peak search takes its strobe timing from here as well.
    logic claim_valid;

    assign claim_valid  = stage[4];
    assign strobe_stage = stage[6:3];

    // run start and settling, taken at the strobe
    logic        control_clk;
    logic        run_active;
    logic        run_start;
    logic        strobe_clk;
    logic [15:0] sample_index;
    logic [1:0]  index_low;
    logic [15:2] index_high;
    logic        index_clk;
    logic [15:0] next_index;
    logic [1:0]  step_phase;
    logic [1:0]  next_phase;

    assign run_start  = acq_enable & ~run_active;
    assign next_index = run_start ? '0 : (sample_index == '1 ? sample_index : sample_index + 1'b1);
    assign next_phase = run_start ? '0 : step_phase + 1'b1;

    always_ff @(posedge control_clk) begin
        if (rst || !acq_enable) begin
            run_active <= 1'b0;
        end else if (adc_strobe) begin
            run_active <= 1'b1;
        end
    end

    evp_clock_gate u_strobe_gate (
        .clk         (clk),
        .enable      (adc_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (strobe_clk)
    );

    always_ff @(posedge strobe_clk) begin
        if (rst) begin
            load_baseline    <= 1'b0;
            baseline_step    <= 1'b0;
            candidate_enable <= 1'b0;
        end else begin
            load_baseline    <= run_start;
            baseline_step    <= next_phase == '0;
            candidate_enable <= acq_enable & (next_index >= settle_samples);
        end
        index_low  <= next_index[1:0];
        step_phase <= next_phase;
    end

    // The upper bits of the index move only at a run start or a carry out of
    // the low two bits, so they take the strobe clock only then.
    evp_clock_gate u_index_gate (
        .clk         (strobe_clk),
        .enable      (run_start | (index_low == 2'b11)),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        index_high <= next_index[15:2];
    end

    assign sample_index = {index_high, index_low};

    // engine holds, stepped with the slices' countdowns
    // The holds take the claim clock only while an engine is claimed or held
    // and once after, and a countdown holds still while its engine is free.
    logic                                engine_clk;
    logic [N_ENGINES-1:0]                engine_held;
    logic [N_ENGINES-1:0][COUNT_W-1:0]   engine_count;
    logic [N_ENGINES-1:0]                engine_claim;
    logic [N_ENGINES-1:0]                done_due;
    logic [N_ENGINES-1:0]                release_due;

    evp_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      ((claim_valid & ((|engine_claim) | (|engine_held) | (|done_due) | (|release_due)))
                      | flush | rst),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // The owned slices read their window's timing from the holds, so each
    // hold also keeps the tests of its countdown that they use, taken from
    // the values that it loads.
    logic [N_ENGINES-1:0]              next_held;
    logic [N_ENGINES-1:0][COUNT_W-1:0] next_engine_count;

    always_comb begin
        for (int e = 0; e < N_ENGINES; e++) begin
            next_held[e]         = ~rst & ~flush & (engine_claim[e] | (engine_held[e] & (engine_count[e] != '0)));
            next_engine_count[e] = engine_claim[e] ? HELD_COUNT
                                 : engine_count[e] - COUNT_W'(engine_held[e]);
        end
    end

    always_ff @(posedge engine_clk) begin
        for (int e = 0; e < N_ENGINES; e++) begin
            engine_continues[e]   <= next_held[e] & (next_engine_count[e] != '0);
            engine_integrating[e] <= next_held[e] & (next_engine_count[e] > LAST_SAMPLE_COUNT);
            engine_rise_window[e] <= next_held[e] & (next_engine_count[e] != '0)
                                     & (next_engine_count[e] <= RISE_FIRST_COUNT + 1'b1);
            engine_last_sample[e] <= next_held[e] & (next_engine_count[e] == LAST_SAMPLE_COUNT + 1'b1);
        end
    end

    always_ff @(posedge engine_clk) begin
        for (int e = 0; e < N_ENGINES; e++) begin
            if (rst || flush) begin
                engine_held[e] <= 1'b0;
                done_due[e]    <= 1'b0;
                release_due[e] <= 1'b0;
            end else if (engine_claim[e]) begin
                engine_held[e] <= 1'b1;
                done_due[e]    <= 1'b0;
                release_due[e] <= 1'b0;
            end else begin
                engine_held[e] <= engine_held[e] & (engine_count[e] != '0);
                done_due[e]    <= engine_held[e] & (engine_count[e] == LAST_SAMPLE_COUNT + 1'b1);
                release_due[e] <= engine_held[e] & (engine_count[e] == COUNT_W'(1));
            end
            engine_count[e] <= next_engine_count[e];
        end
    end

    // claims in force at this sample, taken before the slices apply the new ones
    // They are read only at a decision with candidates, so they are taken only
    // at a strobe where some channel crossed.
    logic                  claims_clk;
    logic [N_CHANNELS-1:0] claimed_now;

    evp_clock_gate u_claims_gate (
        .clk         (clk),
        .enable      (claim_valid & any_crossing),
        .test_enable (scan_en),
        .gated_clk   (claims_clk)
    );

    always_ff @(posedge claims_clk) begin
        claimed_now <= slice_claimed | claim_own | claim_block;
    end

    // decision, cycle 7
    logic [2:0]            winner_row;
    logic [2:0]            winner_column;
    logic                  pileup;
    logic [N_ENGINES-1:0]  free;
    logic [N_ENGINES-1:0]  lowest_free;
    logic                  assigned;
    logic                  lost;
    logic                  no_engine;
    logic [N_CHANNELS-1:0] losers;
    logic                  any_loser;
    logic [N_CHANNELS-1:0] loser_reach;
    logic [N_CHANNELS-1:0] marking;
    logic [N_CHANNELS-1:0] next_own;
    logic [N_CHANNELS-1:0] next_block;
    logic [N_ENGINES-1:0]  next_engine;
    logic [N_ENGINES-1:0]  overlap_marks;
    logic [N_CHANNELS-1:0] winner_reach;
    logic                  loser_near_winner;

    assign winner_row    = winner_channel[5:3];
    assign winner_column = winner_channel[2:0];
    assign pileup        = winner_valid & (|(winner_window & claimed_now));
    assign free          = ~engine_held;
    assign lowest_free   = free & (~free + 1'b1);
    assign assigned      = winner_valid & ~pileup & (|free);
    assign lost          = winner_valid & ~pileup & ~(|free);
    assign no_engine     = pileup | lost;
    assign losers        = candidates & ~winner_window;
    assign any_loser     = |losers;
    assign loser_reach   = dilate(losers);
    assign marking       = loser_reach | (no_engine ? winner_window : '0);
    assign next_own      = assigned ? winner_window : '0;
    assign next_block    = marking & ~next_own;
    assign next_engine   = assigned ? lowest_free : '0;

    // An engine's owned window is the window of its centre for exactly the
    // samples that the engine is held, so a window overlaps it when the
    // trigger lies within its centre's reach. This keeps the slices' owners
    // out of the decision.
    logic                                 centre_clk;
    logic [N_ENGINES-1:0][5:0]            engine_centre;
    logic [N_ENGINES-1:0][N_CHANNELS-1:0] engine_reach;

    evp_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (stage[DECISION_CYCLE] & assigned),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
    );

    // The counter runs on the free clock, so the strobe's timestamp is the
    // present count less the decision delay.
    logic [TIMESTAMP_W-1:0] timestamp;

    always_ff @(posedge centre_clk) begin
        for (int e = 0; e < N_ENGINES; e++) begin
            if (lowest_free[e]) begin
                engine_centre[e] <= winner_channel;
            end
        end
        assign_row       <= winner_row;
        assign_column    <= winner_column;
        assign_timestamp <= timestamp - TIMESTAMP_W'(DECISION_CYCLE);
    end

    always_comb begin
        for (int e = 0; e < N_ENGINES; e++) begin
            logic winner_near;
            winner_near = (int'(winner_row) <= int'(engine_centre[e][5:3]) + 4)
                          && (int'(winner_row) + 4 >= int'(engine_centre[e][5:3]))
                          && (int'(winner_column) <= int'(engine_centre[e][2:0]) + 4)
                          && (int'(winner_column) + 4 >= int'(engine_centre[e][2:0]));
            engine_reach[e]  = reach_of(engine_centre[e]);
            overlap_marks[e] = engine_held[e] & ((|(losers & engine_reach[e])) | (no_engine & winner_near));
        end
    end

    // A loser near the winner marks the new event in the cycle after the
    // decision, from the assignment, while the candidates and the window hold.
    assign winner_reach      = reach_of(winner_channel);
    assign loser_near_winner = |(losers & winner_reach);

    // A decision without a winner or a loser writes no claim, so the claim
    // registers take their clock only at a decision that may claim and at the
    // next one, which clears them.
    logic decision_clk;
    logic claims_written;

    evp_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      ((stage[DECISION_CYCLE] & (winner_valid | any_loser | claims_written)) | flush | rst),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    // Each tube row gets a copy of the engine of a claim, as the slices of all
    // rows take it in the same cycle.
    always_ff @(posedge decision_clk) begin
        if (rst || flush) begin
            claim_own      <= '0;
            claim_block    <= '0;
            claim_engine   <= '0;
            engine_claim   <= '0;
            claims_written <= 1'b0;
        end else begin
            claim_own      <= next_own;
            claim_block    <= next_block;
            claim_engine   <= {N_ROWS{next_engine}};
            engine_claim   <= next_engine;
            claims_written <= winner_valid | any_loser;
        end
    end

    // rise marks, gathered by tube row in cycle 5 and marked in cycle 6
    // The row terms are registered where the rows' wires arrive, because one
    // tree over the whole band does not fit in a cycle.
    logic                             rise_clk;
    logic [N_ROWS-1:0][N_ENGINES-1:0] row_rise;
    logic [N_ROWS-1:0][N_ENGINES-1:0] rise_rows;
    logic [N_ENGINES-1:0]             rise_marks;

    always_comb begin
        row_rise = '0;
        for (int c = 0; c < N_CHANNELS; c++) begin
            row_rise[c / N_COLUMNS] = row_rise[c / N_COLUMNS] | (slice_rise[c] ? slice_owner[c] : '0);
        end
    end

    // Only an owned slice shows a rise, and a slice is owned only while its
    // engine is held, so the row terms are taken only then and once after.
    evp_clock_gate u_rise_gate (
        .clk         (clk),
        .enable      (stage[5] & ((|engine_held) | (|rise_rows))),
        .test_enable (scan_en),
        .gated_clk   (rise_clk)
    );

    always_ff @(posedge rise_clk) begin
        rise_rows <= row_rise;
    end

    always_comb begin
        rise_marks = '0;
        for (int r = 0; r < N_ROWS; r++) begin
            rise_marks = rise_marks | rise_rows[r];
        end
    end

    // pulses and end of acquisition
    // These registers stay 0, or at their running values, through a run
    // without a candidate, a held engine or a pulse in flight, so they take
    // the clock only around decisions, held engines and the end of a run.
    logic                 count_event;
    logic                 count_pileup;
    logic [1:0]           count_lost;
    logic                 pulses_set;
    logic                 flush_pending;
    logic                 quiet;
    logic [3:0]           quiet_cycles;
    logic                 control_due;

    assign pulses_set  = count_event | count_pileup | (|count_lost) | (|assign_valid) | (|event_mark)
                         | (|integration_done) | (|event_release);
    assign control_due = rst | pulses_set | winner_valid | any_loser | (|engine_held) | (|done_due)
                         | (|release_due) | (|rise_rows) | ~acq_enable | ~run_active | (quiet_cycles != '0)
                         | ~flush_pending | flush;

    evp_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_due),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            count_event      <= 1'b0;
            count_pileup     <= 1'b0;
            count_lost       <= '0;
            assign_valid     <= '0;
            event_mark       <= '0;
            integration_done <= '0;
            event_release    <= '0;
        end else begin
            count_event      <= stage[DECISION_CYCLE] & assigned;
            count_pileup     <= stage[DECISION_CYCLE] & pileup;
            count_lost       <= stage[DECISION_CYCLE] ? 2'(lost) + 2'(any_loser) : '0;
            assign_valid     <= stage[DECISION_CYCLE] ? next_engine : '0;
            event_mark       <= (stage[6] ? rise_marks : '0) | (stage[DECISION_CYCLE] ? overlap_marks : '0)
                                | (loser_near_winner ? assign_valid : '0);
            integration_done <= stage[5] ? done_due : '0;
            event_release    <= stage[8] ? release_due : '0;
        end
    end

    // The requirement sets the decision within 8 cycles of the strobe: the
    // decision registers must have loaded at the eighth edge after it. A reset
    // in between lasts at least 8 cycles, so it still holds at the check.
    decision_latency: assert property (@(posedge clk) disable iff (rst)
        $past(adc_strobe & ~rst, 8) |-> $past(stage[DECISION_CYCLE]));

    // end of acquisition
    assign quiet = ~acq_enable & ~adc_strobe;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            flush_pending <= 1'b0;
            flush         <= 1'b0;
            quiet_cycles  <= '0;
        end else begin
            flush <= flush_pending & quiet & (quiet_cycles == 4'd15);
            if (!quiet) begin
                flush_pending <= 1'b1;
            end else if (quiet_cycles == 4'd15) begin
                flush_pending <= 1'b0;
            end
            quiet_cycles <= quiet ? quiet_cycles + 1'b1 : '0;
        end
    end

    // Every claim, hold and decision comes from a strobe, which restarts the
    // flush count, and the flush clears them all.
    assign busy = flush_pending | adc_strobe;

    // timestamp
    // A bit of a binary counter changes only at an edge where every bit below
    // it is 1, so the middle bits take the clock only after a carry out of the
    // low two and the high bits only after one out of the low six. The count
    // is the same as that of a plain counter in every cycle.
    logic [1:0]             timestamp_low;
    logic [5:2]             timestamp_middle;
    logic [TIMESTAMP_W-1:6] timestamp_high;
    logic                   timestamp_middle_clk;
    logic                   timestamp_high_clk;

    evp_clock_gate u_timestamp_middle_gate (
        .clk         (free_clk),
        .enable      (rst | (timestamp_low == '1)),
        .test_enable (scan_en),
        .gated_clk   (timestamp_middle_clk)
    );

    evp_clock_gate u_timestamp_high_gate (
        .clk         (timestamp_middle_clk),
        .enable      (rst | (timestamp_middle == '1)),
        .test_enable (scan_en),
        .gated_clk   (timestamp_high_clk)
    );

    always_ff @(posedge free_clk) begin
        timestamp_low <= rst ? '0 : timestamp_low + 1'b1;
    end

    always_ff @(posedge timestamp_middle_clk) begin
        timestamp_middle <= rst ? '0 : timestamp_middle + 1'b1;
    end

    always_ff @(posedge timestamp_high_clk) begin
        timestamp_high <= rst ? '0 : timestamp_high + 1'b1;
    end

    assign timestamp = {timestamp_high, timestamp_middle, timestamp_low};

    // counters
    logic [31:0] events;
    logic [31:0] pileup_triggers;
    logic [31:0] lost_triggers;
    logic        events_clk;
    logic        pileup_clk;
    logic        lost_clk;

    evp_clock_gate u_events_gate (
        .clk         (clk),
        .enable      (count_event | rst),
        .test_enable (scan_en),
        .gated_clk   (events_clk)
    );

    evp_clock_gate u_pileup_gate (
        .clk         (clk),
        .enable      (count_pileup | rst),
        .test_enable (scan_en),
        .gated_clk   (pileup_clk)
    );

    evp_clock_gate u_lost_gate (
        .clk         (clk),
        .enable      ((|count_lost) | rst),
        .test_enable (scan_en),
        .gated_clk   (lost_clk)
    );

    always_ff @(posedge events_clk) begin
        events <= rst ? '0 : events + 1'b1;
    end

    always_ff @(posedge pileup_clk) begin
        pileup_triggers <= rst ? '0 : pileup_triggers + 1'b1;
    end

    always_ff @(posedge lost_clk) begin
        lost_triggers <= rst ? '0 : lost_triggers + 32'(count_lost);
    end

    // register bus; every register here is read-only
    logic        request_hit;
    logic [31:0] read_value;
    logic        response_clk;

    assign request_hit = reg_request.valid && reg_request.addr[15:4] == ADDR_EVENTS[15:4];

    always_comb begin
        case (reg_request.addr[3:2])
            2'd0:    read_value = events;
            2'd1:    read_value = pileup_triggers;
            2'd2:    read_value = lost_triggers;
            default: read_value = 32'(timestamp);
        endcase
    end

    evp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (rst | request_hit | reg_response.valid),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (rst || !request_hit) begin
            reg_response <= '0;
        end else begin
            reg_response.valid <= 1'b1;
            reg_response.error <= reg_request.write;
            reg_response.rdata <= reg_request.write ? '0 : read_value;
        end
    end

endmodule
