Release 1.3 run
===============

``make signoff THREADS=8`` ran once on a clean checkout of c584b83 with an
empty build folder. It rebuilt the partition and the top from the RTL to
GDS, ran the whole sign-off command with ``--record`` on both
configurations, then the project's own checks, the scan shift of every
chain, the four-state run, the SRAM activity check and the power breakdown.
The steps::

   PASS final-xbar_group (104 s)
   PASS views-xbar_group (10 s)
   PASS signoff-run-xbar_group (670 s)
   PASS final-xbar_core (186 s)
   PASS signoff-run-xbar_core (1551 s)
   PASS own-checks (56 s)
   PASS scan-shift-xbar_group (2 s)
   PASS scan-shift-xbar_core (4 s)
   PASS xstate (1 s)
   PASS sram-activity (3 s)
   PASS power-baseline (2 s)
   11 passed, 0 failed

Four earlier runs were stopped by hand once a later commit had changed
what they would sign off. The first, on c1af1bf, passed the partition's
whole run (power 73.029 mW). A power-only run on the top of that commit
then put the top's own cells at 13.16 mW against the 13.0 mW goal, which led
to the counter gates. The second, on 34b4ae1, was stopped when the review of
the counter gates found R42. The third, on 15de72c, passed both whole runs
and was stopped for the per-pin SRAM activity check, and the fourth, on
79072e9, for the counter gate check. No layout source changed after
15de72c, and the figures of the third run equal those below.

Verdicts
--------

::

   SIGNOFF PASS xbar_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
   FLAT TIMING PASS
   CLOCK REPORT PASS
   SHARES PASS
   OUTLINE CHECK PASS
   IR SPLIT PASS
   SCAN PASS        (xbar_group, chains 0-3; xbar_core, chains 0-19)
   XSTATE PASS      (together, core_first, axi_first)
   SRAM ACTIVITY PASS
   POWER BREAKDOWN PASS

The goals of both configurations passed: ``power_mw`` 73.029 (at most
80.0) for the partition, ``power_mw`` 303.67 (at most 330.0) and
``own_power_mw`` 11.559 (at most 13.0) for the core. The fault checks
planted each fault in a copy of the project and caught every one::

   sram_clock_dropped: caught by bench:run/test=workload: BENCH FAIL, after: ERROR cycle 87:
       group 1 buffer 15: SRAM write enable high at the rising edge of cycle 86, but its
       clock rose 0 times while clk was high
   sram_clock_low_phase: caught by bench:run/test=workload: BENCH FAIL, after: ERROR cycle 10:
       ingress 0 VOQ: SRAM write clock rose 1 times while clk was low
   sram_gate_open: the command exited with 2 and printed 'output buffer write: 1.000 edges exceed'
   sram_one_gate_open: the command exited with 2 and printed
       'u_group0.u_ingress3.u_voq_sram wclk: 374 edges exceed 2 accesses after the window'
   sram_voq_gate_open: the command exited with 2 and printed 'VOQ read: 1.000 edges exceed 0.999 accesses'
   counter_gate_open: the command exited with 2 and printed 'ING_CELLS[2] clock gate:'

Each configuration's release bars (``signoff run signoff/NAME.toml
--release --out build/signoff/NAME.release``) ran on the same build once its
whole run had passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 31 passed; not applicable: frozen, antenna, rebuilt

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV; power at TT)

   ============================== ===================== =====================
   Figure                         xbar_group            xbar_core
   ============================== ===================== =====================
   setup, func SS                 +58.4 ps              +56.4 ps
   hold, func and shift FF        +8.8 ps               +8.8 ps
   power (goal)                   73.029 mW (80.0)      303.67 mW (330.0), own
                                                        cells 11.559 mW (13.0)
   IR drop VDD / VSS (share)      0.303 / 0.303% (1.0%) 1.118 / 1.132% (2.0%)
   synthesized, placed cells      15,700, 21,854        16,982, 22,180
   mutants, all / control         29 of 30 / 19 of 20   28 of 30 / 19 of 20
   coverage, lines and branches   100%, 100%            100%, 100%
   ============================== ===================== =====================

The own checks read sign-off's extraction of both levels. Flat timing:
setup +56.3 ps at SS and hold +8.8 ps at FF in ``func`` and ``shift``
(shift setup +5,951.0 ps). The clock report at SS: flops 539.1 to 562.4 ps,
the 160 gated SRAM clock pins 492.5 to 509.8 ps, port registers 539.1 to
553.9 ps, AXI registers 525.2 to 528.5 ps in ``func`` and 549.3 to 552.6 ps
in ``shift``, block mean 548.2 ps (545.1 ps over the spine's registers),
skew 65.4 ps in a partition and 69.9 ps over the block, worst interface
pair 17.0 ps. Shares: hold cells 6.09% of the partition, 1.15% of the top
and 5.06% of the block, SLVT 23 cells (0.02%). IR split: sums 1.421% on VDD
and 1.435% on VSS against 3%.

Mutant survivors
----------------

.. table:: Survivors of the release 1.3 mutant runs

   ========== ============================================== ==========================================
   Mutant     Change                                         Settled by
   ========== ============================================== ==========================================
   group 5    test enable of one VOQ write gate inverted     per-pin SRAM activity check (fault
                                                             ``sram_one_gate_open``), design review R43
   group 103  ``read_valid_q`` of slice 5 at 1               proof ``slice_read_valid.slice5``, R37
   core 5     test enable of one VOQ read gate inverted      per-pin SRAM activity check, R43
   core 23    one counter gate's enable at 1                 counter gate check of the spine bench
                                                             (fault ``counter_gate_open``), R44
   core 94    ``request_valid_q`` at 1 in ``voq_read``       proof ``ingress_request_valid``, R38
   ========== ============================================== ==========================================

Core mutant 94 is the change that release 1.2 drew as mutant 93.

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` with its checksum
manifest. The top's GDS is aabe65d1..., its LEF 3e67aae6..., the
partition's GDS 6cc0c790..., its LEF 50842c37... and its netlist
4dc8cd65.... The budget and clock report pages in ``doc/`` were generated
from this build. They name the partition's layout c1af1bf and the top's
15de72c, the last commits that changed a source of each level.

Pictures of both final layouts are in the run record *Power recovery*.

Open and unchecked
------------------

- The sign-off mutant check still counts five survivors (table above). It
  reads no own check or proof.
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench. Scan does not test the gate
  enables, since ``test_mode`` holds every gate open through a test.
- The SRAM inputs met hold on the tree of this layout, not on the first
  gated one (design review R39), and the interface budgets carry 2.5 and
  1.4 ps less OCV than the deeper partition tree asks for (R41).
- Timing and IR figures rest on the typical-only SRAM view with its 10%
  derate and are estimates. The power figures rest on the same views and the
  specification's allowance.
