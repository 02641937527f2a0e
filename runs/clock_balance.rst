Clock balance of partitions and spine
=====================================

The clock report on the layouts of 1e9e995 and ebea950 put the partitions'
flops at 447 to 518 ps against the spine's 534 to 555 ps, so block skew was
108.3 ps and the interface pairs up to 56.1 ps apart (budget 20 ps). The
flat run failed hold by 13.9 ps at FF on 339 ingress endpoints, because its
port reference, the mean over every register, sat 31 ps earlier than the
top's own, which sees only the spine's. The top's tree stage sized its
trunk by trying every cell of a list. Three top layouts followed, each on
the partition layout of 8253a4e, and the own checks ran on each
(``make flat-timing clock-report``).

Runs
----

Layout of 65d760e. The trunk and the branch chains were computed from the
measured latencies, with the partitions' flop latency from the partition's
final report (206.3 ps). The clock report failed the pair budget::

   u_group1   4046   40   469.8   523.3   532.5   62.7  300  517.8  523.2   34.6  rd_data u_group1/rd_data[166]
   spine      4112    0   533.1   546.1   556.7   23.6 1056  537.1  550.8
   FAIL  func: u_group1 pair u_group1/rd_data[166] skew 34.6 ps (at most 20)

Two causes showed. The tree builder left the four partition clock pins
14 ps apart, the south pair early. And the partition's report was made with
a BUFx4 driving cell on its ``clk`` port, whereas the top drives that pin
from a clock buffer: flat, the partitions' tree took about 182 ps, not 206.

An intermediate layout, whose flow was not committed. The partition views
now report the flop latency without a driving cell (181.9 ps), and each
partition clock pin is brought to the latest with delay cells in front of
its driver. Pairs then reached 25.9 ps, because BUFx2 steps of 15 to 22 ps
overshot and the spine's boundary registers spread over 23 ps.

Layout of 256247d. The finest cell became an SLVT BUFx2 (about 14 ps), the
builder's skew target went from 20 to 10 ps, and every spine leaf buffer
whose boundary registers are early against the partitions' flops got a
chain of that cell (59 of 153 leaves at the tree stage, 3 more in the ECO).
Flat timing leaves clock gates and the divider out of its means, as the
port budgets do. The clock report passes::

   u_group0   4046   40   500.2   552.4   561.4   61.2  300  548.2  552.3  -18.2  rd_data u_group0/rd_data[13]
   spine      4112    0   540.3   548.3   560.5   20.2 1056  540.3  560.3
   block on the core clock: 20456 sinks, 498.1 to 561.4 ps, skew 63.3 ps
   CLOCK REPORT PASS

.. table:: Before and after (SS, flow extraction of the top)

   ================================ ============== ============== ==============
   Figure                           ebea950        65d760e        256247d
   ================================ ============== ============== ==============
   partition flops, mean            about 480 ps   523 to 540 ps  550 to 552 ps
   spine flops, mean                about 545 ps   546.1 ps       548.3 ps
   block skew (limit 100 ps)        108.3 ps       87.2 ps        63.3 ps
   interface pair skew (20 ps)      56.1 ps        34.9 ps        18.2 ps
   port references, all and spine   31 ps apart    11.8 ps apart  2.5 ps apart
   flat hold at FF                  -13.9 ps       +9.6 ps        +8.7 ps
   flat setup at SS                 +15.3 ps       +58.7 ps       +42.5 ps
   ================================ ============== ============== ==============

Open
----

The pair skew of 18.2 ps leaves 1.8 ps of the budget. The figures rest on
the flow's extraction of the top and sign-off's extraction of the partition,
and on the typical-only SRAM view, so they are estimates. The step of the
finest cell (about 14 ps) sets how close a group can come to another, so a
balance can still land up to 7 ps off.

The routed top of 256247d, on which the clock report passed:

.. image:: images/xbar_core_final_256247d.png
