Partition closure to SIGNOFF PASS
=================================

The partition's whole run on the layout of 1e9e995 ended SIGNOFF OPEN on one
class, slew on the ``scan_en`` tree, and the outline check counted 53.0%
utilization over the rows. The top's first run also showed that the
partition's ingress pins fed logic before their first register. Three
changes followed, all in one layout run (flow of 8253a4e on the RTL of
d17f49f), and the whole recording run on it ended SIGNOFF PASS.

Causes and fixes
----------------

Slew. Both modes held ``scan_en`` by case analysis, so the flow's timer saw
no slew on its tree and repair never touched it, while sign-off times slew
on constant nets too::

   FAIL  electrical   slew/func/SS: 20 pins over; worst rebuffer736/A 0.3741 ns (at most 0.32)

The shift constraints now leave ``scan_en`` free and time it as an input,
since it switches between shift and capture. Placement builds its tree by
location before repair (256 buffers over clusters of at most 16 SE pins,
then 16), with the net held from the timing-driven placer until then.

Ingress. Each ingress pin now lands in a plain port register, and the
overflow check and VOQ write follow one cycle later from those registers
(commit d17f49f). The 300 port and credit registers are kept in a strip of
rows 5.6 um wide between the outer edge and the VOQ column, so rows cover
the whole core. The ingress budgets carry 5% of the top's clock path to the
``clk`` pin and 10 ps of centring.

Sign-off lines
--------------

::

   PASS  electrical   ... slew/func/SS: 0 pins over; worst _19184_/A 0.1812 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed          (0.671% of VDD)
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed          (die area 17,315 um2, goal 17,000 to 18,400)
   SIGNOFF PASS xbar_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Before and after

   ============================== ====================== ======================
   Figure                         layout of 1e9e995      layout of 8253a4e
   ============================== ====================== ======================
   verdict                        SIGNOFF OPEN           SIGNOFF PASS
   slew at SS, worst              374.1 ps (20 over)     181.2 ps
   setup at SS                    +36.7 ps               +66.8 ps
   hold at FF                     +5.0 ps                +9.7 ps
   synthesized cells              16,779                 15,595
   cell area                      3,081.7 um2            2,949.0 um2
   utilization (sign-off)         53.0%                  47.4%
   hold cells                     6.72%                  5.63%
   IR drop, VDD                   0.67%                  0.671%
   ============================== ====================== ======================

Unchecked and open
------------------

The mutant check passes its bar but lists seven survivors of the draw,
among them the overflow check (``count_q[port_dest_q] == 8`` stuck at 0
and ``~overflow`` stuck at 1), which only a cell sent without a credit
reaches, and extra SRAM reads in the output buffers
(``read_valid_q`` stuck at 1). They are listed in the README with the
survivor of the top's draw. The whole flow took 2.5 minutes at 8 threads;
the recording run took 23 minutes at 4 jobs.

.. image:: images/xbar_group_final_8253a4e.png
