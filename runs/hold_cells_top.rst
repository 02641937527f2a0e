Hold cells of the top
=====================

Release 1.1's top held 1,891 hold cells (3.52% of its cell area by the flow's count, 3.50% by
the shares check), against 638 (1.30%) in release 1.0. We sorted them by the endpoint that each
one pads with ``make hold-paths-xbar_core`` on the final databases of both release builds, and
read the route stage's log and the paths it started from (``HOLD_STAGE=cts``, the tree stage on
global routes).

.. table:: Hold cells by endpoint (final database)

   =========================== =========== =========== ========================
   Endpoint                    Release 1.0 Release 1.1 Rebuilt top (0b94d3b)
   =========================== =========== =========== ========================
   egress data outputs         0           1,034       0
   egress data registers       236         331         227
   scan inputs of spine flops  239         250         146
   ingress credit outputs      23          147         74
   other spine registers       92          91          127
   ingress ready outputs       2           27          10
   partition pins              34          0           1
   AXI, scan out and other     12          11          11
   all                         638         1,891       596
   share of cell area          1.30%       3.52%       1.22%
   =========================== =========== =========== ========================

Cause
-----

Almost all of them come from the route stage's hold repair, which inserted 442 cells in 1.0
and 1,717 in 1.1, against 164 to 188 in the tree stage. The repair works in one of two ways.
When some endpoint is under the flow's 5 ps margin it repairs those endpoints. When none is,
it pads every endpoint that meets hold by only a few picoseconds with a cell of its own, for
up to 3% of the area. Both releases met the margin everywhere on global routes, so both were
padded: 350 endpoints in 1.0 and 1,066 in 1.1 (log excerpts with the tool notes in
``tools/``).

What moved 1.1 into the padding was the egress data outputs. Their hold at FF on global routes
was at least 29.9 ps in 1.0 and only 9.9 ps in 1.1, so all 1,024 data bits counted as narrow.
The output budgets are timed against a reference register at the block's mean arrival. In 1.1
that was ``gen_egress[0].egress_data_q[0]``, one of the egress registers that the pair balance
had put behind two leaf delay cells because its partition partners are late. The data
registers of the other egress ports got no such cells and launch earlier:

.. code-block:: text

   release 1.1, func_FF, egr15_data[63]           release 1.0, func_FF, egr15_data[63]
   launch clock (early)  gen_egress[15]   278.2   launch clock (early)  gen_egress[15]   292.0
   clk-to-q, inverter, port buffer, wire   69.0   clk-to-q, inverter, port buffer, wire   68.9
   reference (late)  gen_egress[0].egress 346.2   reference (late)  egr_cells_q[290]     346.2
   uncertainty                             10.0   uncertainty                             10.0
   path pessimism removed                 -18.9   path pessimism removed                 -25.1
   slack                                    9.9   slack                                   29.9

The launch and reference clocks part at the spine branch buffer in 1.1 (159.6 ps late) and only
one level further down in 1.0 (211.6 ps), so 1.1 also got 6 ps less pessimism back. None of this
is a hold miss: the ports met sign-off with a margin, and the port registers stayed inside their
window at SS (530.3 to 549.9 ps). The padding is the repair's own allowance for coupling, which
sign-off does not time.

Rebuilt top
-----------

The top built from the sources with PORT_ENABLE resetting to 0 (layout sources of 0b94d3b) has a
different tree: five trunk stages where 1.1 had four, and its output budgets referenced to
``u_spine.buf_wr_q[13]``. On global routes two endpoints fell under the 5 ps margin (the worst at
2.2 ps), so the repair worked in its first way, inserted 452 cells and padded nothing. The egress
data outputs met hold at FF by at least 30.5 ps on global routes. The final database holds 596 hold
cells (1.22%), none of them in front of an egress data output, with hold at FF of +9.5 ps by the
flow's own timing.

What was not fixed
------------------

The tree is not at fault by the specification's rules, and the flow was left as it is. The
padding can come back on a later layout whose hold repair finds no endpoint under the margin.
The repair's way to turn it off is a margin just under 0, which would also give up the 5 ps that
the flow keeps on global routes, so we kept the margin and track the count instead. The release 1.2 top is
this rebuilt top, made again by the *Release 1.2 run* with the same DEF, and
the shares check counts 589 hold cells there (1.20%).

The rebuilt top, as the release 1.2 run made it again:

.. image:: images/xbar_core_final_1_2.png
