Tester files and our own checks as sign-off faults
==================================================

The tester gets two files from the hand-off: the chain description and
the BIST sequence. Until now the scan simulation read the chain
description from the placed build and held every chain to group c/2 from
a constant of its own, the chain description named no pads, and the BIST
simulation polled the ring at its own pace instead of playing the
sequence. So nothing showed that the files handed off would work on a
tester.

What changed
------------

The chain description now begins with a header that names its writer
(the chain script on the placed database), and each chain line gives the
scan-in and scan-out ports with the pad instance and pin that carry them
(``u_pad_scan_in5/pad``). Pad numbers are left to the pinout. The scan
and BIST simulations read both files from ``build/handoff/``, the same
copies that ``make handoff`` hands off.

The scan bench takes every chain's group, ports and pads from the file.
It drives each ``scan_in`` pin to a random value 5 ns after its group's
edge and to the next bit 15 ns after it, which is inside the tester's
5 to 20 ns window, and checks at every edge that each chain's pads carry
its ports. Capture now runs at the capture period of 40 ns. The BIST
bench plays each step's gap and word from the BIST file and compares
every answer with the file's. ``+failing_srams=MASK`` turns the answers
to the reads of ``BIST`` and ``BIST_RESULT`` into the failed ones that
"BIST on the tester" gives (0x000900000006, and the mask).

Our own checks now stand as ``[[fault]]`` entries in the sign-off
configuration. The broken-chain run replaces the ``scan-broken`` make
target, which has left the sign-off scripts. ``bist-fault`` stays,
because it shows the failed answers themselves.

The runs
--------

``make scan bist xcheck SCAN_NETLIST=build/pnr/morioka_irt.routed.v
BIST_NETLIST=build/pnr/morioka_irt.routed.v`` at commit b96aee5 passed in
32 s (scan 23 s with the digests and the constants, BIST 8 s, the
four-state check 1 s):

.. code-block:: text

   199448 scan_out bits compared, 0 mismatches, 0 slot errors, 0 edges with an SRAM enabled, 0 pad errors
   SCAN PASS
   step 5: ring_in 000a00000000, ring_out 000900000002, expected 000900000002 at 72381000
   step 6: ring_in 000000000000, ring_out 000a00000000, expected 000a00000000 at 77981000
   BIST PASS
   2000 samples of 22 outputs, 0 unknown
   XCHECK PASS

``make bist-fault BIST_NETLIST=build/pnr/morioka_irt.routed.v`` at the
same commit passed with the planted fault (step 5 answered 0x000900000006
and step 6 0x000A00000008, 9 s).

``signoff run signoff/morioka_irt.toml --only faults -j 2 --out
build/signoff/faults`` at commit b96aee5 passed in 80 s. Sign-off runs
each command once on a clean copy and once on the faulted one:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Printed
     - Time
   * - ``broken_scan_chain``
     - scan input of bit 728 of chain 5 tied low in the routed netlist
     - mismatches on 1 of 8 chains: 5 (8,866 mismatches)
     - 24 s
   * - ``chain_file_wrong_group``
     - chain 5 in group 3 in the chain description
     - mismatches on 1 of 8 chains: 5 (2,163 mismatches)
     - 24 s
   * - ``chain_file_wrong_pad``
     - chain 5 given the scan-in pad of chain 4
     - pad errors on 1 of 8 chains: 5 (17,413 pad errors)
     - 24 s
   * - ``stuck_sram_bit``
     - bit 5 of word 17 stuck at 1 in the descriptor SRAM's model
     - step 5: ring_out 000900000006, expected 000900000002
     - 9 s
   * - ``sync_out_without_reset``
     - the reset of ``sync_out`` removed from the RTL
     - sync_out is x at 53000, rst_n 0
     - 1 s

The times run from planting to the end of the faulted command. The
four-state check keeps the synthesized netlist there (``make -o``), since
its RTL run fails first and synthesis of the patched RTL would add
nothing.

Run by hand with the simulator on the routed netlist, the scan bench also
failed when the chain description swapped the scan-in ports of chains 4
and 5 (8,734 mismatches on each, 34,826 pad errors), and the BIST bench
failed on a BIST file whose answer at step 5 was 0x000900000003 and on
the clean netlist with ``+failing_srams=008``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze run
     - Now
   * - scan bits compared, mismatches
     - 199,448, 0
     - 199,448, 0
   * - broken chain 5
     - 8,960 mismatches on chain 5 alone
     - 8,866 on chain 5 alone
   * - BIST, clean and planted
     - result 0x000 and 0x008
     - every answer of the sequence as the file gives it, and the failed
       ones
   * - shift power, ``make shift-power``
     - 29.8 mW
     - 29.96 mW
   * - full-load power, ``make shift-power``
     - 75.5 mW
     - 75.50 mW

``make shift-power`` at commit b96aee5 gave 29.96 mW, 0.16 mW more than
the freeze run, with the bench's new pin timing and random data. The
IR-drop run takes the worse of the two modes, which is still full load,
so it was not run again.

Not run
-------

The whole sign-off command, ``make ir-drop`` and ``make handoff`` were not
run. The simulations run with zero delay, so they show the order of the
edges and the windows against them. The times themselves are the tester
budgets of the shift and capture constraints, which this work did not
change.
