Release 3.3
===========

Release 3.3 is the RTL of run record "Release 3.3: two cases that release
3.2's mends leave, and their cost", laid out once from synthesis on the
die, pad ring and floorplan of the releases before it (the layout of
commit 6e3f3ae, with the Metal2 fill of commit a8e63b5). Its release run
at commit b8a25f9 missed the specification's clock insertion delay. A
second layout with a shorter core clock tree met it, but its shift power
came to 1.00 times full load, so release 3.3 keeps the first layout; the
clock tree section gives the runs.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the development build, on the
layout of commit 6e3f3ae, took 57 minutes and wrote ``runs/signoff.csv``
(commit b8a25f9). The sign-off command ended:

.. code-block:: text

   FAIL  rebuilt      6 of 12 items passed
   PASS  slack        84 of 84 items passed, 767 s
   PASS  power        5 of 5 items passed
   FAIL  drc          3 of 4 items passed, 1700 s
           fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
           coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   FAIL  mutants      1 of 2 items passed, 2680 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL morioka_irt (not signed off): 28 passed; failed: mutants, drc, rebuilt

The hand-off views of the new layout were not yet committed (commit
992ba4a). The middle band, fuller than before, held 24.05% and 24.41% of
Metal2 in two 800 um windows with the fill's 3.0 um squares; 2.0 um
squares give 25.96% there (commit a8e63b5), measured on the filled GDS
before the change was taken. The mutant of thread 8's next-window compare
stuck at 1 survived (run record "Release 3.3: two cases that release
3.2's mends leave, and their cost", Mutants).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
b8a25f9 with an empty build folder, on a new machine, rebuilt the same
layout (synthesized netlist, routed netlist and DEF byte for byte the
development build's) and took 75 minutes beside other runs. It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1800 s
   FAIL  mutants      1 of 2 items passed, 1954 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   PASS  lvs          26 of 26 items passed, 2543 s
   PASS  faults       7 of 7 items passed, 516 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL morioka_irt (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The chip bench alone caught 20 of the 30 mutants drawn over all modules
and 17 of the 20 in control logic, and covered 96.9% of the lines and
94.5% of the branches; a release counts it alone. Every project script
passed but ``make utilization`` (58.690%) and ``make insertion-delay``:
the latest flop of the core clock, a window register of thread 8's
context, sat 3.830 ns behind the ``clk_core`` pad with sign-off's
slow-corner extraction, against the specification's 3.5 ns, where release
3.2 read 3.424 ns. ``make scan`` (237,328 bits, 0 mismatches), ``make
bist`` at 6.0 and 7.5 ns, ``make bist-fault`` (0x008), ``make xcheck``,
``make shift-power`` (35.63 mW against 35.98 mW, 0.99), ``make ir-drop``
and the pinout checks passed. Commits after b8a25f9 change the cases
bench (``ninth_thread`` on every egress port, commit 3eef276), the
floorplan check (commit 96ca6e4) and documents, and leave the flow and
the hand-off views as they were (commit ae4b7ee undoes the second
layout's changes).

Clock tree
----------

The late flops were not one branch. On that release build's routed DEF
with the flow's slow-corner extraction (a one-off OpenROAD session with
the insertion figure's timing setup, whose script is not kept), 3,030 of
the 11,603 flop clock pins of ``clk_core`` arrived after 3.5 ns and the
bulk lay between 3.3 and 3.5 ns. The tree builder's report gave the core
tree 3.06 to 3.98 ns in 41 levels and 4,457 cells, where release 3.2's
RTL, laid out to the tree stage on this machine, gave 2.79 to 3.74 ns in
36 levels; at that stage every functional gate's clock pin sat about
0.3 ns later than in release 3.2, so the tree above the gates had grown,
on a placement that put the core group gates about 200 um further north
and 100 um further east. The tree stage run again on the release build's
placed database gave:

.. list-table:: Tree stage on one placed database, core tree, slow corner, the tree builder's estimate
   :header-rows: 1

   * - Tree
     - Latency
     - Levels
     - Tree cells
     - Setup after the tree
   * - 160 um between buffers (the first layout)
     - 3.06 to 3.98 ns
     - 41
     - 4,457
     - -0.41 ns
   * - 160 um, without the tool hook's slack-for-area option
     - 3.06 to 3.98 ns
     - 41
     - 4,457
     - -0.41 ns
   * - 160 um, core group gates moved to their loads' centre
     - 2.84 to 3.82 ns
     - 39
     - 4,486
     - -0.77 ns
   * - 240 um between buffers
     - 2.37 to 3.36 ns
     - 28
     - 3,733
     - -0.37 ns
   * - 240 um and the gates moved
     - 2.37 to 3.38 ns
     - 30
     - 3,965
     - -0.30 ns

The slew at the registers stayed at 86 ps in every row. A second layout
took 240 um runs between the core tree's buffers (commit 3425d04), which
the ``clk_rmii`` trees' 700 um already showed to shorten a tree, and was
made again from the floorplan. Its routed chip read 2.791 ns with the
flow's own extraction, but two other checks then failed on it.

``make rmii-trees`` gave the four ports' RMII registers mean clock
arrivals of 1.806, 1.732, 1.783 and 1.913 ns, 0.181 ns apart where the
specification allows 0.15 ns (the first layout: 1.782 to 1.824 ns). The
placement and the four group gates' arrivals (1.18 to 1.19 ns) were as
before, but port 4's tree drove a 522 um branch, the one to a lockup
latch 829 um from the port's registers, from a ``buf_8``, where the first
layout had a ``buf_16``. The port trees then took ``buf_16``, ``inv_16``
and ``inv_8`` alone (commit 650d2fa): at the tree stage of the same
placement the four means came 1.941 to 2.129 ns with the whole list and
2.111 to 2.165 ns with the strong cells, the core tree and its slack
unchanged, and on the routed chip 1.916 to 1.970 ns. A list that kept
``buf_8`` and ``inv_4`` gave 1.984 to 2.178 ns and was not taken.

Sign-off's antenna check failed on one net: about 245 um of Metal2 ran
onto ``A_ADDR[3]`` of the second phase table, 245.82 against 200 as
sign-off counts it. The SRAM view puts that input's gate on Metal3, and
the router's own check, which follows the view, found nothing. The
routed-chip ECO then put a diode on that net just outside the macro's
keep-out and routed the net again (commit e19ad59), which left 0.6 um of
Metal2 on the pin; sign-off's ``--only antenna`` passed on that layout
and again on the one with the new RMII trees.

``make signoff SIGNOFF_FLAGS=--record`` on that second layout (commit
4e23c83, its hand-off views committed) ended ``SIGNOFF FAIL morioka_irt
(not signed off): 30 passed; failed: rebuilt``, the spare list having
been committed after the run had compared it; setup read +0.146 ns, hold
+0.088 ns and core power 32.05 mW. ``make shift-power`` then failed:

.. code-block:: text

   FIGURE shift_power_mw 35.59
   FIGURE full_load_power_mw 35.47
   FIGURE shift_to_full_load 1.00
   FAIL: shift power is 1.00 times full-load power, and must be below it

The smaller tree takes about 0.5 mW off full-load power (clock power in
sign-off's ``power``: 13.47 mW against 13.92 mW) and hardly any off
shift power, whose clock runs at 25 MHz a group. The specification
holds shift power below full-load power, and the scripts after
``shift-power`` were not run. Release 3.3 keeps the first layout, whose
insertion of 3.830 ns stands in ``signoff/pending``; commit ae4b7ee takes
the three changes and their views out again, and commit 4e23c83 rebuilds
the second layout. A tree that meets both limits would need shift power
on that layout lowered by more than 0.12 mW, which was not pursued in
this release.
