Area breakdown of release 1.1
=============================

Release 1.1 starts at the floorplan with 2,013,650 um2 of standard cells
(68 % of the frozen core with the memories) and places 2,281,561 um2 when
finished (74.0 %). The outline was sized for 62 % at the start, which
allows 1,773,600 um2, about 240,000 um2 (12 %) less. Before changing
anything we broke the area down by unit, by kind of cell and by the step of
the flow that added it, and traced every repair buffer to the net it was
inserted for.

Method
------

``scripts/area_breakdown.py`` reads a netlist or a DEF with the synthesis
unit map and the cell LEFs, and prints the tables below. Areas are LEF
sizes. The LEF and the slow Liberty disagree on ``sg13g2_a22oi_1`` (10.886
against 10.849 um2), so the synthesized netlist reads 1,737,259 um2 here and
1,736,699 um2 in the synthesis cell counts. In a DEF, the origin of a cell
comes from its name: hierarchical names (and the top's ``_N_`` and
``$_DFF`` names) are synthesized cells, ``clkbuf``/``clkload`` the clock
tree, ``rebuffer``, ``fanout``, ``max_cap``, ``load_slew``, ``split`` and
``wire`` the repair of design rules and timing, ``remap`` restructured
logic, ``hold`` hold buffers, ``input``/``output`` port buffers, ``ANTENNA``
antenna cells and ``scan_`` the scan stitching. Tie and fill cells go by
master. A name of no known origin, or a master without a LEF size, stops the
script with exit status 1. Each repair buffer or inverter is followed
upstream through other repair cells to the first driver that is not one
(its root), with pin directions from the LEF, and the repair cells are
grouped by the root's net.

Every figure comes from the ``make signoff`` run of release 1.1 on commit
2181c12 (record 018): its synthesized netlist, the placed and clock-tree
DEFs and the finished DEF after the timing ECO, with the floorplan, route
and report logs of the same run. Nothing was rebuilt. ``make
area-breakdown`` runs the script on the synthesized netlist and the
finished DEF.

Synthesized area by unit
------------------------

Area in um2 of the synthesized netlist, before the scan swap. "Other" is
tie cells and multiplexers. The 64 slices and the three engines are summed.

==============  =======  ======  ======  ======  =======  =======  =======  =====  =========  =======
unit            flops    clock   buffer  inv     XOR/     AND-OR,  NAND,    other  total      cells
                         gates                   XNOR     OR-AND   NOR...
==============  =======  ======  ======  ======  =======  =======  =======  =====  =========  =======
slice (64)      434,411  5,922   14,980  34,140  84,537   285,543  259,880  464    1,119,877  82,368
correction      81,294   740     4,835   4,512   16,910   34,031   30,066   111    172,500    10,981
gather          34,570   370     6,434   3,868   17,578   45,248   26,987   18     135,073    11,211
engine (3)      34,885   463     1,276   1,911   6,996    18,501   11,128   36     75,196     4,764
peak search     21,205   679     265     6,697   15       26,675   13,116   --     68,651     5,410
top level       36,254   1,080   13,271  435     --       180      1,568    35     52,821     2,684
dispatch        27,466   432     767     572     189      6,652    10,367   --     46,445     2,535
arbiter         18,469   463     760     557     668      5,340    3,297    --     29,553     1,474
registers       13,891   216     187     864     15       2,417    2,157    254    20,000     934
event FIFO      8,366    154     655     132     348      1,007    1,698    --     12,362     607
stream output   3,420    --      214     310     --       731      105      --     4,781      223
total           714,231  10,518  43,644  53,998  127,255  426,324  360,371  918    1,737,259  123,191
==============  =======  ======  ======  ======  =======  =======  =======  =====  =========  =======

All 13,574 flip-flops are ``sg13g2_dfrbp_1``. The slices hold 64.5 % of the
synthesized area, 17,498 um2 each, of which 6,788 um2 are their 129
flip-flops.

At the floorplan
----------------

The floorplan log reports ``Design area 2862305 um^2 68% utilization``,
which is 2,013,650 um2 of standard cells beside 848,655 um2 of memories.
From the synthesized netlist:

=============================================================  ========  =========
step                                                           cells     um2
=============================================================  ========  =========
synthesized netlist                                            123,191   1,737,259
scan swap, 13,574 ``dfrbp_1`` to ``sdfrbp_1`` (+16.33 each)              +221,658
one tie cell a pin (13,587 ``tiehi``, 34 ``tielo``)            +13,621   +98,856
synthesized tie cells replaced                                 -66       -479
synthesis buffers removed                                      -5,248    -43,644
floorplan                                                      131,498   2,013,650
=============================================================  ========  =========

Growth to the finished layout, by origin
----------------------------------------

Area in um2 of each DEF. The routed layout before the ECO reads
``Design area 3126293 um^2 74% utilization`` in the route log
(2,277,638 um2 of standard cells), so the ECO added 3,923 um2.

=======================  =========  =========  ==========  =============
origin                   floorplan  placed     clock tree  routed, ECO
=======================  =========  =========  ==========  =============
synthesized cells        1,914,794  1,913,867  1,829,474   1,832,724
tie cells                98,856     25,786     25,786      25,786
port buffers             --         6,762      6,771       6,771
scan stitching           --         160        160         160
repair                   --         177,621    150,368     164,147
restructured logic       --         --         144,807     143,927
hold buffers             --         --         28,684      45,694
clock tree               --         --         61,693      61,693
antenna cells            --         --         --          659
total                    2,013,650  2,124,196  2,247,744   2,281,561
cells                    131,498    143,276    151,749     155,047
=======================  =========  =========  ==========  =============

The synthesized cells that the finished layout kept or lost, with every
flip-flop taken at its scan twin's size:

============================  =======  =========  ==========  =========
synthesized cells             cells    netlist    layout      change
============================  =======  =========  ==========  =========
kept, same size               100,137  1,708,350  1,708,350   0
kept, larger                  5,802    98,622     119,729     +21,107
kept, smaller                 592      6,523      4,645       -1,878
removed, AND-OR/OR-AND        4,041    42,823     --          -42,823
removed, NAND/NOR/AND/OR      3,709    32,772     --          -32,772
removed, inverters            3,048    17,745     --          -17,745
removed, XOR/XNOR             547      7,940      --          -7,940
removed, multiplexer          1        20         --          -20
removed, buffers and ties     5,314    44,123     --          -44,123
============================  =======  =========  ==========  =========

From the floorplan to the finished layout the standard cells grew by
267,911 um2, about what must now be recovered. Repair, hold buffers and the
clock tree add 271,534 um2. Restructuring and repair removed 101,300 um2 of
synthesized logic (10,509 um2 of inverters already at placement), and
143,927 um2 of ``remap`` cells took its place, a net 42,627 um2. Resizing
added 19,229 um2. The tie cells shrank from
98,856 to 25,786 um2 at placement, where 3,553 of them were left to hold
15,092 pins. 13,575 of those pins are ``RESET_B`` of every flip-flop and the
lockup latch, since no register uses the asynchronous reset, and 1,516 are
memory pins.

The scan flip-flops are the largest single item. They take 939,028 um2,
41.2 % of the finished standard-cell area, and the swap alone added
221,658 um2. Of the 13,574, 6,715 leave ``Q_N`` unconnected in the finished
layout. The LEF's ``sg13g2_sdfrbpq_1``, which has no ``Q_N``, is 63.50 um2
against 68.95 um2 for ``sg13g2_sdfrbp_1``.

Repair buffers and their cause
------------------------------

The finished layout has 20,813 repair cells (164,147 um2) behind 9,190 root
nets. 17,997 of them are named ``rebuffer``, 2,350 ``fanout``, 309
``max_cap`` and 157 ``load_slew``. The placed layout already had 22,712
(177,621 um2), from the design-rule repair of the placement steps, because
setup repair first runs after the clock tree. Sinks are the cells and ports
that a root finally drives through its repair cells, "sinks um" the
half-perimeter of their bounding box and "root um" the same with the root
included. The largest roots in the finished layout::

    root net (top 30)                 root master      unit        repairs  area_um2  sinks  sinks_um   root_um
    scan_en                           port             port           2297     16945  12307      4178      4197
    half_step_due[0]                  sg13g2_sdfrbp_1  top             525      3988    759      1898      1898
    half_step_due[1]                  sg13g2_sdfrbp_1  top             502      4425    567      1480      1480
    _3371_                            sg13g2_mux2_2    top              97       753    446      2118      2118
    net87679                          sg13g2_buf_1     flow: hold       96       686    478      1062      1062
    _3832_                            sg13g2_inv_4     top              94       699    512       840       846
    g_slice[34].u_slice._0141_        sg13g2_inv_8     slice            77       666     93       597       597
    g_slice[36].u_slice._0176_        sg13g2_inv_8     slice            72       590     89      1058      1058
    u_gather._01207_                  sg13g2_inv_8     gather           63       459    233      1931      1931
    u_gather._01224_                  sg13g2_inv_4     gather           57       428    277      1887      1887
    u_gather._01189_                  sg13g2_sdfrbp_1  gather           53       435    235      1804      1804
    g_config_group[4].copy[16]        sg13g2_sdfrbp_1  top              52       341    226       380       380

By the root's unit and by the root register, bit indexes stripped (a root
that is not a register is shown by its kind of cell):

==================================  =====  =======  ======  ======  ===========  ==========
root                                roots  repairs  um2     sinks   median       median
                                                                    sinks        root um
==================================  =====  =======  ======  ======  ===========  ==========
slice (all roots)                   4,210  6,671    50,805  34,799  7            169
top level (all roots)               702    3,934    29,972  17,020  17           511
port ``scan_en``                    1      2,297    16,945  12,307  12,307       4,197
restructured logic (all roots)      1,421  2,272    17,596  8,643   4            100
correction (all roots)              946    1,937    17,730  6,024   2            305
gather (all roots)                  652    1,699    14,709  6,604   3            227
engine (all roots)                  470    717      5,695   3,162   7            158
``top/g_config_group.copy``         389    2,099    15,168  11,463  25           435
``g_slice.u_slice/captured``        965    1,031    8,092   6,717   7            327
``top/half_step_due``               2      1,027    8,413   1,326   663          1,689
``u_gather/row_column``             47     492      4,101   2,550   58           235
``g_slice.u_slice/baseline``        325    355      3,357   2,142   7            424
``u_correction`` memory outputs     284    334      4,110   284     1            344
``u_correction/write_data``         16     289      3,349   457     29           2,380
``u_correction/write_bytes``        8      162      1,404   456     65           2,380
``top/config_core``                 91     165      1,393   673     9            1,642
==================================  =====  =======  ======  ======  ===========  ==========

Repair cells of the finished layout by the sinks and the spread of their
root:

=============  =======  ==========  ===========  ========  ======
sinks          <100 um  100-500 um  500-1000 um  >1000 um  total
=============  =======  ==========  ===========  ========  ======
1              66       629         157          86        938
2 to 4         1,806    897         430          362       3,495
5 to 16        1,180    4,021       629          316       6,146
17 to 64       82       2,775       918          505       4,280
over 64        --       1,469       317          4,168     5,954
=============  =======  ==========  ===========  ========  ======

Half the repair cells (10,234) serve roots with more than 16 sinks, and
4,673 of those span over a millimetre. That is fan-out across the die. The
scan enable alone takes 2,297 cells and 16,945 um2 to reach the
``SCE`` pins of 11,997 flip-flops and 295 clock gates over 4.2 mm. The two
``half_step_due`` registers at the top level take 1,027 cells for 1,326
loads spread over 1.5 to 1.9 mm, and the configuration copies
(``g_config_group.copy``) take 2,099 cells for 11,463 loads at a median
spread of 435 um. The correction's write data and byte enables reach 29
and 65 loads over 2.4 mm. In the slices the roots are mostly inverters and
gates, at a median of 7 sinks within 169 um, and each ``captured`` sample
register drives about seven loads through one repair cell.

Wire length alone, with four sinks or fewer over 500 um, accounts for 1,035
cells. Timing, with four sinks or fewer within 500 um, accounts for 3,398 cells,
and the 334 buffers on the correction memories' outputs, one sink each, are
of this kind. The hold buffers (4,197 cells, 45,694 um2) were not traced.

Not checked
-----------

- The floorplan has no DEF in the run, so its breakdown by origin is taken
  from the synthesized netlist and the log's counts, and agrees with the
  log's area to the square micron.
- Repair cells are grouped by their root, not by the repair step that
  inserted them. A ``rebuffer`` cell can come from design-rule or timing
  repair.
- The script was seen to fail once on a bad input
  (``tests/cases/area_breakdown``, ``make area-breakdown-fails``): a DEF
  with a repair buffer of an unknown master (``sg13g2_buf_32``) and an
  instance named ``spare_7``. It printed ``names not classified: spare_N
  (1)`` and stopped with exit status 1 on ``masters without a size in the
  LEF: sg13g2_buf_32; instances with unclassified names: 1``.
