Top-level placement: reset bypass timed as a real path
======================================================

The first placement of ``xbar_core`` (commit 7df3abd's flow on the RTL of
commit 3d77e33, partition views of the first partition placement) missed
the placed-timing goal of -50 ps by a wide margin. All four failing paths
ran from the ``rst_n`` pin to a partition's ``core_rst_n`` pin::

   worst setup slack  -178.7 ps
   total negative     -540.4 ps
      slack levels   bufs     cell     wire  startpoint -> endpoint
     -178.7      9      8    255.3     64.0  rst_n -> u_group2/core_rst_n
     -177.9      9      8    255.2     63.6  rst_n -> u_group0/core_rst_n
      -92.3      7      6    203.2     23.4  rst_n -> u_group3/core_rst_n
      -91.4      7      6    203.2     22.7  rst_n -> u_group1/core_rst_n

In ``func`` the pin reaches ``core_rst_n`` only through the test-mode bypass
of the core reset chain, which case analysis on ``test_mode`` should cut.
Synthesis had folded the behavioural bypass (``test_mode ? rst_n :
core_stage2_q``) into one OA222 gate with a redundant term, so the constant
no longer blocked the pin's path. We did not add a false path. Both reset
bypasses now go through the same kit-cell mux wrapper as the test clock mux
(``xbar_test_mux``, commit cf376b8), so the constant propagates through a
plain AND-OR cell.

.. table:: Before and after

   ============================ ========== ========= ==========
   Run                          WNS (ps)   TNS (ps)  hold (ps)
   ============================ ========== ========= ==========
   first placement (3d77e33)    -178.7     -540.4    +25.3
   after the mux (7df3abd)      +3.6       0.0       +25.3
   ============================ ========== ========= ==========

After the change the worst paths are the spine's 32-bit cell counters
(``egress_valid_q`` to ``egr_cells_q``, 22 levels, +3.6 ps). The boundary
paths read +534.5 ps from the partitions to the spine and +102.8 ps from the
spine's core reset chain to the partitions. Clocks are ideal at this stage,
the partitions are timed by views written before their clock tree, and the
SRAM timing behind those views rests on the typical-only model, so all of
these figures are estimates. Hold, routing and IR drop were not run.

.. image:: images/xbar_core_place_1.png
   :width: 480
