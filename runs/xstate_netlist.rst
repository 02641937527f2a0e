Four-state run of the netlists
==============================

From release 1.5 both levels carry spare cell clusters, 28 in the partition
and 16 at the top. Each cluster has two spare scan flops behind a clock gate
whose enable is tied low, so in ``func`` they are never clocked and hold an
unknown value from power-up. They are stitched into the chains, and their
``QN`` reaches only the next flop's scan input. The four-state reset check
runs on the RTL, which has no spare cells, so it could not tell whether any
output depends on them.

Cause and fix
-------------

``make xstate-netlist`` now runs the same testbench on the top's final
netlist with the partition's final netlist in all four instances, on the
kit's cell models (``tests/xstate/README.rst``, *Netlists*). The kit's flop
models have no initial value. A probe bound into them checks in every run
that all 20,629 flops without an asynchronous reset are unknown before the
first clock edge and that none of the 256 spare flops becomes known.

The first run on the netlists failed in every order on ``scan_out`` alone::

   FINDING cycle 0 (0.1 ns): scan_out is xxxxxxxxxxxxxxxxxxxx (rst_n 0, axi_rst_n 0)
   scan_out: 38 samples
   XSTATE FAIL

This is not pessimism of the cell models. The RTL ties ``scan_out`` to 0,
while in the netlist each bit is the last flop of its chain. Tracing the
chains gave 18 that end on data registers without a reset (``rd_data_q`` of
an output buffer slice in each partition, ``midline_data_q`` and
``egress_data_q`` in the spine), which the interface lists as not reset.
They become known once the traffic has passed through the output buffers,
after cycle 36 to 42 depending on the order. Chains 17 and 18 end on
``rd_en_q[5]`` and ``gen_counter[8].egr_high_q[25]``, which have a
synchronous reset and are known from cycle 3. Every spare flop has at least
63 flops after it on its chain. With
``+netlist`` the testbench now checks ``scan_out`` in the 200 drain cycles
only. A spare flop at a chain's end stays unknown, so it would still fail.

Results
-------

Release 1.5 final netlists, 4 threads::

   together: XSTATE PASS FLOPS PASS
   core_first: XSTATE PASS FLOPS PASS
   axi_first: XSTATE PASS FLOPS PASS

.. table:: RTL and netlist runs

   ==============  ====================  ============================  ==================================
   run             RTL                   netlists, first run           netlists, ``+netlist``
   ==============  ====================  ============================  ==================================
   ``together``    pass, 255 cycles      ``scan_out`` unknown to       pass, ``scan_out`` last unknown in
                                         cycle 37                      cycle 37, 21 s
   ``core_first``  pass, 261 cycles      ``scan_out`` unknown to       pass, cycle 42, 21 s
                                         cycle 42
   ``axi_first``   pass, 255 cycles      ``scan_out`` unknown to       pass, cycle 36, 21 s
                                         cycle 36
   ==============  ====================  ============================  ==================================

Every control output is known once the resets have acted, with no unknown
that the RTL lacks. In the netlists the core outputs are unknown in cycles 0
to 2 and 0 from cycle 3, where the RTL shows ``ingN_ready`` at 1 in cycles
1 and 2. Both lie inside the 4 cycles that the interface allows.

To see the check fail, ``tests/faults/spare_flop_on_egress_valid.sh`` feeds
``egr0_valid`` through an AND with the ``QN`` of ``spare_00_flop0``::

   FINDING cycle 36 (36.0 ns): egr0_valid is x (rst_n 1, axi_rst_n 1)
   64 credits and 60 cells of 64 seen, 5 of 5 AXI responses as expected, 255 cycles
   FINDING: the traffic after reset did not complete
   egr0_valid: 4 samples
   together: XSTATE FAIL FLOPS PASS

All three orders fail the same way (from cycle 39 with ``rst_n`` first and
34 with ``axi_rst_n`` first). With the simulator told to start every flop at
0, the probe fails in every order with all 20,629 flops and all 256 spare
flops known (``tools/logs/xstate_netlist_flop_start.txt``).

Not checked
-----------

* Only ``func`` is run, without delays, so glitches and timing are left to
  the timing checks.
* The 7 reset synchronizer flops are cleared by the pins from time 0, so
  their start value is not seen.
* A spare flop at the end of a chain was not planted as a fault. The drain
  rule for ``scan_out`` covers it, but has not been seen to fail.
