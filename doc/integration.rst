Integration notes
=================

Forecastle-EVP is delivered as one hard macro, ``evp``, placed between the
photomultiplier ADC array and the acquisition DMA of the detector-head SoC.
These notes give what the chip needs to place, connect and time it. Ports and
registers are in the interface specification.

Placement and pins
------------------

The outline is a 3:2 rectangle. The 769 sample-bus pins are on the long south
edge in channel order, west to east, so the ADC array should abut that edge.
The AXI4-Lite pins are on the north edge west of the centre and the
AXI4-Stream pins east of it. Clocks, resets, scan and ``test_mode`` are on
the west edge.

All signal wiring of the block is on Metal1 to Metal5. The block's supply
grid is Metal5 (horizontal) and TopMetal1 (vertical), and its supply pins are
the TopMetal1 straps. The block draws nothing on TopMetal2, which is left to
the chip. The chip's TopMetal2 straps over the block must keep the kit's
TM2.bR spacing among themselves; the block has no TopMetal2 shape for that
rule to measure against.

Clocks
------

``fabric_clk`` must be ``core_clk`` divided by two with rising edges aligned,
as the block times every path between the two clocks as a single-cycle path
and has no synchronizer between them. Port timing is budgeted from the mean
clock arrival at the block's registers:

==================  ==========  ==============  ==========================
ports               clock       outside delay   note
==================  ==========  ==============  ==========================
``adc_*``           core_clk    2.5 ns          abutting neighbour
``s_axil_*``        fabric_clk  6.8 ns          each way
``m_axis_tdata``,   fabric_clk  3.1 ns
``m_axis_tvalid``
``m_axis_tready``   fabric_clk  3.1 ns          assumed; the Statement of
                                                Work gives no budget
==================  ==========  ==============  ==========================

Resets
------

Both resets are active low and asynchronous at the pins. Each must be held
low for at least 8 core cycles with both clocks running. The block
synchronizes assertion and release, so a reset takes effect two cycles after
the pin falls.

Power
-----

The static IR-drop limit of 3% per rail is the block's share. The chip's own
drop from its pads to the block's TopMetal1 pins adds to it.

The block's supply pins are its 33 TopMetal1 straps per rail, 3.6 um wide and
75.6 um apart for each net. We measure the block's drop with the chip's
TopMetal2 straps taken as horizontal lines that alternate VDD and VSS, each
net every 200 um (VDD at 100 um from the die's bottom edge and every 200 um
above, VSS 100 um above each VDD line), and feed the block only where those
lines cross its straps of the same net (``scripts/supply_feeds.py`` writes
the points from the finished layout). A chip grid with a coarser TopMetal2
pitch needs the drop measured again with its own crossings.
