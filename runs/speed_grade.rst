Speed grade at 909 ps
=====================

Release 1.4 runs the core clock at 909 ps (1.1 GHz), so ``axi_clk`` and
``axi_clk_out`` run at 1.818 ns, while shift stays at 10 ns and the port
budgets stay in absolute terms. Both levels were rebuilt from the RTL at the
new period. No RTL, stage or macro changed: placement, buffering and sizing
by the flow's own repair closed every class of path, and the work went into
the spine split, the hold minimums, a port rule in the partition and the
size of the top's clock tree, which decided whether the top's own cells stay
inside 13.0 mW.

Paths at 909 ps before any change
---------------------------------

The release 1.3 layouts (partition of c1af1bf, top of 15de72c) were timed
flat at 909 ps on sign-off's extraction at SS with the top's constraints of
6b9ddd1 (``make path-classes`` on the release 1.3 check inputs). The worst
path of each class, with the path's delay split into the launch clock, cell
arcs (the launching register's clock-to-output included), wires and the
capture clock with its reconvergence credit::

   class                              slack  fail  launch   cells   wire  capture  crpr  levels
   AXI ports and register file         140.8     0  1647.0   523.0   11.0    483.8  82.9     10
   ingress ports                        68.2     0   992.4   706.1    1.1    507.6   0.0      6
   egress ports                         -3.4     1   582.2   351.6   32.1        -  27.8      4
   scan, test and reset ports           31.8     0   903.9   701.3   36.9    508.3   0.0      6
   cell counters                       -24.9    10   582.8   826.6    1.6    502.0  38.9     19
   schedulers and credit counters      -34.7    33   579.2   884.7    1.1    506.6  64.1     19
   read data to spine muxes            399.1     0   595.4   381.7   12.2    513.2  27.8      5
   partition to spine                  334.8     0   589.7   418.0   36.3    506.7  27.8      7
   spine to partition                   73.0     0   577.4   686.3   47.3    509.8  27.8     16
   arbiter occupancy loop              -25.6    44   585.1   849.2    3.7    508.4  56.6     16
   crossbar to output buffer writes    175.4     0   542.0   360.8  335.2    507.4  48.6      2
   other partition paths                -9.1    16   590.5   828.1    4.4    508.6  56.6     15
   other spine paths                    62.7     0   581.7   732.3   12.0    507.3  52.8     14

104 endpoints failed, worst -34.7 ps, TNS -986.5 ps. For a port the launch
column holds the outside budget from the reference arrival. Every failing
register-to-register class is 15 to 19 levels of logic with under 5 ps of
wire. The clock takes 8.5 ps of the schedulers' path (launch less capture
less the reconvergence credit) and 41.9 ps of the counters', whose upper
bits capture on a gated branch that reaches them earlier than the free leaf
of the low bits. The paths were short by 3 to 35 ps, 1 to 4% of the period,
which is what sizing and LVT cells give on paths of that depth, so the lever
for every class was the flow's placement, buffering and sizing at the new
period. The egress port miss (-3.4 ps) came from a
port register launched 37 ps after the mean and two repair buffers in front
of the port buffer, which a placement at 909 ps removes. Retiming and a
register stage were not needed. The classes with room (read data +399.1 ps,
partition to spine +334.8 ps, crossbar +175.4 ps, AXI +140.8 ps with its
182 ps loss already counted) kept it.

.. table:: Lever by class

   ================================== ================================================
   Class                              Lever and reason
   ================================== ================================================
   schedulers and credit counters     sizing and LVT by the repair at 909 ps: 19 levels,
                                      885 ps of cells, 35 ps short
   arbiter occupancy loop             the same: 16 levels, 849 ps, 26 ps short, and the
                                      loop must close every cycle, so no stage
   cell counters                      the same: 19 levels through the carry of the low
                                      bits, 25 ps short
   other partition paths              the same (``port_enable`` into the arbiter), 9 ps
   egress ports                       placement of the port register and its buffer
   all others                         none needed
   ================================== ================================================

Spine split and hold minimums
-----------------------------

The same run split every path across the spine interface at the partition's
pin, counting from the mean clock arrival of that copy's registers
(*Kassel-XBAR specification*, Timing budgets):

.. code-block:: text

   interface    paths  inside  outside  (worst over the four copies, ps)
   rd_data       4096   287.3    257.6
   buf_wr          64   283.5    213.8
   ing_accept      16   266.7    290.5
   rd_en           64   224.6    309.2
   port_enable     16   195.0    441.2

The window is 879 ps. Outputs measured at most 287 ps inside and 291 ps
outside, inputs 225 and 441, and the room left over was shared evenly:
outputs keep 439 ps and get 440 ps outside, inputs keep 329 ps and get
550 ps outside (6b9ddd1, in the constraints and in the configuration's port
budgets alike). The hold minimums take the OCV of the 325 ps unshared clock
of the deeper 1.3 tree (design review R41): outputs -58 ps at SS and -42 ps
at FF (were -55 and -40), inputs +12 and -5 ps (were +15 and -3), in func
and shift.

Partition at 909 ps
-------------------

The first build at 909 ps closed setup at +56.0 ps on the flow's extraction
and +64.6 ps in sign-off, with hold +8.9 ps at FF and 77.78 mW, but sign-off's
electrical check failed on two delay cells::

   fail slew/func/SS: 2 pins over; worst hold7010/Y 0.3231 ns (at most 0.32),
        hold7002/Y 0.3224 ns (at most 0.32)

Hold repair had put HB1 delay cells right at 106 ``rd_data`` pins, where
they drive the 10 fF port load, and the ECO's slew repair had swapped 359
more of them to LVT buffers. The hold cells rose from 6.09% to 7.15%. Of the
rise, 497 cells sat on the ``rd_data`` outputs (898 in 1.3, 1,395 then):
the R41 correction asks each output to hold 3 ps longer at SS and 2 ps at
FF, and on 1,024 pins that met the old minimum narrowly that is about half
a cell more each. 17c6092 holds every port net of the partition with its
port buffer alone, so the delay goes in front of the buffer. Hold cells
came to 6.77% (1,505 on ``rd_data``), every output is driven by a buffer
again and sign-off's electrical check passed. The SRAM inputs still meet
hold on the tree before repair (938f2c9 writes that report on every
layout):

.. code-block:: text

   SRAM input hold at FF on the tree, before repair (min / mean, ps)
                        release 1.3     release 1.4
   buffer wdata         11.0 / 23.0     5.0 / 23.2
   buffer waddr         12.2 / 26.3     5.9 / 23.1
   buffer raddr         12.4 / 24.4     5.6 / 22.3
   VOQ wdata            10.1 / 17.1     11.1 / 15.7

No SRAM input is under 0, so R39 stays closed on this layout, with less
margin than in 1.3.

Top at 909 ps and its power
---------------------------

The first top at 909 ps met timing (+38.0 ps at SS in the flow, sign-off's
slack, clocks and electrical checks passed), but its own cells drew
13.49 mW against the 13.0 mW goal. The plan's estimate was 12.7 mW. The
tree builder had split the leaves down to its slew aim of 37.5 ps, which the
rows now had room for: 345 clock buffers against 167 in 1.3, 2.47 mW of clock
buffers against 1.81 mW. Every change to the top was costed by a power run
at 909 ps (``signoff run signoff/xbar_core.toml --only power`` with its own
``--out``) before it was kept:

.. table:: Power runs of the top at 909 ps (own cells, TT, workload)

   ================================================= ======= ========= ========
   Change                                            Buffers Own cells Kept
   ================================================= ======= ========= ========
   first top at 909 ps                               345     13.490    no
   leaves up to 50 ps of slew (``-max_slew 50``)     189     12.999    yes
   power recovery by the repair, margin 50 ps        189     no cell   no
                                                             changed
   leaves up to 60 ps                                219     13.030    no
   BUFx12f at the roots                              311     13.280    no
   cluster diameter 80 um, 50 ps                     204     13.131    no
   cluster diameter 120 um, 60 ps                    220     13.026    no
   ================================================= ======= ========= ========

The kept tree has a largest slew of 48.1 ps at a register, as in 1.3. The
rest of the own cells' rise is in the logic and repair buffers that timing
at 909 ps asks for: against release 1.3 scaled by 1.1, the synthesized logic
draws 0.12 mW more, the leaf delay cells that balance the interface pairs
0.11 mW more and the slew buffers 0.05 mW more. The release run gave the
same layout and 12.999 mW, 0.001 mW inside the goal, which is the weakest
figure of this release. The bench's clock runs at 910 ps (its half period of
454.5 ps rounds to 455 ps at its 1 ps resolution), so at a true 909 ps the
own cells would draw 0.11% more, 13.013 mW. Making the ECO's slew and
capacitance margins 10% instead of 20% saved 0.012 mW (173 slew buffers
instead of 263, sign-off's electrical check still passing) and was not kept
for so little.

Paths at 909 ps after the rebuild
---------------------------------

The release layouts (partition of 938f2c9, top of 623358d) timed the same
way, on sign-off's extraction of the Release 1.4 run::

   class                              slack  fail  launch   cells   wire  capture  crpr  levels
   AXI ports and register file         249.0     0  1662.0   400.0   35.0    495.9  93.3     11
   ingress ports                       115.5     0   994.2   649.3    2.1    503.9   0.0      4
   egress ports                         59.6     0   590.1   276.7   37.5        -  27.9      4
   scan, test and reset ports           97.1     0   599.9   395.1   30.0        -  36.1      8
   cell counters                        52.8     0   572.6   778.4    5.0    498.7  51.8     17
   schedulers and credit counters       37.6     0   590.3   800.8    0.9    516.4  65.3     15
   read data to spine muxes            320.9     0   600.4   457.9   13.7    516.3  27.9      7
   partition to spine                  306.6     0   590.6   466.6   27.8    515.6  27.9      7
   spine to partition                  169.3     0   573.1   577.2   63.7    508.9  27.9     11
   arbiter occupancy loop               63.5     0   589.8   777.6    3.6    508.9  68.0     13
   crossbar to output buffer writes    212.8     0   534.2   356.8  313.0    511.1  48.3      2
   other partition paths                67.3     0   582.9   777.9    4.2    504.0  67.1     19
   other spine paths                    78.3     0   590.3   725.8   14.9    519.5  57.1     14

The release layouts have no failing endpoint at 909 ps (worst +37.6 ps).
The schedulers' path went from 19 levels and 885 ps of cells to 15 levels
and 801 ps, the arbiter loop from 16 levels and 849 ps to 13 and 778 ps,
and the counters from 19 levels to 17, by sizing, LVT cells and the
repair's restructuring. Across the spine interface the largest shares are
now 341 ps inside and 323 ps outside for the outputs (budgets 439 and
440 ps) and 229 ps inside and 459 ps outside for the inputs (329 and
550 ps). The read data share inside grew from 287 to 337 ps with the hold
cells in front of the ``rd_data`` port buffers, and still keeps 98 ps of
its budget.

.. table:: Worst slack by class at 909 ps (ps)

   ================================== ================== ======== ================ ================
   Class                              1.3 layouts        1.4      levels, cells    levels, cells
                                                                  1.3              1.4
   ================================== ================== ======== ================ ================
   AXI ports and register file        140.8              249.0    10, 523.0        11, 400.0
   ingress ports                      68.2               115.5    6, 706.1         4, 649.3
   egress ports                       -3.4 (1 failing)   59.6     4, 351.6         4, 276.7
   scan, test and reset ports         31.8               97.1     6, 701.3         8, 395.1
   cell counters                      -24.9 (10 failing) 52.8     19, 826.6        17, 778.4
   schedulers and credit counters     -34.7 (33 failing) 37.6     19, 884.7        15, 800.8
   read data to spine muxes           399.1              320.9    5, 381.7         7, 457.9
   partition to spine                 334.8              306.6    7, 418.0         7, 466.6
   spine to partition                 73.0               169.3    16, 686.3        11, 577.2
   arbiter occupancy loop             -25.6 (44 failing) 63.5     16, 849.2        13, 777.6
   crossbar to output buffer writes   175.4              212.8    2, 360.8         2, 356.8
   other partition paths              -9.1 (16 failing)  67.3     15, 828.1        19, 777.9
   other spine paths                  62.7               78.3     14, 732.3        14, 725.8
   ================================== ================== ======== ================ ================

Hold cells and threshold voltages
---------------------------------

.. table:: Hold cells and Vt shares (own shares check)

   ===================== ============ ============ ===================
   Level                 hold, 1.3    hold, 1.4    LVT / SLVT, 1.4
   ===================== ============ ============ ===================
   xbar_group            6.09%        6.77%        7.84% / 0.00%
   xbar_core             1.15%        1.29%        6.82% / 0.36%
   block                 5.06%        5.62%        7.63% / 0.07%
   ===================== ============ ============ ===================

In the partition the rise is the ``rd_data`` outputs' deeper hold minimum,
as above. At the top the hold cells went from 559 to 637, mostly onto scan
shift into the upper bits of the cell counters (217 cells on those scan
inputs against 83). A chain runs from one counter's bank into another's, and
the banks' clock gates hang on different leaves of the tree: at FF the
upper bits of counter 14 get their clock at 276 ps and those of counter 9,
next in the chain, at 320 ps. The route stage's hold
repair worked in its normal way on both levels (design review R36): at the
top one endpoint was under its 5 ps margin and it added 445 cells (468 in
1.3), and the ECO padded 8 endpoints with 5 cells. In the partition 32
endpoints were under the margin (829 cells), and the ECO padded 379 with 320
cells. LVT cells come from synthesis, which maps for the 909 ps clock, and
from the setup repair, which changes cells only on paths under its margin.
No check shows that each LVT cell is needed, and SLVT is kept out of both. The top's SLVT cells are the
clock delay cells of the interface pairs (one BUFx2 a leaf, 79 of them) and
the trunk's.

Power by group
--------------

``make power-baseline`` against the release 1.3 figures
(``doc/power_1_3.csv``):

.. code-block:: text

   xbar_group
   group                            release 1.3 mW  this run mW  change mW  change %
   SRAM clock, VOQ write            9.863           10.838       +0.975     +9.9
   SRAM clock, VOQ read             9.863           10.838       +0.975     +9.9
   SRAM clock, output buffer write  9.863           10.838       +0.975     +9.9
   SRAM clock, output buffer read   9.863           10.838       +0.975     +9.9
   SRAM data pins                   1.316           1.379        +0.063     +4.8
   SRAM leakage                     2.578           2.578        +0.000     +0.0
   SRAM allowance                   22.000          22.000       +0.000     +0.0
   clock tree                       1.970           2.069        +0.099     +5.0
   SRAM clock gates                 0.051           0.057        +0.006     +12.1
   clock gates                      0.035           0.038        +0.003     +9.1
   registers                        3.676           4.044        +0.368     +10.0
   hold cells                       0.256           0.325        +0.069     +27.1
   data path                        1.342           1.503        +0.161     +12.0
   rest                             0.356           0.423        +0.067     +18.8
   total (report power_mw)          73.029          77.768       +4.739     +6.5

   xbar_core
   group                    release 1.3 mW  this run mW  change mW  change %
   partitions               292.116         311.072      +18.956    +6.5
   clock tree               1.767           2.047        +0.280     +15.8
   clock gates              0.077           0.077        +0.000     -0.5
   registers                4.622           5.085        +0.463     +10.0
   hold cells               0.039           0.028        -0.011     -28.0
   data path                3.458           3.997        +0.539     +15.6
   rest                     1.595           1.766        +0.171     +10.7
   top's own cells          11.558          12.999       +1.441     +12.5
   total (report power_mw)  303.675         324.071      +20.396    +6.7

Every group but the SRAM leakage and the specification's allowance follows
the clock, so the partition rose by 6.5% (the plan estimated 77.9 mW). The
top's own cells rose by 12.5%: the clock tree by 15.8%, the registers by
10.0%, the data path by 15.6%, which is the logic, repair buffers and leaf
delays that timing at 909 ps asks for.

Pictures
--------

.. image:: images/xbar_group_1_4_final.png
   :width: 240
   :alt: Routed partition of release 1.4

.. image:: images/xbar_core_1_4_final.png
   :width: 240
   :alt: Routed top of release 1.4

Not run
-------

- The base grade (1.0 ns) was not signed off on these layouts. Nothing
  missed at 909 ps, and a layout that closes at 909 ps also meets the
  locked 1.0 ns limit.
- No RTL changed, so no new review, mutant set or equivalence proof was
  needed beyond those of the whole runs.
- The partition's SRAM hold before repair is reported on every layout, but
  no check holds it to a bar.

