// Second top for the power runs: ends the bench at the end of its measurement window
`timescale 1ns / 1ps
module power_window;

    longint window_end_ns;

    initial begin
        if (!$value$plusargs("window_end_ns=%d", window_end_ns)) begin
            $error("power window: no +window_end_ns= given");
            $finish;
        end
        #(window_end_ns);
        $display("power window ends at %0d ns", window_end_ns);
        $finish;
    end

endmodule
