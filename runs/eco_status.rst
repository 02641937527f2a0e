ECO: STATUS register, patched bench and gate map
================================================

Release 1.5 adds STATUS at 0x004 as a metal-only ECO on the routed base top
(*STATUS register change*, ``eco/README.rst``). Before the base with spare
cells exists, we checked the patched sources and the gate map on what is
there: the patched bench through sign-off, the benches on wrong register
files, and the gate map applied to the routed top of release 1.4
(``/var/cache/kassel-xbar/release14/xbar_core/final/xbar_core.v``), proved
equal to the patched RTL.

Patched bench
-------------

``make bench-xbar_core_eco`` (sign-off ``--only lock,design,bench`` with
``signoff/xbar_core_eco.toml``) passes every run on the patched RTL::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 47 s
   figures: bench_throughput=0.991 bench_cycles=5488 bench_latency_cycles=15 bench_latency_min_cycles=12

``make test-spine-eco`` passes the three unit benches of the spine on the
copy, and ``make test-model-eco`` the model's 81 tests, 22 of them on the
register map.

To see the bench fail, we built the copy with a wrong register file in place
of ``4_rtl.patch`` (``ECO_PATCHES`` given on the command line) and ran the
same sign-off step into folders of their own:

.. table:: Patched bench on wrong register files

   ============================ ========== ==================================================================
   Register file                Runs       First error
   ============================ ========== ==================================================================
   release 1.4 (no RTL patch)   0 of 12    every run: ``after power-up: read of 0x004 gave response 2,
                                           expected 0``
   the clear wins over the set  11 of 12   ``axi_registers``: ``STATUS after a clear and a refused read at one
                                           edge: read of 0x004 gave 0x00000000, expected 0x00000001``
   STATUS kept through an AXI   9 of 12    ``axi_registers``, ``axi_reset`` and ``joint_reset``, for example
   reset                                   ``after AXI reset: read of 0x004 gave 0x00000001, expected
                                           0x00000000``
   ============================ ========== ==================================================================

The unit bench fails on the same three, and also on a register that is set
while BVALID or RVALID waits instead of at the handshake, which the
top-level master cannot show because it reads STATUS only between accesses
(``read 0x004: 0x00000001/0, expected 0x00000000/0 (cycle 230)``).

Gate map
--------

``scripts/eco_map.py`` found every tap of ``eco/status_map.csv`` in the
release 1.4 routed top and proved its function over its cone (``proved over
5 variables`` for ``write_execute``, for example). The map counts 19 cells,
which need three of the four clusters. ``make eq-eco-map`` then wrote the
routed netlist with the change and proved it equal to the patched RTL in
10 s, with registers paired freely and ``scan_en`` held at 0. The verdict
line is kept in ``tools/logs/eco_map_equivalence.txt``.

.. table:: Wrong maps

   =============================================== ===================================================
   Map                                             Result
   =============================================== ===================================================
   ``read_word_low_1_n`` taken from ``_21728_``    tap check FAIL: ``_08738_`` differs in 2 of 16
   (the decode of word 2)                          cases
   the cut at ``_33323_/A`` left out               not equal, first difference at ``axi_bresp[1]``
   ``rdata_0`` reads ``status_next``               not equal, first difference at ``axi_rdata[0]``
   ``status_set`` without ``r_accept``             map FAIL: ``r_accept is never used``
   =============================================== ===================================================

Not checked
-----------

The map was applied to the release 1.4 top, which has no spare cells, as new
cells with the kit's smallest sizes. Placement, routing, timing and the
layers of the touched nets belong to the ECO stage on the base. In the
proof the flop carries the RTL register's name and the equivalence job lets
registers pair freely, so how sign-off's ``equiv`` and ``rtl`` pair the
spare flop is still open. The patched bench has not been run on a netlist.
