// Taps bound into the kit's SRAM models, for the memory self-test testbench
package evp_sram_tap_pkg;

    localparam int MACROS = 10;
    localparam int WORDS = 256;

    // Macros in the numbering of MBIST_FAILS, by instance name
    localparam string MACRO_NAMES [MACROS] = '{
        "u_correction.u_linearity_bank0.u_macro",
        "u_correction.u_linearity_bank1.u_macro",
        "u_correction.u_linearity_bank2.u_macro",
        "u_correction.u_linearity_bank3.u_macro",
        "u_correction.u_uniformity_bank0.u_macro",
        "u_correction.u_uniformity_bank1.u_macro",
        "u_correction.u_uniformity_bank2.u_macro",
        "u_correction.u_uniformity_bank3.u_macro",
        "u_event_fifo.u_fifo_low.u_macro",
        "u_event_fifo.u_fifo_high.u_macro"
    };
    localparam int MACRO_WIDTH [MACROS] = '{48, 48, 48, 48, 64, 64, 64, 64, 32, 32};
    localparam int FIRST_FIFO = 8;

    // March C- twice, counted in core cycles from the edge that takes the start
    localparam int TURN_ON_CYCLES = 2;
    localparam int WRITE_CYCLES = 2;
    localparam int READ_CYCLES = 34;
    localparam int STEP_CYCLES = READ_CYCLES + WRITE_CYCLES;
    localparam int PASS_CYCLES = WORDS * (WRITE_CYCLES + 4 * STEP_CYCLES + READ_CYCLES);
    localparam int TEST_CYCLES = TURN_ON_CYCLES + 2 * PASS_CYCLES + 1;
    localparam int OPS_PER_PASS = WORDS * (1 + 4 * 2 + 1);
    localparam int OPS = 2 * OPS_PER_PASS;

    localparam int PORT_A = 0;
    localparam int PORT_B = 1;

    typedef struct {
        logic write;
        logic ones;
        logic checkerboard;
        int element;
        int address;
        int cycle;
    } operation_t;

    // Faults of the cell array. A rising fault acts when its cell goes from
    // 0 to 1 in a write: TRANSITION keeps the cell at 0, the coupling faults
    // set the victim cell (bit_b of the same word, or bit_b of address2) to
    // value. ALIAS makes address and address2 one word.
    typedef enum int {NONE, STUCK, TRANSITION, ALIAS, COUPLING_BITS, COUPLING_WORDS} fault_kind_t;

    typedef struct {
        fault_kind_t kind;
        int macro;
        int address;
        int address2;
        int bit_a;
        int bit_b;
        logic value;
    } fault_t;

    // Shared state
    longint edge_count = 0;
    int misses = 0;
    int found [MACROS];
    fault_t faults [$];
    real settle_ns = 0.4;
    logic rules_on = 1'b0;
    longint checks_from = 0;
    logic scan_rule_on = 1'b1;

    // Fabric edges are the core edges of this parity; the bench changes it
    // when it moves the fabric clock by one core cycle.
    int fabric_parity = 1;

    // BIST_MEN, BIST_WEN and BIST_REN at rest, judged from the edge
    // rest_checks_from on while rest_rule_on is set; a scan chain's contents
    // are only cleared by the next core reset.
    logic rest_rule_on = 1'b0;
    longint rest_checks_from = 0;

    // test tracking: origin is the edge that takes the start, from the
    // first write of the test; the last BIST access, and the last core edge
    // at which a BIST_MEN pin was high
    logic test_expected = 1'b0;
    logic schedule_checked = 1'b1;
    logic writes_forbidden = 1'b0;
    longint origin = -1;
    longint stop_edge = -1;
    int next_op [MACROS];
    int schedule_misses [MACROS];
    longint last_op_edge = -1;
    longint last_men_edge = -1;

    // port B reads at the first and at the second of their two core cycles
    int port_b_first = 0;
    int port_b_second = 0;

    // BIST_EN as seen by macro 0 at the core edges: the first edge at which
    // it reads 1 after expect_test, the last edge at which it reads 0 after
    // a 1, and its value at the last edge
    longint bist_en_rise = -1;
    longint bist_en_fall = -1;
    logic bist_en_now = 1'bx;
    logic bist_en_pin [MACROS][2];

    function automatic void miss(string what);
        misses++;
        $display("MISS edge %0d: %s", edge_count, what);
    endfunction

    function automatic logic fabric_edge(longint core_edge);
        return core_edge % 2 == longint'(fabric_parity);
    endfunction

    // A flattened netlist keeps each macro as one cell with an escaped name,
    // so backslashes and blanks are dropped before the names are compared.
    function automatic string plain_name(string path);
        string name = "";
        for (int i = 0; i < path.len(); i++)
            if (path[i] != "\\" && path[i] != " ")
                name = {name, path.substr(i, i)};
        return name;
    endfunction

    function automatic int macro_index(string path);
        string name = plain_name(path);
        string tail;
        for (int m = 0; m < MACROS; m++) begin
            tail = {".dut.", MACRO_NAMES[m], ".tap"};
            if (name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail)
                return m;
        end
        return -1;
    endfunction

    function automatic logic [63:0] width_mask(int macro);
        return MACRO_WIDTH[macro] == 64 ? '1 : (64'd1 << MACRO_WIDTH[macro]) - 64'd1;
    endfunction

    // Operation `index` of the test, the same in every macro
    function automatic operation_t operation(int index);
        operation_t op;
        int step;
        int base;
        int offset;
        int position;
        logic second;
        step = index % OPS_PER_PASS;
        base = TURN_ON_CYCLES + (index / OPS_PER_PASS) * PASS_CYCLES;
        op.checkerboard = index >= OPS_PER_PASS;
        if (step < WORDS) begin
            op.element = 0;
            op.write = 1'b1;
            op.ones = 1'b0;
            op.address = step;
            op.cycle = base + WRITE_CYCLES * step;
        end else if (step < 9 * WORDS) begin
            offset = step - WORDS;
            op.element = 1 + offset / (2 * WORDS);
            position = (offset % (2 * WORDS)) / 2;
            second = offset % 2 == 1;
            op.address = op.element <= 2 ? position : WORDS - 1 - position;
            op.write = second;
            // M1 and M3 read 0 and write 1, M2 and M4 read 1 and write 0
            op.ones = op.element % 2 == 1 ? second : !second;
            op.cycle = base + WORDS * WRITE_CYCLES + (op.element - 1) * WORDS * STEP_CYCLES
                       + position * STEP_CYCLES + (second ? READ_CYCLES : 0);
        end else begin
            position = step - 9 * WORDS;
            op.element = 5;
            op.write = 1'b0;
            op.ones = 1'b0;
            op.address = position;
            op.cycle = base + WORDS * WRITE_CYCLES + 4 * WORDS * STEP_CYCLES + position * READ_CYCLES;
        end
        return op;
    endfunction

    // solid background, or bit i of word a at i[0] ^ a[0]
    function automatic logic [63:0] background(operation_t op);
        logic [63:0] word;
        for (int i = 0; i < 64; i++)
            word[i] = op.checkerboard ? (i[0] ^ op.address[0]) : 1'b0;
        return op.ones ? ~word : word;
    endfunction

    // The words at a fault's two addresses after a write of `address`
    // (-1 for none), which held old_word before the write. Where both
    // addresses are one, word_a is the word.
    function automatic void fault_after_write(input fault_t fault, input int address, input logic [63:0] old_word,
                                              inout logic [63:0] word_a, inout logic [63:0] word_b);
        logic rose;
        rose = address == fault.address && old_word[fault.bit_a] === 1'b0 && word_a[fault.bit_a] === 1'b1;
        case (fault.kind)
            STUCK:          word_a[fault.bit_a] = fault.value;
            TRANSITION:     if (rose) word_a[fault.bit_a] = 1'b0;
            COUPLING_BITS:  if (rose) word_a[fault.bit_b] = fault.value;
            COUPLING_WORDS: if (rose) word_b[fault.bit_b] = fault.value;
            ALIAS: begin
                if (address == fault.address)
                    word_b = word_a;
                else if (address == fault.address2)
                    word_a = word_b;
            end
            default: ;
        endcase
    endfunction

    function automatic logic [31:0] first_value(int macro, int bit_index, int address);
        return {1'b1, 11'd0, 4'(macro), 2'd0, 6'(bit_index), 8'(address)};
    endfunction

    // Every failing read of the test with the faults, in the order of the
    // test: the cycles of its read and of the end of its compare, the macro,
    // its lowest failing bit and the address. All macros read the same
    // address at once and their fields are compared in macro order.
    typedef struct {
        int read_cycle;
        int compared;
        int macro;
        int lowest;
        int address;
    } failure_t;

    failure_t failures [$];

    function automatic void march_run();
        logic [63:0] memory [MACROS][WORDS];
        logic [63:0] expected;
        logic [63:0] old_word;
        logic [63:0] word_a;
        logic [63:0] word_b;
        operation_t op;
        failure_t failure;
        failures.delete();
        foreach (memory[m, a])
            memory[m][a] = 'x;
        for (int k = 0; k < OPS; k++) begin
            op = operation(k);
            expected = background(op);
            for (int m = 0; m < MACROS; m++) begin
                if (op.write) begin
                    old_word = memory[m][op.address];
                    memory[m][op.address] = expected & width_mask(m);
                    foreach (faults[f]) begin
                        if (faults[f].macro != m)
                            continue;
                        word_a = memory[m][faults[f].address];
                        word_b = memory[m][faults[f].address2];
                        fault_after_write(faults[f], op.address, old_word, word_a, word_b);
                        memory[m][faults[f].address] = word_a;
                        if (faults[f].address2 != faults[f].address)
                            memory[m][faults[f].address2] = word_b;
                    end
                end else begin
                    failure.lowest = -1;
                    for (int i = MACRO_WIDTH[m] - 1; i >= 0; i--)
                        if (memory[m][op.address][i] !== expected[i])
                            failure.lowest = i;
                    if (failure.lowest >= 0) begin
                        failure.read_cycle = op.cycle;
                        failure.compared = op.cycle + READ_CYCLES;
                        failure.macro = m;
                        failure.address = op.address;
                        failures.push_back(failure);
                    end
                end
            end
        end
    endfunction

    // MBIST_FAILS and MBIST_FIRST from the reads compared by cycle `horizon`
    function automatic void results_at(input int horizon, output logic [9:0] fails, output logic [31:0] first);
        fails = '0;
        first = '0;
        foreach (failures[i]) begin
            if (failures[i].compared > horizon)
                break;
            if (!first[31])
                first = first_value(failures[i].macro, failures[i].lowest, failures[i].address);
            fails[failures[i].macro] = 1'b1;
        end
    endfunction

    // Test tracking, called by the bench
    function automatic void expect_test();
        test_expected = 1'b1;
        schedule_checked = 1'b1;
        writes_forbidden = 1'b0;
        origin = -1;
        stop_edge = -1;
        last_op_edge = -1;
        last_men_edge = -1;
        bist_en_rise = -1;
        bist_en_fall = -1;
        foreach (next_op[m]) begin
            next_op[m] = 0;
            schedule_misses[m] = 0;
        end
    endfunction

    // A core reset first sampled low at edge j stops the test; the
    // sequencer's registers take the reset at j + 2.
    function automatic void expect_stop(longint first_low_edge);
        stop_edge = first_low_edge + 2;
        writes_forbidden = 1'b1;
    endfunction

    function automatic void expect_no_test();
        test_expected = 1'b0;
    endfunction

    function automatic void allow_writes();
        writes_forbidden = 1'b0;
    endfunction

    function automatic void expect_unchecked();
        schedule_checked = 1'b0;
    endfunction

    function automatic void check_complete(string what);
        for (int m = 0; m < MACROS; m++)
            if (next_op[m] != OPS)
                miss($sformatf("%s: macro %0d took %0d operations, the test has %0d", what, m, next_op[m], OPS));
    endfunction

    function automatic void schedule_miss(int macro, string what);
        schedule_misses[macro]++;
        if (schedule_misses[macro] <= 4)
            miss($sformatf("macro %0d: %s", macro, what));
        if (schedule_misses[macro] == 4)
            $display("further misses of macro %0d's operations are not shown", macro);
    endfunction

    // One access of a macro port at the edge of its clock
    function automatic void observe(int macro, int port, logic write, logic [7:0] address, logic [63:0] data,
                                    logic [63:0] mask, logic bist);
        operation_t op;
        longint want_edge;
        logic [63:0] keep;
        int k;
        string kind;
        kind = write ? "write" : "read";
        // accesses from a random start state, before the reset takes them
        if (edge_count < checks_from)
            return;
        if (!bist) begin
            if (write && writes_forbidden)
                miss($sformatf("macro %0d written at address %0d while it must keep what the test wrote",
                               macro, address));
            return;
        end
        if (!test_expected) begin
            miss($sformatf("macro %0d: BIST %s of address %0d, and no test runs", macro, kind, address));
            return;
        end
        if (stop_edge >= 0 && edge_count > stop_edge) begin
            miss($sformatf("macro %0d: BIST %s of address %0d after the core reset stopped the test",
                           macro, kind, address));
            return;
        end
        last_op_edge = edge_count;
        if (!schedule_checked)
            return;
        k = next_op[macro];
        next_op[macro]++;
        if (k >= OPS) begin
            schedule_miss(macro, $sformatf("BIST %s of address %0d after the last operation of the test",
                                           kind, address));
            return;
        end
        op = operation(k);
        if (origin < 0 && port == PORT_A)
            origin = edge_count - longint'(op.cycle) - 1;
        want_edge = origin + longint'(op.cycle) + 1;
        // port B reads at the fabric edge of the two cycles of BIST_MEN
        if (port == PORT_B) begin
            if (!fabric_edge(want_edge))
                want_edge++;
            if (edge_count == want_edge && fabric_edge(origin + longint'(op.cycle) + 1))
                port_b_first++;
            else if (edge_count == want_edge)
                port_b_second++;
        end
        keep = width_mask(macro);
        if (edge_count != want_edge)
            schedule_miss(macro, $sformatf("operation %0d (pass %0d, M%0d, address %0d) at edge %0d, expected %0d",
                                           k, op.checkerboard, op.element, op.address, edge_count, want_edge));
        if (write !== op.write)
            schedule_miss(macro, $sformatf("operation %0d (pass %0d, M%0d) is a %s, expected a %s", k, op.checkerboard,
                                           op.element, kind, op.write ? "write" : "read"));
        if (macro >= FIRST_FIFO && port != (write ? PORT_A : PORT_B))
            schedule_miss(macro, $sformatf("operation %0d: a %s on port %s", k, kind, port == PORT_A ? "A" : "B"));
        if (address !== 8'(op.address))
            schedule_miss(macro, $sformatf("operation %0d (pass %0d, M%0d) at address %0d, expected %0d", k,
                                           op.checkerboard, op.element, address, op.address));
        if (write && ((data ^ background(op)) & keep) !== 64'd0)
            schedule_miss(macro, $sformatf("operation %0d (pass %0d, M%0d, address %0d) writes %h, expected %h", k,
                                           op.checkerboard, op.element, op.address, data & keep, background(op) & keep));
        if (write && (mask & keep) !== keep)
            schedule_miss(macro, $sformatf("operation %0d writes with bit mask %h", k, mask & keep));
    endfunction

    function automatic void note_bist_en(int macro, logic value);
        if (macro != 0)
            return;
        if (value === 1'b1 && bist_en_rise < 0)
            bist_en_rise = edge_count;
        if (value === 1'b0 && bist_en_now === 1'b1)
            bist_en_fall = edge_count;
        bist_en_now = value;
    endfunction

    // BIST_MEN, BIST_WEN and BIST_REN of a port rest at 0 outside the test,
    // which the edge `core_edge` is when BIST_EN read 0 there and at the edge
    // after it (at S + 1 BIST_EN still reads 0, but the test has started).
    int rest_misses [MACROS];

    function automatic void rest_check(int macro, string port, longint core_edge, logic enable_then,
                                       logic enable_now, logic men, logic wen, logic ren);
        if (!rest_rule_on || core_edge < rest_checks_from || core_edge < checks_from)
            return;
        if (enable_then !== 1'b0 || enable_now !== 1'b0)
            return;
        if (men === 1'b0 && wen === 1'b0 && ren === 1'b0)
            return;
        rest_misses[macro]++;
        if (rest_misses[macro] <= 4)
            miss($sformatf("macro %0d: %s_BIST_MEN %b, %s_BIST_WEN %b, %s_BIST_REN %b at edge %0d, outside the test",
                           macro, port, men, port, wen, port, ren, core_edge));
    endfunction

endpackage

// Rules every macro keeps, checked at its pins in every run:
//  * *_BIST_EN: at every edge of a port's own clock (core_clk, or fabric_clk
//    for port B of the FIFO halves) at which its BIST_EN pin differs from
//    its value at the edge before, the port's MEN and BIST_MEN pins were 0
//    at both edges, and no BIST_EN pin changes between a falling edge of
//    core_clk and the next rising edge;
//  * scan: while scan_en or test_mode is 1, every MEN and BIST_MEN pin is 0,
//    at both edges of core_clk and after every change of either or of the
//    pin;
//  * rest: BIST_MEN, BIST_WEN and BIST_REN are 0 at every core edge outside
//    the test;
//  * each BIST clock pin carries its functional clock.
// Unknown values count as changes and as high.
module evp_sram_tap_1p #(
    parameter int WIDTH = 48
) (
    input logic CORE_CLK,
    input logic SCAN_EN,
    input logic TEST_MODE,
    input logic A_CLK,
    input logic A_MEN,
    input logic A_WEN,
    input logic A_REN,
    input logic [7:0] A_ADDR,
    input logic [WIDTH-1:0] A_DIN,
    input logic [WIDTH-1:0] A_BM,
    input logic A_BIST_CLK,
    input logic A_BIST_EN,
    input logic A_BIST_MEN,
    input logic A_BIST_WEN,
    input logic A_BIST_REN,
    input logic [7:0] A_BIST_ADDR,
    input logic [WIDTH-1:0] A_BIST_DIN,
    input logic [WIDTH-1:0] A_BIST_BM
);
    import evp_sram_tap_pkg::*;

    int index = -1;

    initial begin
        index = macro_index($sformatf("%m"));
        if (index >= 0)
            found[index]++;
    end

    // the model's own port multiplexer
    wire clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
    wire enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
    wire write_enable = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
    wire read_enable = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
    wire [7:0] address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
    wire [WIDTH-1:0] mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

    // accesses, and the old word of a write for the faults
    logic written = 1'b0;
    int written_address;
    logic [63:0] old_word;

    always @(posedge clock) begin
        if (index >= 0 && enable === 1'b1 && (write_enable === 1'b1 || read_enable === 1'b1))
            observe(index, PORT_A, write_enable === 1'b1, address, 64'(data), 64'(mask), A_BIST_EN === 1'b1);
        if (enable === 1'b1 && write_enable === 1'b1 && !$isunknown(address)) begin
            written = 1'b1;
            written_address = int'(address);
            old_word = 64'(i_SRAM_1P_behavioral_bm_bist.memory[address]);
        end
    end

    // faults take effect in the second half of the cycle of the write
    logic [63:0] word_a;
    logic [63:0] word_b;

    always @(negedge CORE_CLK) begin
        foreach (faults[f]) begin
            if (faults[f].macro != index)
                continue;
            word_a = 64'(i_SRAM_1P_behavioral_bm_bist.memory[faults[f].address]);
            word_b = 64'(i_SRAM_1P_behavioral_bm_bist.memory[faults[f].address2]);
            fault_after_write(faults[f], written ? written_address : -1, old_word, word_a, word_b);
            i_SRAM_1P_behavioral_bm_bist.memory[faults[f].address] = word_a[WIDTH-1:0];
            if (faults[f].address2 != faults[f].address)
                i_SRAM_1P_behavioral_bm_bist.memory[faults[f].address2] = word_b[WIDTH-1:0];
        end
        written = 1'b0;
    end

    // BIST_EN and rest rules
    logic enable_before = 1'bx;
    logic [2:0] rest_before;
    logic quiet_before;
    logic enable_falling;
    logic sampled = 1'b0;
    wire quiet = A_MEN === 1'b0 && A_BIST_MEN === 1'b0;

    always @(posedge CORE_CLK) begin
        if (index >= 0)
            rest_check(index, "A", edge_count - 1, enable_before, A_BIST_EN, rest_before[0], rest_before[1],
                       rest_before[2]);
        if (rules_on && index >= 0) begin
            if (sampled && A_BIST_EN !== enable_before) begin
                note_bist_en(index, A_BIST_EN);
                if (!(quiet_before && quiet))
                    miss($sformatf("macro %0d: A_BIST_EN went from %b to %b between edges %0d and %0d with MEN or BIST_MEN high (A_MEN %b, A_BIST_MEN %b now)",
                                   index, enable_before, A_BIST_EN, edge_count - 1, edge_count, A_MEN, A_BIST_MEN));
            end
            if (sampled && A_BIST_EN !== enable_falling)
                miss($sformatf("macro %0d: A_BIST_EN changed between the falling edge and edge %0d", index, edge_count));
            quiet_before = quiet;
            sampled = 1'b1;
        end else begin
            sampled = 1'b0;
        end
        enable_before = A_BIST_EN;
        rest_before = {A_BIST_REN, A_BIST_WEN, A_BIST_MEN};
        if (index >= 0 && A_BIST_MEN !== 1'b0)
            last_men_edge = edge_count;
        if (index >= 0)
            bist_en_pin[index][PORT_A] = A_BIST_EN;
    end

    always @(negedge CORE_CLK)
        enable_falling = A_BIST_EN;

    // scan rule
    int scan_misses = 0;

    function automatic void scan_check(string when);
        if (scan_rule_on && (SCAN_EN === 1'b1 || TEST_MODE === 1'b1) && !quiet) begin
            scan_misses++;
            if (scan_misses <= 4)
                miss($sformatf("macro %0d: A_MEN %b, A_BIST_MEN %b while scan_en or test_mode is 1 (%b, %b, %s)",
                               index, A_MEN, A_BIST_MEN, SCAN_EN, TEST_MODE, when));
        end
    endfunction

    always @(posedge CORE_CLK)
        scan_check("rising edge");

    always @(negedge CORE_CLK)
        scan_check("falling edge");

    always @(SCAN_EN or TEST_MODE or A_MEN or A_BIST_MEN) begin
        #(settle_ns);
        scan_check("pin change");
    end

    // the BIST clock on the functional clock's net
    always @(A_CLK or A_BIST_CLK) begin
        #(settle_ns);
        if (rules_on && A_CLK !== A_BIST_CLK)
            miss($sformatf("macro %0d: A_BIST_CLK %b and A_CLK %b differ", index, A_BIST_CLK, A_CLK));
    end

endmodule

module evp_sram_tap_2p (
    input logic CORE_CLK,
    input logic FABRIC_CLK,
    input logic SCAN_EN,
    input logic TEST_MODE,
    input logic A_CLK,
    input logic A_MEN,
    input logic A_WEN,
    input logic A_REN,
    input logic [7:0] A_ADDR,
    input logic [31:0] A_DIN,
    input logic [31:0] A_BM,
    input logic A_BIST_CLK,
    input logic A_BIST_EN,
    input logic A_BIST_MEN,
    input logic A_BIST_WEN,
    input logic A_BIST_REN,
    input logic [7:0] A_BIST_ADDR,
    input logic [31:0] A_BIST_DIN,
    input logic [31:0] A_BIST_BM,
    input logic B_CLK,
    input logic B_MEN,
    input logic B_WEN,
    input logic B_REN,
    input logic [7:0] B_ADDR,
    input logic [31:0] B_DIN,
    input logic [31:0] B_BM,
    input logic B_BIST_CLK,
    input logic B_BIST_EN,
    input logic B_BIST_MEN,
    input logic B_BIST_WEN,
    input logic B_BIST_REN,
    input logic [7:0] B_BIST_ADDR,
    input logic [31:0] B_BIST_DIN,
    input logic [31:0] B_BIST_BM
);
    import evp_sram_tap_pkg::*;

    int index = -1;

    initial begin
        index = macro_index($sformatf("%m"));
        if (index >= 0)
            found[index]++;
    end

    // the model's own port multiplexers
    wire a_clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
    wire a_enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
    wire a_write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
    wire a_read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
    wire [7:0] a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;
    wire b_clock = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
    wire b_enable = (B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN;
    wire b_write = (B_BIST_EN == 1'b1) ? B_BIST_WEN : B_WEN;
    wire b_read = (B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN;
    wire [7:0] b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data = (B_BIST_EN == 1'b1) ? B_BIST_DIN : B_DIN;
    wire [31:0] b_mask = (B_BIST_EN == 1'b1) ? B_BIST_BM : B_BM;

    // accesses, the old word of a write for the faults, and the edges of
    // port A's writes and port B's reads
    logic written = 1'b0;
    int written_address;
    logic [63:0] old_word;
    longint a_write_edge = -1;
    int a_write_address;
    longint b_read_edge = -1;
    int b_read_address;

    always @(posedge a_clock) begin
        if (index >= 0 && a_enable === 1'b1 && (a_write === 1'b1 || a_read === 1'b1))
            observe(index, PORT_A, a_write === 1'b1, a_address, 64'(a_data), 64'(a_mask), A_BIST_EN === 1'b1);
        if (a_enable === 1'b1 && a_write === 1'b1 && !$isunknown(a_address)) begin
            written = 1'b1;
            written_address = int'(a_address);
            old_word = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[a_address]);
            a_write_edge = edge_count;
            a_write_address = int'(a_address);
        end
    end

    always @(posedge b_clock) begin
        if (index >= 0 && b_enable === 1'b1 && (b_write === 1'b1 || b_read === 1'b1))
            observe(index, PORT_B, b_write === 1'b1, b_address, 64'(b_data), 64'(b_mask), B_BIST_EN === 1'b1);
        if (b_enable === 1'b1 && b_write === 1'b1 && !$isunknown(b_address)) begin
            written = 1'b1;
            written_address = int'(b_address);
            old_word = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[b_address]);
        end
        if (b_enable === 1'b1 && b_read === 1'b1 && !$isunknown(b_address)) begin
            b_read_edge = edge_count;
            b_read_address = int'(b_address);
        end
    end

    // faults take effect in the second half of the cycle of the write
    logic [63:0] word_a;
    logic [63:0] word_b;

    always @(negedge CORE_CLK) begin
        if (index >= 0 && a_write_edge == b_read_edge && a_write_edge >= 0 && a_write_address == b_read_address)
            miss($sformatf("macro %0d: port A writes and port B reads address %0d at edge %0d", index,
                           a_write_address, a_write_edge));
        foreach (faults[f]) begin
            if (faults[f].macro != index)
                continue;
            word_a = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[faults[f].address]);
            word_b = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[faults[f].address2]);
            fault_after_write(faults[f], written ? written_address : -1, old_word, word_a, word_b);
            i_SRAM_2P_behavioral_bm_bist.mem_arr[faults[f].address] = word_a[31:0];
            if (faults[f].address2 != faults[f].address)
                i_SRAM_2P_behavioral_bm_bist.mem_arr[faults[f].address2] = word_b[31:0];
        end
        written = 1'b0;
    end

    // BIST_EN rule, port A at the core clock and port B at the fabric
    // clock, and rest rule
    logic [1:0] enable_falling;
    logic a_enable_before = 1'bx;
    logic a_quiet_before;
    logic a_sampled = 1'b0;
    logic [5:0] rest_before;
    logic b_enable_before = 1'bx;
    logic b_quiet_before;
    logic b_men_before;
    logic b_bist_men_before;
    logic b_sampled = 1'b0;
    longint b_edge_before;
    wire a_quiet = A_MEN === 1'b0 && A_BIST_MEN === 1'b0;
    wire b_quiet = B_MEN === 1'b0 && B_BIST_MEN === 1'b0;
    wire quiet = a_quiet && b_quiet;
    wire [1:0] enables = {B_BIST_EN, A_BIST_EN};

    always @(posedge CORE_CLK) begin
        if (index >= 0) begin
            rest_check(index, "A", edge_count - 1, a_enable_before, A_BIST_EN, rest_before[0], rest_before[1],
                       rest_before[2]);
            rest_check(index, "B", edge_count - 1, a_enable_before, A_BIST_EN, rest_before[3], rest_before[4],
                       rest_before[5]);
        end
        if (rules_on && index >= 0) begin
            if (a_sampled && A_BIST_EN !== a_enable_before && !(a_quiet_before && a_quiet))
                miss($sformatf("macro %0d: A_BIST_EN went from %b to %b between edges %0d and %0d with MEN or BIST_MEN high (A_MEN %b, A_BIST_MEN %b now)",
                               index, a_enable_before, A_BIST_EN, edge_count - 1, edge_count, A_MEN, A_BIST_MEN));
            if (a_sampled && enables !== enable_falling)
                miss($sformatf("macro %0d: B_BIST_EN, A_BIST_EN changed between the falling edge and edge %0d",
                               index, edge_count));
            a_quiet_before = a_quiet;
            a_sampled = 1'b1;
        end else begin
            a_sampled = 1'b0;
        end
        a_enable_before = A_BIST_EN;
        rest_before = {B_BIST_REN, B_BIST_WEN, B_BIST_MEN, A_BIST_REN, A_BIST_WEN, A_BIST_MEN};
        if (index >= 0 && (A_BIST_MEN !== 1'b0 || B_BIST_MEN !== 1'b0))
            last_men_edge = edge_count;
        if (index >= 0) begin
            bist_en_pin[index][PORT_A] = A_BIST_EN;
            bist_en_pin[index][PORT_B] = B_BIST_EN;
        end
    end

    always @(posedge FABRIC_CLK) begin
        if (rules_on && index >= 0) begin
            if (b_sampled && B_BIST_EN !== b_enable_before && !(b_quiet_before && b_quiet))
                miss($sformatf("macro %0d: B_BIST_EN went from %b to %b between fabric edges %0d and %0d with MEN or BIST_MEN high (B_MEN %b, B_BIST_MEN %b then, %b, %b now)",
                               index, b_enable_before, B_BIST_EN, b_edge_before, edge_count, b_men_before,
                               b_bist_men_before, B_MEN, B_BIST_MEN));
            b_quiet_before = b_quiet;
            b_men_before = B_MEN;
            b_bist_men_before = B_BIST_MEN;
            b_edge_before = edge_count;
            b_sampled = 1'b1;
        end else begin
            b_sampled = 1'b0;
        end
        b_enable_before = B_BIST_EN;
    end

    always @(negedge CORE_CLK)
        enable_falling = enables;

    // B_BIST_MEN and B_BIST_ADDR hold for exactly two core cycles in
    // function; a hold that meets scan_en or test_mode is not judged (-1).
    int b_held = 0;
    logic [7:0] b_held_address;

    always @(posedge CORE_CLK) begin
        if (!rules_on || index < 0) begin
            b_held = 0;
        end else if (SCAN_EN !== 1'b0 || TEST_MODE !== 1'b0) begin
            b_held = -1;
        end else if (B_BIST_MEN !== 1'b0) begin
            if (b_held > 0 && B_BIST_ADDR !== b_held_address)
                miss($sformatf("macro %0d: B_BIST_ADDR changed from %0d to %0d while B_BIST_MEN is high",
                               index, b_held_address, B_BIST_ADDR));
            if (b_held >= 0)
                b_held++;
            b_held_address = B_BIST_ADDR;
        end else begin
            // a core reset may cut a read short
            if (b_held > 0 && b_held != 2 && !(stop_edge >= 0 && edge_count >= stop_edge
                                                && edge_count <= stop_edge + 2))
                miss($sformatf("macro %0d: B_BIST_MEN high for %0d core cycles up to edge %0d, expected 2",
                               index, b_held, edge_count));
            b_held = 0;
        end
    end

    // scan rule
    int scan_misses = 0;

    function automatic void scan_check(string when);
        if (scan_rule_on && (SCAN_EN === 1'b1 || TEST_MODE === 1'b1) && !quiet) begin
            scan_misses++;
            if (scan_misses <= 4)
                miss($sformatf("macro %0d: A_MEN %b, A_BIST_MEN %b, B_MEN %b, B_BIST_MEN %b while scan_en or test_mode is 1 (%b, %b, %s)",
                               index, A_MEN, A_BIST_MEN, B_MEN, B_BIST_MEN, SCAN_EN, TEST_MODE, when));
        end
    endfunction

    always @(posedge CORE_CLK)
        scan_check("rising edge");

    always @(negedge CORE_CLK)
        scan_check("falling edge");

    always @(SCAN_EN or TEST_MODE or A_MEN or A_BIST_MEN or B_MEN or B_BIST_MEN) begin
        #(settle_ns);
        scan_check("pin change");
    end

    // each BIST clock on its functional clock's net
    always @(A_CLK or A_BIST_CLK or B_CLK or B_BIST_CLK) begin
        #(settle_ns);
        if (rules_on && (A_CLK !== A_BIST_CLK || B_CLK !== B_BIST_CLK))
            miss($sformatf("macro %0d: BIST clocks %b%b differ from the clocks %b%b (A, B)", index, A_BIST_CLK,
                           B_BIST_CLK, A_CLK, B_CLK));
    end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist evp_sram_tap_1p #(.WIDTH(48)) tap (
    .CORE_CLK(evp_mbist_tb.core_clk), .SCAN_EN(evp_mbist_tb.scan_en), .TEST_MODE(evp_mbist_tb.test_mode), .*
);
bind RM_IHPSG13_1P_256x64_c2_bm_bist evp_sram_tap_1p #(.WIDTH(64)) tap (
    .CORE_CLK(evp_mbist_tb.core_clk), .SCAN_EN(evp_mbist_tb.scan_en), .TEST_MODE(evp_mbist_tb.test_mode), .*
);
bind RM_IHPSG13_2P_256x32_c2_bm_bist evp_sram_tap_2p tap (
    .CORE_CLK(evp_mbist_tb.core_clk), .FABRIC_CLK(evp_mbist_tb.fabric_clk), .SCAN_EN(evp_mbist_tb.scan_en),
    .TEST_MODE(evp_mbist_tb.test_mode), .*
);
