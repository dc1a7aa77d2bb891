# Memory clocks early
# Clock to DOUT takes 5.3 of the 6.25 ns cycle, so every memory read port
# is clocked 0.3 ns ahead of the registers that take its DOUT, paid for by
# the 5 ns spare on address and data in. The tree builder turns these pin
# latencies into skew and then drops them from the constraints. A port's
# BIST clock pin shares its functional pin's net and gets the same latency,
# so that the tree keeps the two together.
set read_clocks {}
set write_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master]} {
        lappend read_clocks [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
    } elseif {[string match RM_IHPSG13_2P_* $master]} {
        lappend read_clocks [$inst getName]/B_CLK [$inst getName]/B_BIST_CLK
        lappend write_clocks [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
    }
}
if {[llength $read_clocks] != 20} { error "cts_pre: [llength $read_clocks] memory read clock pins, expected 20" }
set_clock_latency -0.3 [get_pins $read_clocks]

# The FIFO's write data comes straight from the correction's output
# register, and with the write port on the registers' latency its hold
# missed by 9 ps at the fast corner after extraction. The write port is
# clocked 0.15 ns early, which its 0.6 ns of setup slack allows.
set_clock_latency -0.15 [get_pins $write_clocks]
