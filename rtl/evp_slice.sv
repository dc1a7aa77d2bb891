// Channel slice.
// Each strobe the slice captures its sample, restores it against an exponential
// baseline and reports an armed crossing to the peak search. It records the claim
// on its tube (owning engine or blocked, with a countdown in samples), and while
// it is owned it integrates 32 restored samples, adding the three samples from
// before the claim out of its history over the first three owned strobes.
module evp_slice
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  adc_strobe,
    input  logic [SAMPLE_W-1:0]   sample,
    input  logic [SAMPLE_W-1:0]   trig_level,
    input  logic [SAMPLE_W-1:0]   rearm_level,
    input  logic [SAMPLE_W-1:0]   pulse_level,
    input  logic [SAMPLE_W-1:0]   pileup_step,
    input  logic [RESULT_W-1:0]   tube_threshold,
    input  logic [3:0]            baseline_shift,
    input  logic                  load_baseline,
    input  logic                  flush,
    input  logic                  claim_valid,
    input  logic                  claim_own,
    input  logic                  claim_block,
    input  logic [N_ENGINES-1:0]  claim_engine,
    output logic                  crossing,
    output logic [SAMPLE_W-1:0]   peak_value,
    output logic                  claimed,
    output logic [N_ENGINES-1:0]  owner,
    output logic                  rise,
    output logic [RESULT_W-1:0]   result
);

    localparam int COUNT_W    = 5;
    localparam int FRACTION_W = 6;
    localparam int RUN_W      = 7;
    localparam int DIFFERENCE_W = BASELINE_W + 1;

    // The countdown holds the samples left after the current one, so it reads 0
    // at the last claimed sample.
    localparam logic [COUNT_W-1:0] OWNED_COUNT   = COUNT_W'(OWNED_SAMPLES - 1);
    localparam logic [COUNT_W-1:0] BLOCKED_COUNT = COUNT_W'(BLOCKED_SAMPLES - 1);

    // owned countdown at the last integrated sample (trigger + 29) and at the
    // first sample of the rise test (trigger + 3)
    localparam logic [COUNT_W-1:0] LAST_SAMPLE_COUNT =
        COUNT_W'(OWNED_SAMPLES - INTEGRATION_LENGTH + PRETRIGGER_SAMPLES + 1);
    localparam logic [COUNT_W-1:0] RISE_FIRST_COUNT = COUNT_W'(OWNED_SAMPLES - 3);

    localparam logic [RUN_W-1:0] FREEZE_LIMIT = RUN_W'(64);

    // capture, in the strobe cycle
    logic                capture_clk;
    logic [SAMPLE_W-1:0] captured;

    evp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (adc_strobe),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured <= sample;
    end

    logic strobe_captured;

    always_ff @(posedge clk) begin
        if (rst) begin
            strobe_captured <= 1'b0;
        end else begin
            strobe_captured <= adc_strobe;
        end
    end

    // restored sample and history, one cycle after capture
    logic                         restore_clk;
    logic [BASELINE_W-1:0]        baseline;
    logic signed [RESTORED_W-1:0] restored;
    logic signed [RESTORED_W-1:0] history [1:3];

    evp_clock_gate u_restore_gate (
        .clk         (clk),
        .enable      (strobe_captured),
        .test_enable (scan_en),
        .gated_clk   (restore_clk)
    );

    // A trigger at sample 1 of a run integrates from sample -1, so the entry
    // before the run start is cleared with the load.
    always_ff @(posedge restore_clk) begin
        if (load_baseline) begin
            restored   <= '0;
            history[1] <= '0;
        end else begin
            restored   <= RESTORED_W'({1'b0, captured}) - RESTORED_W'({1'b0, baseline[BASELINE_W-1:FRACTION_W]});
            history[1] <= restored;
        end
        history[2] <= history[1];
        history[3] <= history[2];
    end

    assign peak_value = restored[SAMPLE_W-1:0];

    // sample tests
    logic above_trigger;
    logic below_rearm;
    logic above_pulse;
    logic step_up;

    assign above_trigger = restored > $signed({1'b0, trig_level});
    assign below_rearm   = restored < $signed({1'b0, rearm_level});
    assign above_pulse   = restored > $signed({1'b0, pulse_level});
    assign step_up       = (RESTORED_W + 1)'(restored) - (RESTORED_W + 1)'(history[1])
                           > $signed({2'b0, pileup_step});

    // armed crossing; the run start clears the armed flag
    logic armed;
    logic armed_now;
    logic next_armed;

    assign armed_now  = armed & ~load_baseline;
    assign crossing   = armed_now & above_trigger;
    assign next_armed = ~crossing & (below_rearm | armed_now);

    // window state
    logic                 claimed_q;
    logic [N_ENGINES-1:0] owner_q;
    logic [COUNT_W-1:0]   count;
    logic                 owned;
    logic                 continues;
    logic                 next_claimed;
    logic [N_ENGINES-1:0] next_owner;
    logic [COUNT_W-1:0]   next_count;

    assign owned     = |owner_q;
    assign continues = claimed_q & (count != '0);
    assign claimed   = continues;
    assign owner     = owner_q;

    // Dispatch never claims a tube that is still claimed, so a new claim can
    // simply replace the expired state.
    always_comb begin
        next_claimed = claim_own | claim_block | continues;
        if (claim_own) begin
            next_owner = claim_engine;
            next_count = OWNED_COUNT;
        end else if (claim_block) begin
            next_owner = '0;
            next_count = BLOCKED_COUNT;
        end else begin
            next_owner = continues ? owner_q : '0;
            next_count = count - 1'b1;
        end
    end

    // rise between consecutive samples, from trigger + 3 to trigger + 31
    logic next_rise;

    assign next_rise = owned & (count != '0) & (count <= RISE_FIRST_COUNT + 1'b1) & step_up;

    // run of samples above the pulse level, saturating at the freeze limit
    logic [RUN_W-1:0] pulse_run;
    logic [RUN_W-1:0] next_pulse_run;
    logic             pulse_freeze;

    assign pulse_freeze = above_pulse & (pulse_run < FREEZE_LIMIT);

    always_comb begin
        if (!above_pulse) begin
            next_pulse_run = '0;
        end else if (pulse_run < FREEZE_LIMIT) begin
            next_pulse_run = pulse_run + 1'b1;
        end else begin
            next_pulse_run = pulse_run;
        end
    end

    // per-sample update, when the claims of the previous decision arrive
    logic apply_clk;
    logic rise_q;

    evp_clock_gate u_apply_gate (
        .clk         (clk),
        .enable      (claim_valid | flush | rst),
        .test_enable (scan_en),
        .gated_clk   (apply_clk)
    );

    always_ff @(posedge apply_clk) begin
        if (rst || flush) begin
            claimed_q <= 1'b0;
            owner_q   <= '0;
            armed     <= 1'b0;
            rise_q    <= 1'b0;
        end else begin
            claimed_q <= next_claimed;
            owner_q   <= next_owner;
            armed     <= next_armed;
            rise_q    <= next_rise;
        end
        count     <= next_count;
        pulse_run <= next_pulse_run;
    end

    assign rise = rise_q;

    // baseline average
    // (x << 6) - b equals (r << 6) - b[5:0], which reuses the restored sample and
    // keeps the step within one cycle.
    logic                           baseline_clk;
    logic                           baseline_step;
    logic signed [DIFFERENCE_W-1:0] difference;
    logic signed [DIFFERENCE_W-1:0] shifted;

    assign baseline_step = claim_valid & (load_baseline | ~(next_claimed | pulse_freeze));
    assign difference    = $signed({restored, FRACTION_W'(0)})
                           - $signed({{(DIFFERENCE_W - FRACTION_W){1'b0}}, baseline[FRACTION_W-1:0]});
    assign shifted       = difference >>> baseline_shift;

    evp_clock_gate u_baseline_gate (
        .clk         (clk),
        .enable      (baseline_step),
        .test_enable (scan_en),
        .gated_clk   (baseline_clk)
    );

    always_ff @(posedge baseline_clk) begin
        if (load_baseline) begin
            baseline <= {captured, FRACTION_W'(0)};
        end else begin
            baseline <= baseline + BASELINE_W'(shifted);
        end
    end

    // integrator
    // The claim arrives two strobes after the trigger, when samples n-2 to n+1
    // are in the history. The first three owned strobes therefore add two
    // samples each, the second in the cycle after the claim. In the cycle after
    // the last sample the same adder subtracts the threshold for the result.
    localparam int TOTAL_W = SUM_W + 1;

    logic                         integrate_clk;
    logic                         start;
    logic                         integrate;
    logic                         catch_up;
    logic                         finishing;
    logic                         next_catch_up;
    logic                         next_finishing;
    logic signed [RESTORED_W-1:0] addend;
    logic signed [TOTAL_W-1:0]    operand;
    logic signed [SUM_W-1:0]      integral;
    logic signed [TOTAL_W-1:0]    total;

    assign start          = claim_valid & claim_own;
    assign integrate      = start | (claim_valid & owned & (count > LAST_SAMPLE_COUNT));
    assign next_catch_up  = start | (claim_valid & owned & (count >= OWNED_COUNT - 1'b1));
    assign next_finishing = claim_valid & owned & (count == LAST_SAMPLE_COUNT + 1'b1);

    always_comb begin
        if (count == OWNED_COUNT) begin
            addend = history[2];
        end else if (count == OWNED_COUNT - 1'b1) begin
            addend = history[1];
        end else begin
            addend = restored;
        end
        if (finishing) begin
            operand = ~$signed({2'b0, tube_threshold});
        end else begin
            operand = TOTAL_W'(addend);
        end
    end

    assign total = TOTAL_W'(integral) + operand + TOTAL_W'(finishing);

    evp_clock_gate u_integrate_gate (
        .clk         (clk),
        .enable      (integrate | catch_up | finishing | rst),
        .test_enable (scan_en),
        .gated_clk   (integrate_clk)
    );

    always_ff @(posedge integrate_clk) begin
        if (rst) begin
            catch_up  <= 1'b0;
            finishing <= 1'b0;
        end else begin
            catch_up  <= next_catch_up;
            finishing <= next_finishing;
        end
        integral <= start ? SUM_W'(history[3]) : total[SUM_W-1:0];
    end

    // clipped result, held until the next integration ends
    logic result_clk;

    evp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finishing),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= total > 0 ? total[RESULT_W-1:0] : '0;
    end

endmodule
