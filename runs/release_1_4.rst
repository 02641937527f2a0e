Release 1.4 run
===============

``make signoff THREADS=8`` ran once on a clean checkout of ff61b14 with an
empty build folder. It rebuilt the partition and the top from the RTL to
GDS at the 909 ps core clock, ran the whole sign-off command with
``--record`` on both configurations, then the project's own checks, the scan
shift of every chain, the four-state run, the SRAM activity check and the
power breakdown. The steps::

   PASS final-xbar_group (109 s)
   PASS views-xbar_group (12 s)
   PASS signoff-run-xbar_group (622 s)
   PASS final-xbar_core (219 s)
   PASS signoff-run-xbar_core (1138 s)
   PASS own-checks (43 s)
   PASS scan-shift-xbar_group (2 s)
   PASS scan-shift-xbar_core (3 s)
   PASS xstate (1 s)
   PASS sram-activity (2 s)
   PASS power-baseline (1 s)
   11 passed, 0 failed

The partition's final DEF equals, byte for byte, the one that the last
development build of 938f2c9 gave, and the top's the one of 623358d, on
whose power run the top's tree was chosen (run record *Speed grade at
909 ps*).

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
   view corners: PASS
   SCAN PASS        (xbar_group, chains 0-3; xbar_core, chains 0-19)
   XSTATE PASS      (together, core_first, axi_first)
   SRAM ACTIVITY PASS
   POWER BREAKDOWN PASS

The goals passed: ``period_ns`` 0.909 (at most 0.909) at both levels,
``power_mw`` 77.768 (at most 80.0) for the partition, ``power_mw`` 324.07
(at most 330.0) and ``own_power_mw`` 12.999 (at most 13.0) for the core.
The fault checks planted each fault in a copy of the project and caught
every one (2 of 2 at the partition, 4 of 4 at the top). Each configuration's
release bars (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME.release``) ran on the same build once its whole run had
passed::

   SIGNOFF PASS xbar_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS xbar_core: 31 passed; not applicable: frozen, antenna, rebuilt

Figures
-------

.. table:: Sign-off figures (SS 0.63 V 100 C and FF, 5% OCV; power at TT)

   ============================== ===================== ========================
   Figure                         xbar_group            xbar_core
   ============================== ===================== ========================
   period                         909 ps                909 ps, ``axi_clk``
                                                        1.818 ns
   setup, func SS                 +64.2 ps              +37.6 ps
   hold, func and shift FF        +8.6 ps               +9.8 ps
   power (goal)                   77.768 mW (80.0)      324.07 mW (330.0), own
                                                        cells 12.999 mW (13.0)
   IR drop VDD / VSS (share)      0.326 / 0.374% (1.0%) 0.903 / 1.061% (2.0%)
   port registers from the mean   11.1 ps (45.45)       15.1 ps (45.45)
   clock slew at TT, largest      36.0 ps (60)          35.4 ps (60)
   synthesized, placed cells      15,800, 22,358        17,263, 22,954
   mutants, all / control         29 of 30 / 19 of 20   28 of 30 / 19 of 20
   coverage, lines and branches   100%, 100%            100%, 100%
   throughput, latency            0.990, 15 cycles      0.990, 15 cycles
   ============================== ===================== ========================

The bench passed every run on the RTL (bench, 15 of 15 at each level) and
every test on both netlists of both levels, the synthesized and the final
one, from three random start states and from all ones (gatesim, 24 of 24 at
each level). The permutation run gave 1.000 cells per cycle at the lowest
egress.

The own checks read sign-off's extraction of both levels. Flat timing:
setup +37.6 ps at SS and hold +8.6 ps at FF in ``func`` and ``shift``
(shift setup +6,135.8 ps). The clock report at SS: flops 533.6 to 564.7 ps,
the 160 gated SRAM clock pins 485.2 to 508.1 ps, port registers 536.2 to
561.1 ps, AXI registers 541.4 to 543.5 ps in ``func`` and 539.2 to 541.4 ps
in ``shift``, block mean 549.8 ps over every register (547.0 ps over the
spine's), skew 73.5 ps in a partition and 79.5 ps over the block, worst
interface pair 18.7 ps. The port registers lie at most 13.4 ps from their
mean at SS and 12.3 ps at FF, against 45.45 ps. Shares: hold cells 6.77% of
the partition, 1.29% of the top and 5.62% of the block, SLVT none in the
partition and 82 cells (0.36%) at the top, 0.07% of the block. The LVT
shares, 7.84% of the partition's cells and 6.82% of the top's, come from the
shares report of 1f6c3f8, which counts LVT cells too, run afterwards on the
release run's check inputs. IR split: sums 1.229% on VDD and 1.436% on VSS against
3%.

Mutant survivors
----------------

.. table:: Survivors of the release 1.4 mutant runs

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

These are the survivors of release 1.3, since no RTL changed.

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` with its checksum
manifest, after ``make path-classes`` for the budgets page. The top's GDS
is 30a9a36c..., its LEF 63767ba9..., its netlist b7a70870..., the
partition's GDS be6ecc86..., its LEF 83355e6c... and its netlist
5d12520c.... The partition's Liberty views are 1ea2741f... (SS),
65587a32... (TT) and 2f5c61b8... (FF), and the view corner check passed on
both levels' views. The budget and clock report pages in ``doc/`` and the
power page were generated from this build. They name the partition's layout
938f2c9 and the top's 623358d, the last commits that changed a source of
each level.

Pictures of both final layouts are in the run record *Speed grade at 909
ps*.

Open and unchecked
------------------

- The top's own cells draw 12.999 mW against 13.0 mW. The bench's clock
  runs at 910 ps, since its half period of 454.5 ps rounds to 455 ps at its
  1 ps resolution, so every power figure is 0.11% under a true 909 ps clock:
  13.013 mW for the top's own cells.
- The sign-off mutant check still counts five survivors (table above). It
  reads no own check or proof.
- The SRAM activity check judges only the workload on RTL, and the counter
  gate check only the spine's unit bench.
- Timing and IR figures rest on the typical-only SRAM view with its 10%
  derate and are estimates. The power figures rest on the same views and the
  specification's allowance.
