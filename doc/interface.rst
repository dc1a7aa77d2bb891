Forecastle-EVP interface
========================

This is what the block shows at its ports and registers. The function behind
them is in the specification.

Ports
-----

=================  ===  =====  ===========  ==============================================
port               dir  width  clock        meaning
=================  ===  =====  ===========  ==============================================
core_clk           in   1                   core clock, 6.25 ns
fabric_clk         in   1                   fabric clock, 12.5 ns, core_clk divided by two,
                                            rising edges aligned
core_rst_n         in   1      (async)      core reset, active low
fabric_rst_n       in   1      (async)      fabric reset, active low
scan_en            in   1                   scan shift enable, 0 in function
test_mode          in   1                   test mode, bypasses the reset synchronizers
scan_in            in   8                   scan chain inputs
scan_out           out  8                   scan chain outputs
adc_data           in   768    core_clk     64 samples, channel c on bits 12c+11 to 12c
adc_strobe         in   1      core_clk     high in the cycle in which adc_data holds samples
s_axil_*           --   --     fabric_clk   AXI4-Lite slave, 16-bit address, 32-bit data
m_axis_tdata       out  64     fabric_clk   event word
m_axis_tvalid      out  1      fabric_clk   event word valid
m_axis_tready      in   1      fabric_clk   event word accepted
=================  ===  =====  ===========  ==============================================

The AXI4-Lite signals are ``s_axil_awaddr[15:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[15:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the
prefix ``s_axil_``.

Sample bus
~~~~~~~~~~

``adc_strobe`` is high for one cycle in every four while the ADCs run, and
``adc_data`` is valid in that cycle. Between strobes the bus may change
freely. A strobe that comes while the core is in reset is ignored. In a
parked state the strobe is low and the bus should be held constant, which is
what the idle power figure assumes.

Register port
~~~~~~~~~~~~~

The slave handles one write and one read at a time. It accepts a write when
``awvalid`` and ``wvalid`` are both high, with ``awready`` and ``wready``
high together for one cycle, and answers on the B channel. It accepts a read
with ``arready`` for one cycle and answers on the R channel. A new write or
read is accepted only after the previous response of its kind has been taken.
A write is not accepted between a read's acceptance and the rise of its
``rvalid``, so a write is accepted only with a read or before it, and never
waits behind one. A write and a read accepted in the same fabric cycle reach
the core write first, and a fabric register is written before it is read.
Address bits 1:0 are ignored. Byte lanes whose ``wstrb`` bit is low keep
their old value.

======  =================================================================
resp    when
======  =================================================================
OKAY    the access was done
SLVERR  an unmapped address, a write to a read-only register, any access to
        a reserved table word, an access to a core register or table whose
        deciding edge finds the internal core reset high or that the core
        reset meets before the core answers it (specification, Clocks, resets
        and modes), a table access while the memory self-test runs, or a start
        of the self-test that is refused (memory self-test)
======  =================================================================

While ``fabric_rst_n`` is in effect all ready and valid outputs are low.

Event stream
~~~~~~~~~~~~

``m_axis_tvalid`` rises when a word is available and stays high with
``m_axis_tdata`` stable until ``m_axis_tready`` is seen high at a rising
edge of ``fabric_clk``. The stream carries up to one word per fabric cycle.
The word layout is in the specification. There is no ``tlast`` or
``tkeep``. A word written into an empty FIFO is presented within 8 fabric
cycles, and a register access is answered within 64 fabric cycles of its
acceptance.

Registers
---------

All registers are 32 bits wide. Reserved bits read 0 and ignore writes.
CTRL to STATUS are fabric registers; every register from 0x100, and the
tables, are core registers.
Configuration registers are in the fabric domain and are cleared to their
reset value by ``fabric_rst_n`` only. Counters and the LFSR are in the core
domain and are cleared by ``core_rst_n`` only. Counters are 32 bits, count
up, wrap at 2^32 and are read-only.

======  ====================  ====  ========  =================================================
offset  name                  bits  reset     meaning
======  ====================  ====  ========  =================================================
0x000   CTRL                  0     0         ACQ_ENABLE
0x004   TRIG_LEVEL            11:0  200       crossing level of the restored sample
0x008   REARM_LEVEL           11:0  100       re-arm level
0x00C   PULSE_LEVEL           11:0  50        baseline freeze level
0x010   PILEUP_STEP           11:0  400       rise between samples that marks pile-up
0x014   TUBE_THRESHOLD        16:0  0         subtracted from each tube's integral
0x018   SETTLE_SAMPLES        15:0  64        samples after a run starts without candidates
0x01C   BASELINE_SHIFT        3:0   4         shift k of the baseline average, 0 to 6;
                                              a larger write stores 6
0x020   DEAD_TIME             15:0  0         dead time in core cycles
0x024   STATUS                1:0   --        read-only: bit 0 core in reset,
                                              bit 1 acquisition logic clocked
0x100   EVENTS                31:0  0         triggers given an engine (dispatch)
0x104   PILEUP_TRIGGERS       31:0  0         triggers lost to overlap (dispatch)
0x108   LOST_TRIGGERS         31:0  0         triggers lost for want of an engine, plus one
                                              for each strobe with losers (dispatch)
0x10C   TIMESTAMP             23:0  0         current timestamp counter (dispatch)
0x110   PILEUP_DROPS          31:0  0         events dropped as pile-up (arbiter)
0x114   DEADTIME_DROPS        31:0  0         events dropped in the dead time (arbiter)
0x118   PASSED                31:0  0         events passed to correction (arbiter)
0x11C   LIVE_CYCLES           31:0  0         core cycles in which the core sees ACQ_ENABLE
                                              set (arbiter); the core takes a write three
                                              core cycles after the fabric edge that
                                              accepts it, and a set of ACQ_ENABLE while the
                                              acquisition clock is stopped four, so a set
                                              from idle and a clear accepted D core cycles
                                              apart count D - 1
0x120   UNIFORMITY_REJECTS    31:0  0         events rejected by the uniformity test
0x124   LFSR                  15:0  0xACE1    read: current state; write: load (a write
                                              that leaves the state 0, with the bytes that
                                              wstrb keeps, loads 1)
0x128   FIFO_DROPS            31:0  0         words dropped at a full FIFO or in fabric reset
0x12C   FIFO_LEVEL            8:0   0         words in the FIFO, read-only; a word already
                                              presented on the stream is not counted
0x180   MBIST_CONTROL         2:0   0         write bit 0 = 1: start the memory self-test;
                                              read: bit 0 BUSY, bit 1 DONE, bit 2 FAIL
                                              (memory self-test)
0x184   MBIST_FAILS           9:0   0         read-only: one bit per macro that failed the
                                              last test (memory self-test)
0x188   MBIST_FIRST           31,   0         read-only: the test's first failure, bit 31
                              19:0            VALID, 19:16 macro, 13:8 bit, 7:0 address
                                              (memory self-test)
======  ====================  ====  ========  =================================================

Every other address is unmapped.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test writes and reads every word of the ten macros (specification,
Memory self-test). Software runs it with acquisition stopped:

1. clear ``ACQ_ENABLE``, and wait until ``FIFO_LEVEL`` reads 0 and the
   stream has taken its last word;
2. write 1 to ``MBIST_CONTROL``; if that completes with SLVERR while
   ``BUSY`` reads 0, an event is still on its way out, so wait and write it
   again;
3. poll ``MBIST_CONTROL`` until ``BUSY`` reads 0, 92,163 core cycles
   (576 us) after the start. ``DONE`` then reads 1 if the test ran to its
   end, and 0 if a core reset stopped it;
4. read ``MBIST_FAILS`` and ``MBIST_FIRST``;
5. load every table word again, since a test that has started leaves the
   tables undefined, and only then set ``ACQ_ENABLE``.

===========  =====  ==============================================================
register     bits   meaning
===========  =====  ==============================================================
CONTROL      0      write 1: start. Read: BUSY, high from the edge that takes the
                    start for 92,163 core cycles
CONTROL      1      DONE, set when BUSY falls at the end of a whole test; cleared
                    by a start and by a core reset
CONTROL      2      FAIL, the OR of ``MBIST_FAILS``
FAILS        9:0    bit ``m`` set when macro ``m`` read a wrong value in the test
FIRST        31     VALID, a failure has been recorded
FIRST        19:16  macro of the first failure
FIRST        13:8   lowest failing bit of that macro's word
FIRST        7:0    address of the first failure
===========  =====  ==============================================================

Macros are numbered 0 to 3 for linearity banks 0 to 3, 4 to 7 for
uniformity banks 0 to 3, 8 for the FIFO half that holds word bits 31:0 and
9 for the half that holds bits 63:32. A bit of the FIFO's upper half is
counted from its own bit 0 (word bit 32). A start clears ``DONE``,
``MBIST_FAILS`` and ``MBIST_FIRST``; they then show the test so far while
it runs. ``MBIST_FIRST`` reads 0 while ``VALID`` is 0. Only a write with
``wstrb[0]`` and bit 0 set is a start; any other write to ``MBIST_CONTROL``
does nothing and completes with OKAY. A start's OKAY comes after ``BUSY``
is set, so a read that follows it sees ``BUSY``. Writes to ``MBIST_FAILS``
and ``MBIST_FIRST`` complete with SLVERR.

Example: a uniformity bank 2 whose bit 37 is stuck at 1 at address 0x5A
fails first at the first ``r0`` of element M1 at that address, so the test
ends with ``MBIST_FAILS`` = 0x040 and ``MBIST_FIRST`` = 0x8006255A.

Tables
~~~~~~

===============  ==================================================================
offset           content
===============  ==================================================================
0x4000-0x7FFF    node ``k = iy * 32 + ix`` at 0x4000 + 16k: +0 DX, +4 DY, +8 GAIN
                 (bits 15:0, signed for DX and DY), +C reserved
0x8000-0xBFFF    uniformity entry ``u = uy * 64 + ux`` at 0x8000 + 4u, bits 15:0
===============  ==================================================================

Tables are SRAM and have no reset value. Bits 31:16 read 0 and ignore
writes. A table write changes only its own 16-bit field. Tables keep their
contents through both resets.

Requests that meet
------------------

========================================  =========================================================
requests                                  outcome
========================================  =========================================================
table write and a correction read of      order is free: the event sees the old or the new value.
the same word                             Stop acquisition first when the result matters.
table write and a table read of the       the write takes effect first when both are accepted in
same word                                 the same fabric cycle
counter read and its increment in the     the read returns the value before the increment, and the
same cycle                                increment is kept
LFSR write and an event's test in the     the test uses the old state and takes its step, then
same cycle                                the write loads the written bytes; bytes that wstrb
                                          leaves out keep the stepped state
configuration write and a strobe          the new value applies from the first sample whose
                                          processing starts after the write's response.
                                          DEAD_TIME judges every event that the arbiter takes
                                          from four core cycles after the write's response;
                                          one taken earlier may see either value
core reset and a register access          SLVERR and no effect when the internal core reset is
                                          high at the access's deciding edge; SLVERR when it
                                          asserts before the core answers, and a table word
                                          being written is then written or unchanged (see the
                                          specification)
fabric reset and a register access        no response once the internal fabric reset rises; a
                                          table or LFSR write takes effect unless the internal
                                          fabric reset meets its deciding edge (see the
                                          specification)
core reset and a FIFO write               the FIFO is emptied; the word is lost
fabric reset and a stream transfer        the stream output is cleared; no transfer completes
core reset and a sample                   the sample is ignored
fabric reset alone and a sample           no new event starts; a window in flight
                                          integrates the sample
memory self-test start while it runs      SLVERR; the running test goes on unchanged
memory self-test start while the core     SLVERR and no effect. The core must have seen
sees ACQ_ENABLE set, in the 7 cycles      ACQ_ENABLE clear for 7 cycles. An event is in flight
after, or while an event is in flight     while an engine or the arbiter holds one, the
                                          correction pipeline holds one, FIFO_LEVEL is not 0
                                          or ``m_axis_tvalid`` is high
memory self-test start and a table        the core takes one after the other, the start
access accepted in one fabric cycle       first; a table access after the start completes
                                          with SLVERR
table write or read while the self-test   SLVERR and no effect, judged by BUSY when the access
runs                                      reaches the core
ACQ_ENABLE set while the self-test runs   the write is done, but the core treats ACQ_ENABLE as
                                          0 until the test ends: no run starts and
                                          LIVE_CYCLES does not count. A run starts at the
                                          first strobe after the end
FIFO_LEVEL, the stream and the counters   FIFO_LEVEL reads 0, no word is presented, the
while the self-test runs                  counters read normally and only TIMESTAMP counts
core reset during the self-test           the test stops, and its results, BUSY and DONE read
                                          0; the memories hold what the test had written
core reset and a memory self-test start   SLVERR as for any core access; if the start was
                                          taken, the test stops and the tables are undefined
fabric reset during the self-test         the test goes on to its end unchanged; its results
                                          are read after the reset
fabric reset and a memory self-test       a start that the register port has decided goes on
start                                     in the core as any core access does; its response
                                          is lost if the fabric reset comes first
both resets during the self-test          as a core reset
a register access in the first cycle      done as at any other time; a start is taken once
after a reset ends                        the core is out of reset
scan_en or test_mode during the           no macro is read or written while ``scan_en`` or
self-test                                 ``test_mode`` is 1, and the results are then
                                          undefined
========================================  =========================================================
