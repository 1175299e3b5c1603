Release 3.2
===========

Release 3.2 is the RTL of run record "Release 3.2: three faults that
release 3.1 leaves at the pins", laid out once from synthesis on the same
die, pad ring and floorplan. No ECO or metal change was needed.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 3c5b91f in the
development build, whose layout was built at fda0335 (the commits between
change only benches, documents and the hand-off views), took 51 minutes
and renewed ``runs/signoff.csv`` (commit 7c94077). The sign-off command
ended ``SIGNOFF FAIL morioka_irt (not signed off): 30 passed; failed:
mutants; not applicable: frozen, levels, record``, with 25 of 30 mutants
caught over all modules by every bench and 20 by the chip bench alone.
The project's scripts passed except ``make shift-power`` (1.01) and
``make utilization`` (57.555%).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
7c94077 beside the locked limits, with an empty build folder, took 61
minutes from synthesis to the last script, with a mutant run sharing the
machine. Its synthesized netlist, routed DEF, routed netlist and SPEF are
byte for byte the development build's. The sign-off command ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  bench        17 of 17 items passed, 45 s
   PASS  slack        84 of 84 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  power        5 of 5 items passed, 345 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  rtl          7 of 7 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1395 s
   FAIL  mutants      1 of 2 items passed, 1607 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   PASS  lvs          26 of 26 items passed, 1997 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 433 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL morioka_irt (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

A release counts the chip bench alone, so release 3.2 is not signed off
on mutants. Scan (234,512 bits, 0 mismatches), BIST at 6.0 and 7.5 ns and
with the planted fault, the four-state check, IR drop, insertion delay
(3.424 ns), hold buffers (1.180%), core transitions (1.104 and 0.268 ns),
gate enables (+0.431 ns), the pinout and the swapped-pad check passed.
``make shift-power`` (36.16 against 35.89 mW) and ``make utilization``
(57.555%) failed, as listed in ``signoff/pending``. The release tree's
cases bench did not yet hold ``waiting_gap``'s four-port part; with it
the benches catch 26 of 30 in a development run (commit 86e8c9c).

.. list-table:: Release 3.2's build outputs
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - routed netlist ``morioka_irt.routed.v``
     - 10,338,493
     - dd15710354c44daa48cf88f6b7ff3f4b4fd3ed11b57bf802238e9fee4cc2e936
   * - SPEF ``morioka_irt.spef``
     - 127,420,262
     - 8bc9f03d8a2a00d0312c261101df10b00c0199ed8f0648b87198eaed650516c7
   * - GDS ``morioka_irt.gds``
     - 171,823,078
     - 858992cf4f5feb92a22d5cdca9ed1d01f5bbab00a8f8ca8c4a31bd52676aa93a

The kit's extra DRC rules were not run for release 3.2.

Power
-----

Core power at the workload rose from 31.25 to 32.44 mW and idle power
from 30.52 to 31.67 mW. Shift power rose more, from 34.31 to 36.16 mW,
against full load from 34.58 to 35.89 mW (``make shift-power``), so shift
is now 1.01 times full load. The 267 registers that the scan adds shift
with every other scan flop, and the target and entry registers drive
18-bit compares and the twelve contexts' window compares in shift. The
power by instance in shift was not broken down, and holding those
outputs in shift, as release 3.0 does for the bank data, was not tried,
since it is outside the mends of this release.
