Sign-off configuration on the routed chip
=========================================

The whole sign-off run on the first routed layout failed three checks
whose cause was the configuration or the constraints rather than the
layout. We fixed them and ran each check again alone on the same layout
(``--only``, commit 6c3cad9).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Cause and fix
     - After
   * - crossings
     - fail: 46,037 crossings without an entry, and ``rst_n`` reaching the
       shift phase counter
     - entries for the Gray pointers, handshake toggles and ready levels
       (synchronizers), the ring answer and the FIFO words (qualified),
       the port reset into its RMII reset synchronizer, and the phase
       counter cleared from the pad, whose value the functional modes do
       not use
     - pass, 14 of 14
   * - electrical
     - fail, 25 of 37: 100 slew misses at each corner, all on the
       board-side nets of the pads
     - the constraints held every net to 1 ns, which also bound the pad
       nets with their 25 pF loads (3.8 ns edges); the design-wide limit
       is gone, since the SRAM and cell views hold their own pins, and
       the pads' board-side pins are listed as facing the board
     - pass, 37 of 37
   * - routing
     - fail: 55 signal ports on TopMetal2, above the Metal5 limit
     - the port shapes move from the bond pads' TopMetal2 to Metal5
       (run record "First routed layout")
     - pass, 6 of 6

Not run again here: DRC and LVS, which the whole run covers.
