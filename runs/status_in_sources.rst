STATUS in the sources
=====================

Release 1.5 added STATUS to the routed top as a metal-only ECO, with its
specification, interface, model, RTL and testbench changes kept as five
patches to a copy of the sources. For release 1.6 we applied those patches
to the sources themselves and took the ECO off the main line.

What was applied
----------------

Before anything changed, ``make eco-sources`` on e742de4 wrote the patched
copy that release 1.5 signed off, and we kept its ``rtl/`` in the build
folder as ``rtl_patched_e742de4``. The five patches then went onto the
sources in the order of their numbers with ``patch -p1 --fuzz=0``, all of
them clean. The two hunks of the specification patch landed 3 lines lower
than written, which is an offset and needs no fuzz. The result is a7c2d0b.
The RTL equals the patched copy byte for byte, and the command printed
nothing::

   $ diff -r rtl /var/cache/kassel-xbar/wt_sources/rtl_patched_e742de4
   $

The locked testbench is now the patched bench, and the lock agrees, with
``tb/pending`` keeping its one row (``clock-aim``)::

   pass files: 0 of 11 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The ECO configuration, patches, gate map, metal-only stage, its scripts and
their tests then left the main line (479f11d and the tools commit 800905d).
The top's sign-off configuration took back the settings it had shared with
the ECO's.

Benches
-------

The bench through sign-off (``make bench-xbar_core``) passes all 12 runs
with the same figures as release 1.5's patched bench::

   PASS  bench        15 of 15 items passed, 62 s
   figures: bench_throughput=0.991 bench_cycles=5488 bench_latency_cycles=15 bench_latency_min_cycles=12

``make bench-xbar_group`` passes too. ``make test-model`` runs 81 tests, 22
of them on the register map, and passes. ``make test-checks`` passes 18.

``make test-spine`` first failed. The three unit benches passed in the
simulator, but Verilator 5.046 could not compile the register file's bench::

   Vxbar_regfile_tb___024root__1.cpp:3668:90: error: '__Vfork_57__sync' was not declared in this scope

Release 1.5 ran the patched unit benches in the simulator only, so this had
not been seen. The bench's initial block grew with the STATUS cases, and
Verilator split it into several C++ functions and left a fork's join
variable in the wrong one. With ``--output-split-cfuncs 0`` on every spine
bench (d578f7d) the register file's bench passes in Verilator in 284 cycles,
as in the simulator, and ``make test-spine`` passes.

The sign-off faults of both levels were run as well
(``signoff run signoff/NAME.toml --only faults``). At the top,
``sram_one_gate_open`` was still caught but printed 398 edges after the
window where the configuration expected 374, because the patched bench's
workload runs longer after the window. With the figure updated (9dc7a33),
the top passes 4 of 4 faults and the partition 2 of 2, and
``make sram-activity`` passes on the clean design.

Synthesis
---------

``make synth-xbar_core`` gives 17,226 cells, which is what release 1.5's
synthesis of the patched copy gave (``synth_cells`` of ``xbar_core_eco`` in
``runs/signoff.csv``). To compare like with like, we also synthesized the
release 1.5 sources (e742de4) again on the same machine. They still give
18,081 cells.

.. table:: Synthesis of the top (``scripts/cell_counts.py``)

   ====================== ===================== =====================
   Figure                 release 1.5 sources   with STATUS (d578f7d)
   ====================== ===================== =====================
   cells                  18,081                17,226
   flops                  4,196                 4,197
   LVT                    778 (4.3%)            813 (4.7%)
   SLVT                   0                     0
   ====================== ===================== =====================

The extra flop is ``access_error_q``. The 855 fewer cells do not come from
STATUS, which adds about 20 gates. Synthesis simply mapped the top
differently (812 fewer inverters and 371 fewer AND2, 263 more NAND2), and
its estimate of the worst setup path moved from 7 ps to 2 ps of slack.

Mutants and coverage
--------------------

``make mutants-xbar_core THREADS=4`` ran on a7c2d0b, and
``make mutants-xbar_group`` ran after the faults fix:

.. table:: Coverage and mutants through sign-off

   ============ ================= ==================== ==================== ===========
   Level        Lines, branches   All (bar 85%)        Control (bar 70%)    Survivors
   ============ ================= ==================== ==================== ===========
   xbar_core    360/360, 128/128  28 of 30             19 of 20             5, 23, 94
   xbar_group   155/155, 44/44    29 of 30             19 of 20             5, 103
   ============ ================= ==================== ==================== ===========

None of the survivors lies in the STATUS logic. The draw hit it once, as top
mutant 6 (``u_regfile.access_error_q stuck at 1``), and ``core_reset`` caught
it. The survivors are those of release 1.5 (*Release 1.5 run*), with the same
mutations, and they are settled as before:

* top mutant 5 and partition mutant 5 (a VOQ clock gate's test enable
  inverted) by the per-pin SRAM activity check,
* top mutant 23 (a counter gate held open) by the spine bench's counter gate
  check,
* top mutant 94 and partition mutant 103 by the proofs in ``formal/``.

No STATUS survivor needed a new test or proof, and the RTL was not touched
after the patches.

Not run
-------

No layout stage, whole sign-off run, gate-level bench, equivalence or power
run was made. The top's power with STATUS is therefore not measured on this
commit. Release 1.5 measured 12.917 mW for its patched top. The proofs in
``formal/`` were not rerun, since the ingress and buffer slice RTL that they
read did not change, and neither was ``make handoff``, which needs the final
layouts.
