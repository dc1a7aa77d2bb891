// Clock edges that named clock gates of evp pass, for the gate testbench
package evp_gate_tap_pkg;

    localparam int ROW_GATES = 8;
    localparam int GATES = ROW_GATES + 2;

    // Gates by instance name, first the comparison gates of the peak search
    // rows, then the sum gates of the two halves of the array.
    localparam string GATE_NAMES [GATES] = '{
        "u_peak_search.g_row[0].u_later_gate",
        "u_peak_search.g_row[1].u_later_gate",
        "u_peak_search.g_row[2].u_later_gate",
        "u_peak_search.g_row[3].u_later_gate",
        "u_peak_search.g_row[4].u_later_gate",
        "u_peak_search.g_row[5].u_later_gate",
        "u_peak_search.g_row[6].u_later_gate",
        "u_peak_search.g_row[7].u_later_gate",
        "g_half[0].u_sum_gate",
        "g_half[1].u_sum_gate"
    };

    int unsigned edges [GATES];
    int unsigned found [GATES];

    // A flattened netlist keeps each gate as one cell with an escaped name,
    // so backslashes and blanks are dropped before the names are compared.
    function automatic string plain_name(string path);
        string name = "";
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] != "\\" && path[i] != " ")
                name = {name, path.substr(i, i)};
        end
        return name;
    endfunction

    function automatic int gate_index(string path);
        string name = plain_name(path);
        string tail;
        for (int g = 0; g < GATES; g++) begin
            tail = {".dut.", GATE_NAMES[g], ".u_cell.tap"};
            if (name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail)
                return g;
        end
        return -1;
    endfunction

endpackage

module evp_gate_tap (
    input logic GCLK
);
    import evp_gate_tap_pkg::*;

    int index = -1;

    initial begin
        index = gate_index($sformatf("%m"));
        if (index >= 0)
            found[index]++;
    end

    always @(posedge GCLK)
        if (index >= 0)
            edges[index]++;

endmodule

// Every clock gate of the design is the kit's integrated gate cell.
bind sg13g2_slgcp_1 evp_gate_tap tap (.GCLK(GCLK));
