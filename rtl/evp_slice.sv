// Channel slice.
// Each strobe the slice captures its sample, tests it against levels referred
// to an exponential baseline and registers an armed crossing for the peak
// search. It counts down the claim on its tube, and while the tube is owned
// it integrates 32 samples against the baseline frozen for the window, three
// of them from its sample ring, then subtracts the threshold in place and
// shows the result, clipped at zero, until the tube is owned again. The owned
// window's timing comes from its engine's hold. The 32 slices of a half of
// the array share its strobe timing and clocks.
module evp_slice
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                  step_clk,
    input  logic                  sum_clk,
    input  logic                  capture_clk,
    input  logic                  load_clk,
    input  logic [3:0]            ring_clk,
    input  logic                  pointer_clk,
    input  logic                  test_clk,
    input  logic                  apply_clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic [SAMPLE_W-1:0]   sample,
    input  logic [SAMPLE_W-1:0]   trig_level,
    input  logic [SAMPLE_W-1:0]   rearm_level,
    input  logic [SAMPLE_W-1:0]   pulse_level,
    input  logic [SAMPLE_W-1:0]   pileup_step,
    input  logic [RESULT_W-1:0]   inverted_threshold,
    input  logic [SHIFT_W-1:0]    baseline_shift,
    input  logic                  load_baseline,
    input  logic                  step_due,
    input  logic                  flush,
    input  logic                  claim_valid,
    input  logic                  after_claim,
    input  logic                  run_second,
    input  logic                  claim_own,
    input  logic                  claim_block,
    input  logic [N_ENGINES-1:0]  claim_engine,
    input  logic [N_ENGINES-1:0]  engine_continues,
    input  logic [N_ENGINES-1:0]  engine_integrating,
    input  logic [N_ENGINES-1:0]  engine_rise_window,
    input  logic [N_ENGINES-1:0]  engine_last_sample,
    output logic                  crossing,
    output logic [SAMPLE_W-1:0]   peak_value,
    output logic                  claimed,
    output logic [N_ENGINES-1:0]  owner,
    output logic                  rise,
    output logic                  summing,
    output logic [RESULT_W-1:0]   result
);

    localparam int COUNT_W      = 5;
    localparam int FRACTION_W   = 6;
    localparam int RUN_W        = 7;
    localparam int DIFFERENCE_W = BASELINE_W + 1;

    // The countdown holds the samples left after the current one, so it reads 0
    // at the last claimed sample.
    localparam logic [COUNT_W-1:0] OWNED_COUNT   = COUNT_W'(OWNED_SAMPLES - 1);
    localparam logic [COUNT_W-1:0] BLOCKED_COUNT = COUNT_W'(BLOCKED_SAMPLES - 1);

    localparam logic [RUN_W-1:0] FREEZE_LIMIT = RUN_W'(64);

    // capture, in the strobe cycle
    logic [SAMPLE_W-1:0] captured;

    always_ff @(posedge capture_clk) begin
        captured <= sample;
    end

    // The run start is copied in cycle 1, because each slice reads it in
    // almost fifty places from cycle 2 to cycle 5.
    logic loading;

    always_ff @(posedge load_clk) begin
        loading <= load_baseline;
    end

    // sample ring, written in cycle 2
    // The slice keeps raw samples, which change only in their low bits at the
    // pedestal, and refers every test to the baseline instead. Each strobe
    // writes the captured sample into one of four entries, and ring_newest
    // names the entry written last. Samples before a run start read as x[0]: the rise test at the
    // run start is held low, and the integrator of a trigger at x[1] reads
    // x[0] in place of the sample before it.
    logic [BASELINE_W-1:0] baseline;
    logic [SAMPLE_W-1:0]   level_base;
    logic [SAMPLE_W-1:0]   ring [4];
    logic [1:0]            ring_newest;
    logic [SAMPLE_W-1:0]   current;
    logic [SAMPLE_W-1:0]   newest;
    logic [SAMPLE_W-1:0]   previous;

    assign level_base = baseline[BASELINE_W-1:FRACTION_W];

    for (genvar i = 0; i < 4; i++) begin : g_ring
        logic [SAMPLE_W-1:0] entry;

        always_ff @(posedge ring_clk[i]) begin
            entry <= captured;
        end

        assign ring[i] = entry;
    end

    // The slice keeps its own copy of the half's pointer, less one, which
    // advances in the same cycle 2, so that the ring's read selects stay
    // local and the newest sample needs no decrement.
    always_ff @(posedge pointer_clk) begin
        if (rst) begin
            ring_newest <= 2'd3;
        end else begin
            ring_newest <= ring_newest + 1'b1;
        end
    end

    // The captured register holds the sample until cycle 4, so the tests and
    // the integrator read it there directly. Only the baseline step, in cycle
    // 5, reads the sample out of the ring, through the read that it shares
    // with the integrator's catch-up.
    assign current  = captured;
    assign previous = ring[2'(ring_newest - 2'd1)];

    // levels referred to the baseline
    // x > (b >> 6) + level is the same test as r > level. The sums change only
    // with the baseline's integer part or the configuration.
    logic [SAMPLE_W:0] trig_point;
    logic [SAMPLE_W:0] rearm_point;
    logic [SAMPLE_W:0] pulse_point;

    assign trig_point  = {1'b0, level_base} + {1'b0, trig_level};
    assign rearm_point = {1'b0, level_base} + {1'b0, rearm_level};
    assign pulse_point = {1'b0, level_base} + {1'b0, pulse_level};

    // crossing, pulse level and rise step, cycle 3
    // At the run start the baseline is loaded only in cycle 4, and the sample
    // counts as r[0] = 0, so the tests take that value directly. The pulse
    // level test is registered here, a cycle before its use, because it
    // opens the window gate.
    logic                 armed;
    logic                 crossing_now;
    logic                 crossing_q;
    logic                 above_pulse;
    logic                 step_up;
    logic                 owned;
    logic [SAMPLE_W-1:0]  rise_sample;
    logic [SAMPLE_W-1:0]  rise_previous;
    logic [SAMPLE_W-1:0]  peak_sample;

    assign crossing_now = armed & ~loading & ({1'b0, current} > trig_point);

    // The baseline is frozen while a tube is owned, so the rise of the raw
    // samples equals that of the restored ones. The subtractor sees constant
    // operands while the tube is not owned.
    assign rise_sample   = owned ? current : '0;
    assign rise_previous = owned ? previous : '0;

    always_ff @(posedge test_clk) begin
        crossing_q  <= crossing_now;
        above_pulse <= ~loading & ({1'b0, current} > pulse_point);
        step_up     <= ~loading
                       & ($signed({1'b0, rise_sample}) - $signed({1'b0, rise_previous}) > $signed({1'b0, pileup_step}));
    end

    // Only a crossing channel shows its restored value to the peak search, so
    // that the comparisons there stay still at the pedestal. Any other channel
    // subtracts the baseline from itself. The value holds from cycle 3 to
    // cycle 4, because armed changes only at the end of cycle 4.
    assign peak_sample = crossing_now ? current : level_base;
    assign crossing    = crossing_q;
    assign peak_value  = peak_sample - level_base;

    // rearm test, cycle 4
    logic below_rearm;

    assign below_rearm = loading ? (rearm_level != '0) : ({1'b0, current} < rearm_point);

    // window state
    // The countdown runs to the end of the tube's latest claim. A block
    // always ends after every claim that it meets, so it restarts the
    // countdown, and an owner that it meets stays until its engine's hold
    // ends. The owner's samples are read from the engine's hold, which
    // counts the owned window as the claim did.
    logic                 claimed_q;
    logic [N_ENGINES-1:0] owner_q;
    logic [COUNT_W-1:0]   count;
    logic                 continues;
    logic                 owner_continues;
    logic                 owned_integrating;
    logic                 owned_rise_window;
    logic                 owned_last_sample;
    logic                 next_claimed;
    logic [N_ENGINES-1:0] next_owner;
    logic [COUNT_W-1:0]   next_count;
    logic                 next_armed;

    assign owned             = |owner_q;
    assign continues         = claimed_q & (count != '0);
    assign owner_continues   = |(owner_q & engine_continues);
    assign owned_integrating = |(owner_q & engine_integrating);
    assign owned_rise_window = |(owner_q & engine_rise_window);
    assign owned_last_sample = |(owner_q & engine_last_sample);
    assign next_armed        = ~crossing_q & (below_rearm | (armed & ~loading));

    always_comb begin
        next_claimed = claim_own | claim_block | continues;
        next_owner   = owner_continues ? owner_q : '0;
        next_count   = count - 1'b1;
        if (claim_own) begin
            next_owner = claim_engine;
            next_count = OWNED_COUNT;
        end else if (claim_block) begin
            next_count = BLOCKED_COUNT;
        end
    end

    // rise between consecutive samples, from trigger + 3 to trigger + 31
    logic next_rise;

    assign next_rise = owned_rise_window & step_up;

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

    // per-sample update, cycle 4, when the claims of the previous decision arrive
    // The integrator's first and last samples are noted here, so that its
    // operand selects do not wait for the countdown.
    logic window_due;
    logic window_clk;
    logic rise_q;
    logic baseline_frozen;
    logic first_owned;
    logic last_owned;

    // The window gate stays closed only where every register below would load
    // the value that it already holds: no claim, an unclaimed tube, no pulse
    // and no run, armed, no crossing and no run start. Its terms are local
    // registers but for the claims, which reach the slice at the start of
    // cycle 4 as they reach the integrator's gate.
    assign window_due = rst | flush | claim_own | claim_block | claimed_q | above_pulse | (pulse_run != '0)
                        | ~armed | crossing_q | loading;

    evp_clock_gate u_window_gate (
        .clk         (apply_clk),
        .enable      (window_due),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (rst || flush) begin
            claimed_q   <= 1'b0;
            owner_q     <= '0;
            armed       <= 1'b0;
            rise_q      <= 1'b0;
            first_owned <= 1'b0;
            last_owned  <= 1'b0;
        end else begin
            claimed_q   <= next_claimed;
            owner_q     <= next_owner;
            armed       <= next_armed;
            rise_q      <= next_rise;
            first_owned <= claim_own;
            last_owned  <= owned_last_sample;
        end
        if (next_claimed) begin
            count <= next_count;
        end
        pulse_run       <= next_pulse_run;
        baseline_frozen <= next_claimed | pulse_freeze;
    end

    assign claimed = continues;
    assign owner   = owner_q;
    assign rise    = rise_q;

    // baseline, loaded in cycle 4 of the run start and stepped in cycle 5 of
    // every fourth sample
    // The step takes the cycle after the claims, so that its clock enable is a
    // local register, and ends before the ring write of the next strobe.
    logic                           baseline_clk;
    logic signed [DIFFERENCE_W-1:0] difference;
    logic signed [DIFFERENCE_W-1:0] shifted;

    // The baseline steps at every fourth sample only. At the others the
    // average takes its own integer part, so that the step logic sees
    // constant operands.
    logic [SAMPLE_W-1:0] step_sample;

    assign step_sample = step_due ? newest : level_base;
    assign difference  = $signed({1'b0, step_sample, FRACTION_W'(0)}) - $signed({1'b0, baseline});
    assign shifted    = difference >>> baseline_shift;

    logic baseline_due;

    // The gate opens in cycle 5 of a step sample only, as the half's step gate
    // does, so that its enable stays still at the other samples.
    assign baseline_due = (claim_valid & loading) | (after_claim & step_due & ~loading & ~baseline_frozen);

    evp_clock_gate u_baseline_gate (
        .clk         (step_clk),
        .enable      (baseline_due),
        .test_enable (scan_en),
        .gated_clk   (baseline_clk)
    );

    always_ff @(posedge baseline_clk) begin
        if (loading) begin
            baseline <= {captured, FRACTION_W'(0)};
        end else begin
            baseline <= baseline + BASELINE_W'(shifted);
        end
    end

    // integrator
    // The claim of a trigger at sample n arrives with sample n+1, which starts
    // the sum at that sample less 32 times the baseline's integer part, which
    // stays frozen for the whole window. The three cycles after it add samples
    // n-2, n and n-1 out of the ring, and every later claim cycle adds its
    // own sample up to n+29. The cycle after that subtracts the threshold
    // unless the sum is negative. A two-bit phase counts these cycles in the
    // slice itself, so that the adder's operands are selected by local
    // registers.
    logic                         integrate_clk;
    logic                         start;
    logic                         integrating;
    logic [1:0]                   phase;
    logic [1:0]                   start_entry;
    logic                         start_second;
    logic [1:0]                   catch_entry;
    logic [1:0]                   newest_entry;
    logic                         showing;
    logic                         catching_up;
    logic                         subtracting;
    logic [SAMPLE_W-1:0]          addend;
    logic signed [SUM_W-1:0]      operand;
    logic signed [SUM_W-1:0]      accumulated;
    logic                         carry;
    logic signed [SUM_W-1:0]      integral;

    assign start       = claim_valid & claim_own;
    assign integrating = claim_valid & owned_integrating;
    assign catching_up = first_owned & (phase != 2'd0);
    assign summing     = first_owned | last_owned;
    assign subtracting = last_owned & (phase == 2'd2) & ~integral[SUM_W-1];

    // Samples n-2, n and n-1 sit in the entries at the start pointer plus 0,
    // 2 and 1. The first is overwritten by the ring write at the end of the
    // same cycle 6 in which n is added, and the last by the write of cycle 10.
    // For a trigger at x[1] of a run, n-2 lies before the run start and reads
    // as x[0], the entry of n-1.
    assign catch_entry = start_entry + {phase == 2'd2, (phase == 2'd3) | ((phase == 2'd1) & start_second)};

    // The catch-up shares the baseline's read. It runs in cycles 5 to 7
    // after a claim, and the claim has frozen the baseline for those cycles.
    assign newest_entry = catching_up ? catch_entry : ring_newest;
    assign newest       = ring[newest_entry];

    // The slice's reset comes a cycle after the core's, so a four-state run
    // starts with it unknown; the check waits until it is low.
    shared_read: assert property (@(posedge step_clk) disable iff (rst !== 1'b0) !(catching_up && baseline_due));

    // The adder's operands are held at 0 while the tube is neither owned
    // nor being claimed, so that the sum logic does not follow the sample
    // at rest.
    always_comb begin
        if (catching_up) begin
            addend = newest;
        end else if (owned || start) begin
            addend = current;
        end else begin
            addend = '0;
        end
        operand = subtracting ? $signed({1'b1, inverted_threshold}) : $signed(SUM_W'(addend));
    end

    // The start adds the sample to -32 B through the integral's own adder,
    // since -32 B is the complement of {B, 5'b0} plus the carry-in. No
    // catch-up or subtraction can meet a start, because a tube is claimed
    // again only after its window has ended.
    assign accumulated = start ? $signed(~SUM_W'({level_base, 5'b0})) : integral;
    assign carry       = start | subtracting;

    evp_clock_gate u_integrate_gate (
        .clk         (sum_clk),
        .enable      (start | integrating | catching_up | subtracting),
        .test_enable (scan_en),
        .gated_clk   (integrate_clk)
    );

    // The phase is 1 to 3 after a start and 2 after the last sample, and may
    // rest at 2 or 3 once a result is kept, because every use also checks the
    // flags of the first and the last owned sample.
    always_ff @(posedge integrate_clk) begin
        integral <= accumulated + operand + SUM_W'(carry);
        if (start) begin
            phase       <= 2'd1;
            start_entry  <= ring_newest + 1'b1;
            start_second <= run_second;
            showing     <= 1'b0;
        end else if (integrating) begin
            phase <= owned_last_sample ? 2'd2 : 2'd0;
        end else begin
            phase   <= phase + 1'b1;
            showing <= showing | subtracting;
        end
    end

    // The result shows from the cycle after the subtraction until the tube is
    // owned again, and reads 0 otherwise, so that the gather's logic does not
    // follow every step of the sum. The gates also keep the gather's long
    // wires off the integrator's own register.
    assign result = (showing && !integral[SUM_W-1]) ? integral[RESULT_W-1:0] : '0;

endmodule
