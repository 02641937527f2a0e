Cell counter gate check
=======================

The top's mutant run kept mutant 23 as a survivor::

   rtl/xbar_spine.sv:218: ... core_rst_n stuck at 0 in '~core_rst_n', in the logic of u_spine.gen_counter[2].ing_high_enable

It holds the upper-bits clock gate of one ingress cell counter open. The
carry out of the low four bits is also the load enable of the upper bits,
so the count stays right and only power changes. No port shows it, and the
testbench is locked, so we added the check to the spine's unit bench.

Cause and fix
-------------

The unit bench now counts the rising edges of all 32 gated counter clocks
and compares them in every cycle with its own prediction: an edge in a core
reset or for a carry of its own copy of the low bits (*Kassel-XBAR checks
beside sign-off*, *Cell counter clock gates*). In the ``+gates_open`` run it
expects an edge in every cycle.

``tests/faults/counter_gate_open.patch`` plants the mutant by hand, with
the enable of port 2's ingress gate held at 1. The bench from before the
check passes it in the simulator (``BENCH PASS``). The new bench fails it::

   ING_CELLS[2] clock gate: 4533 rising edges, expected 54, first difference in cycle 5 (cycle 4534)
   counter gates: 8885 rising edges on 32 gates
   BENCH FAIL 1 errors

Verilator stops at the same error with 4516 edges against 57, because its
random start gives other traffic. The patch is also a sign-off fault of the
top with the command ``make test-spine``
(``signoff run signoff/xbar_core.toml --only faults -j 2``)::

   PASS  faults       4 of 4 items passed, 61 s
   counter_gate_open: the command exited with 2 and printed 'ING_CELLS[2] clock gate:'

Figures
-------

.. table:: Spine unit bench, seed 1

   ======================== =================== ==========================
   Run                      Clean design        Port 2 ingress gate open
   ======================== =================== ==========================
   bench before the check   pass                pass
   simulator                pass, 4406 edges    fail, 4533 edges for 54
   simulator, +gates_open   pass, 145056 edges  pass (every gate is open)
   Verilator                pass, 4423 edges    fail, 4516 edges for 57
   ======================== =================== ==========================

Seeds 2, 3 and 7 also pass on the clean design in both simulators. We did
not rerun the top's mutant draw. It uses only the testbench, so mutant 23
stays on its list of survivors.
