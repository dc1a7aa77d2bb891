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
Address bits 1:0 are ignored. Byte lanes whose ``wstrb`` bit is low keep
their old value.

======  =================================================================
resp    when
======  =================================================================
OKAY    the access was done
SLVERR  an unmapped address, a write to a read-only register, any access to
        a reserved table word, or an access to a core register or table
        while the core is in reset or when the core reset asserts during the
        access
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
                                              set (arbiter); the core sees a write two to
                                              three core cycles after its fabric edge
0x120   UNIFORMITY_REJECTS    31:0  0         events rejected by the uniformity test
0x124   LFSR                  15:0  0xACE1    read: current state; write: load (0 loads 1)
0x128   FIFO_DROPS            31:0  0         words dropped at a full FIFO or in fabric reset
0x12C   FIFO_LEVEL            8:0   0         words in the FIFO, read-only; a word already
                                              presented on the stream is not counted
======  ====================  ====  ========  =================================================

Every other address below 0x4000 is unmapped.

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
                                          processing starts after the write's response
core reset and a register access          SLVERR, and the addressed word is written or unchanged
fabric reset and a register access        no response; a table or LFSR write takes effect unless
                                          the internal fabric reset meets its deciding edge (see
                                          the specification)
core reset and a FIFO write               the FIFO is emptied; the word is lost
fabric reset and a stream transfer        the stream output is cleared; no transfer completes
either reset and a sample                 the sample is ignored
========================================  =========================================================
