The IR script's race on its extracted parasitics
================================================

A ``make signoff`` from a clean checkout of b38a530, with an empty build
folder, ended in SIGNOFF PASS with the routed netlist and SPEF of release
1.0, and every project script passed except ``make ir-drop``:

.. code-block:: text

   shift: the IR analysis did not run, see build/tests/power/ir/shift.log
   [ERROR STA-1670] build/pnr/figures.spef line 906624, syntax error

The release run of the record "Release 1.0" passed the same script on the
same layout.

Cause
-----

``tests/power/ir_drop.py`` runs the full-load and shift analyses side by
side, each in its own OpenROAD process on the same layout. Each one
extracts the routed wires and then writes the extraction out and reads it
back as SPEF (the proc ``parasitics`` of ``tests/figures/layout.tcl``),
and both used the same file, ``figures.spef`` beside the layout. Writing
the 79 MB (3,098,232 lines) took about 4 s and reading it back about 16 s,
as we saw by watching the processes' open files in a retry. When the later
run opens the file for writing while the earlier one is still reading it,
the file is cut short under the reader, which then stops at a syntax error
partway through. This happens when the two extractions end between about
4 and 20 s apart. In the two retries where we looked, they ended within a
second of each other, and the script passed.

To show the cause, we ran the two analyses of b38a530 by hand on the
release layout and started the shift run a few seconds after the
full-load run, while a retry of the fixed script ran beside them. Every
offset we tried gave the reported error in the earlier run, and the same
forcing on the fixed scripts gave none. Each of these runs was stopped
after 150 s, once both had read their parasitics:

.. list-table:: Two IR runs on one layout, the second started late (b38a530 and 100d639)
   :header-rows: 1

   * - Offset
     - b38a530, full load
     - b38a530, shift
     - 100d639, both modes
   * - 5 s
     - ``STA-1670 build/pnr/figures.spef line 607335, syntax error``
     - parasitics on every core driver
     - parasitics on every core driver
   * - 10 s
     - ``STA-1670 build/pnr/figures.spef line 1647740, syntax error``
     - parasitics on every core driver
     - parasitics on every core driver
   * - 15 s
     - ``STA-1670 build/pnr/figures.spef line 2436602, syntax error``
     - parasitics on every core driver
     - parasitics on every core driver

Two unforced retries of the b38a530 script (``ir_drop.py`` with its own
output folder) passed, with the figures below, and a third was stopped to
make room for the forced runs. The race never showed without forcing.

Fix
---

The proc ``parasitics`` now writes the extraction to the file that
``EXTRACTED_SPEF`` names and fails before extracting when it is not set
(commit 3f2d405). Each caller names a file in its own output folder:

.. list-table::
   :header-rows: 1

   * - Caller
     - Extracted SPEF
   * - ``make ir-drop``
     - ``build/tests/power/ir/func.spef`` and ``shift.spef``
   * - ``make shift-power``
     - ``build/tests/power/shift_power/full_load.spef`` and ``shift.spef``
   * - ``make figures FIGURE_SPEF=``
     - ``build/tests/figures/insertion-delay.spef`` and
       ``core-slew-MODE.spef``, one for each mode

The check that every core driver has parasitics is unchanged. Without
``EXTRACTED_SPEF`` the core slew script stopped with ``EXTRACTED_SPEF must
name the file for this run's extracted parasitics`` (exit 1). Commit
100d639 gives ``make shift-power`` the folder
``build/tests/power/shift_power``, because its ``shift.log`` was the
same file as the shift simulation's log, which it overwrote.

Scripts and faults checked
--------------------------

We read every script that ``make signoff`` runs and what they call, and
looked for paths written by two things that can run at once. ``make
signoff`` runs the scripts one after another, so the candidates are the
threads and background jobs inside a script, make's own parallel jobs
(``make -j``), and the sign-off command's faults. A trace of the file
calls of the first retry below (strace) showed ``make ir-drop`` writing
only inside ``build/tests/power/ir``, and the simulator wrote nothing
beyond its activity file in a small test.

.. list-table::
   :header-rows: 1

   * - Script
     - Runs at once
     - Shared file
   * - ``scan``
     - one simulation
     - none, it writes ``build/tests/scan/constants.txt`` and ``scan.log``
   * - ``bist``, ``bist-fault``
     - one simulation each
     - none, ``bist.log`` for one and ``stuck_256x32.v`` and ``fault.log`` for the other
   * - ``xcheck``
     - RTL, then netlist
     - none, ``rtl.log`` and then ``netlist.log``
   * - activities (before the scripts)
     - the two windowed workload runs, and with ``make -j`` the shift simulation too
     - none, they write ``from_start`` and ``from_end`` files
   * - ``shift-power``
     - two OpenROAD runs
     - yes, the same ``figures.spef`` as the IR script (fixed), and its
       ``shift.log`` was the shift simulation's log, though never at once (fixed)
   * - ``ir-drop``
     - two OpenROAD runs
     - yes, ``figures.spef`` (fixed), while the voltage, current, source and
       shape files carry the mode in their names
   * - ``figures``
     - four core slew runs, and all four targets with ``make -j``
     - none with a SPEF given, as ``make signoff`` gives one, but with
       ``FIGURE_SPEF=`` all of them wrote ``figures.spef`` (fixed)
   * - ``check-pinout``
     - one check
     - none, it only reads the built pinout
   * - ``check-pinout-swapped``
     - one check
     - none, it writes ``build/tests/pinout/swapped.log``

The faults run side by side, and sign-off runs each command a second time
on a clean copy. In the release run's fault logs, eleven of these twelve
runs started within 26 s of each other, and the IR fault started as soon
as its clean run had ended, five minutes later. Each run gets
its own copy of the project and of the build folder (``signoff help
project``), and every command and build step uses paths relative to the
copy, so no two faults can share a file.

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - Shared file
   * - ``swapped_pads``
     - ``make check-pinout``
     - none, the pinout is edited in its own copy
   * - ``broken_scan_chain``, ``chain_file_wrong_group``, ``chain_file_wrong_pad``
     - ``make scan``
     - none, three copies and a clean one, each with its own netlist and chain file
   * - ``stuck_sram_bit``
     - ``make bist``
     - none, the netlist is edited in its own copy
   * - ``sync_out_without_reset``
     - ``make xcheck``
     - none, the patched RTL is in its own copy
   * - ``open_supply_pad``
     - ``make ir-drop``
     - none between copies, but inside each copy the IR race above, in the
       fault's run and in its clean run (fixed with it)

Retries
-------

``make ir-drop -o build/pnr/final.def -o build/tests/power/shift.tcl -o
build/tests/power/workload.tcl SCAN_NETLIST=build/pnr/morioka_irt.routed.v
BIST_NETLIST=build/pnr/morioka_irt.routed.v
FIGURE_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef`` ran six
times at commit 100d639 on a copy of the release build, each time after
``build/tests/power/ir`` was removed. The ``-o`` options keep make from
running the simulations again, since the checkout's benches are newer than
the copied activities. In ``make signoff`` those activities are built just
before. A first attempt without the ``-o`` options began the shift simulation again and
was stopped. All six retries passed, and their printouts were byte for
byte the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Each of the six retries
   * - Result
     - pass
     - pass (exit 0), 262 to 323 s each
   * - VDD drop, full load and shift
     - not in its record
     - 3.76 mV and 1.85 mV
   * - VSS drop, full load and shift
     - not in its record
     - 3.10 mV and 1.29 mV
   * - VDD at 1.25 times full load
     - 0.392%
     - 4.70 mV, 0.392%
   * - VSS at 1.25 times full load
     - 0.323%
     - 3.88 mV, 0.323%
   * - Largest pad current, at 1.25 times
     - 22.20 mA
     - 22.20 mA (``u_pad_vdd_south0``)
   * - Largest pad current against the ring's limit
     - 7.30%
     - 7.30%

In the forced runs of 100d639 the two extractions differ only in their
date lines.

The other changed targets ran twice each at 100d639, each from a removed
output folder, with the same printout both times:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make shift-power -o build/pnr/final.def -o build/tests/power/shift.tcl -o build/tests/power/workload.tcl``
     - pass twice: 35.03 mW shift against 82.17 mW full load (core),
       as in the release run
   * - ``make figures -o build/pnr/final.def FIGURE_SPEF=``
     - pass twice, with the four core slew runs extracting side by side:
       insertion 3.066 ns, hold buffers 1.303%, utilization 55.941%, core
       transitions 1.271 ns data and 0.290 ns clocks
   * - ``make figures -o build/pnr/final.def
       FIGURE_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef``
     - pass twice, no SPEF written: insertion 3.179 ns, hold buffers
       1.303%, utilization 55.941%, core transitions 1.413 ns data and
       0.302 ns clocks, as in the release run

The figures with ``FIGURE_SPEF=`` come from the typical-corner extraction
and are not comparable with those of the release run, which used
sign-off's slow-corner SPEF.

Not run
-------

The whole ``make signoff`` and the sign-off command's ``faults`` group
were not run, so the fix was not seen inside the fault copies. The
scripts that did not change (scan, BIST, reset check, pinout) were not
run again.
