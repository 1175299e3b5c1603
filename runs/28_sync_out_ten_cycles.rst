sync_out stretched to ten core cycles
=====================================

Release 2.1 makes the ``sync_out`` pulse ten core cycles long instead of
eight. It is a metal-only change on release 2.0's routed chip, so the
logic adds one flop, ``sync_extend`` in ``schedule``, and changes no
other register. Release 2.0's RTL, bench and model stay as they are. The
change and its bench change are patches in ``eco/``, which ``make
eco-source`` applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/eco/src``. The same target writes ``build/eco/design.json``,
which names the copy's files, and ``signoff/morioka_irt_eco.toml``
judges the copy. This record covers the function: the patches, the
synthesis of the copy, and bench, coverage and mutants on it.

The change
----------

``eco/schedule_sync_ten_cycles.patch`` adds ``sync_extend`` beside
``sync_remaining``. A cycle start (``wrap``) sets ``sync_out``, loads
``sync_remaining`` with 7 and sets ``sync_extend``. When the count has
run out with ``sync_extend`` still set, the counter is loaded with 1 once
more and ``sync_extend`` is cleared. ``sync_out`` falls only when both
are clear. The rise keeps its edge, so the pulse still starts at the
wrap edge as in release 2.0 and only its fall moves, by two cycles.

.. list-table::
   :header-rows: 1

   * - Edge after the wrap
     - ``sync_out``
     - ``sync_remaining``
     - ``sync_extend``
   * - 0 (the wrap)
     - 1
     - 7
     - 1
   * - 1 to 7
     - 1
     - 6 down to 0
     - 1
   * - 8
     - 1
     - 1
     - 0
   * - 9
     - 1
     - 0
     - 0
   * - 10
     - 0
     - 0
     - 0

A cycle start while the pulse is high loads 7 and sets ``sync_extend``
again, so the pulse then ends ten cycles after the later start and two
pulses merge. The timer wraps every ``CYCLE_LENGTH`` cycles, so 11 is
the shortest length at which the pulses stay apart, with one cycle low
between them. At 10 or less ``sync_out`` stays high. Both lengths are far
below the interface's minimum of 1,000, so a chip in use never merges
pulses. We first checked the table and both rules on the new block alone
in the simulator, outside the repository, with a wrap every 20, 12, 11,
10 and 9 cycles. The levels after each edge were ten high and ten low at
20, ten high and two low at 12, ten high and one low at 11, and high
throughout at 10 and 9. The chip bench then checks the same rules at
the pins (below).

The reference model has no ``sync_out`` and predicts frames only, so it
needs no change and ``eco/`` has no model patch.

The bench
---------

``eco/bench_sync_ten_cycles.patch`` changes the chip testbench and its
runs as follows.

.. list-table::
   :header-rows: 1

   * - Lines
     - Change
     - Why
   * - ``morioka_irt_tb.sv``, declarations beside ``sync_rises``
     - ``sync_width_min``, ``sync_width_paused`` and ``sync_pauses``
     - the shortest width seen, and a pause of the width check
   * - comment above ``match_sync``
     - "eight core cycles" becomes "ten core cycles"
     - the pulse is ten cycles
   * - ``sync_monitor``
     - the width is judged from 9.5 to 10.5 core periods (7.5 to 8.5
       before), and kept as the shortest if smaller. A pulse is not
       judged if a pause began during it or lasts to its end
     - the new width, the figure, and the merged pulse at a
       ``CYCLE_LENGTH`` of 10, whose width is the length of the stretch
   * - start of the run
     - the three new variables are cleared
     - the figure is taken over the whole run
   * - end of the run
     - ``FIGURE sync_out_cycles N``, the shortest judged width rounded to
       whole cycles, in every run that saw a pulse
     - sign-off's goal ``bench_sync_out_cycles`` of at least 10, taken
       from the workload run
   * - ``morioka_irt_tests.svh``, ``test_cycle``
     - calls ``short_cycles`` after the last ``CYCLE_NUMBER`` check and
       before the statistics; its comment names the new case
     - the new logic's cases, inside the existing cycle run, since the
       bench already has the twelve runs that sign-off allows
   * - new ``sample_sync``
     - ``sync_out`` at each falling core edge
     - exact levels, half a cycle from the edge that sets them
   * - new ``short_cycles``
     - the cases below
     - the merge rule and the shortest cycle

``short_cycles`` stops the bench's prediction of cycle starts
(``tracking``), since the bench predicts them only at the lengths that
the interface allows. It writes ``CYCLE_LENGTH`` 11 and, 400 ns after
the write, samples 60 cycles. From the first rise, four pulses must each
be exactly ten samples high and one low. The width check stays on here
and passes on each of these pulses. The bench then pauses the width
check and writes 10. From 400 ns after that write, 50 samples (five
cycle starts) must all be high. It then writes the run's length back
(4,000). The restored cycle runs its full length from the last start of
the stretch, so the first rise after it dates that start exactly. The
fall must come ten cycles after it (within a quarter cycle), and the
starts from the last rise before the stretch up to it must be whole
multiples of ten cycles, at least five of them. The bench numbers its
cycles from the rises of ``sync_out``, so those hidden starts are added to
the rises before ``align_cycles`` realigns the bench. The
``CYCLE_NUMBER`` read that follows then checks the count against the
chip. Every other check of the run stays as it was. No frames are
offered during the short cycles and no pulse arrives on
``cycle_start_in``, so the window, timeout and ignored-pulse checks have
nothing to judge there. The statistics are read at the end as before.

In the run at 5a62595 the stretch at 10 covered 74 starts::

   [728028.8 ns] CYCLE_LENGTH 10: sync_out high from 692478.8 ns through 74 more starts, fell 10.0 cycles after the last

The cycle run went from 743 to 871 us of simulated time. All twelve runs
took 41 s in all, against release 2.0's 40 s, and sign-off notes that
more than 40 s slows gatesim and mutants.

Synthesis
---------

``make eco-synth`` runs the release's synthesis script with the same
THREADS (12) and constraints on the copy's RTL, into
``build/eco/synth/morioka_irt.v``. It took about two minutes. Against
release 2.0's netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 copy
     - Release 2.0
   * - cells
     - 53,653
     - 54,049
   * - registers
     - 10,784
     - 10,783
   * - registers of ``u_core.u_schedule``
     - 875
     - 874
   * - buffers and inverters
     - 10,731
     - 11,894
   * - standard cell area
     - 915,443 um2
     - 918,601 um2
   * - clock miss estimated by synthesis at 6.0 ns
     - 0.11 ns
     - 0.11 ns

The one register more is ``u_core.u_schedule.sync_extend``, which is
kept by name (``sync_extend$_DFFE_PP0P_``, a ``sg13g2_dfrbpq_1``). The
other differences are in buffering, which synthesis chose afresh. The
routed chip takes the change from its spare cells, so this netlist serves
the checks that read a synthesized netlist.

Runs
----

Every run was made from the worktree at the commit given, with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - release 2.0 bench on the patched RTL, ``signoff run`` on the ECO
       configuration before the bench patch existed
     - 5d7251e
     - bench 0 of 12 runs, each with ``sync_out high for 10.0 core
       cycles``
   * - patched bench on release 2.0's RTL (a configuration in the build
       folder naming ``rtl/`` and the copy's bench)
     - 5a62595
     - bench 0 of 12 runs, each with ``sync_out high for 8.0 core
       cycles``. The cycle run also fails each new case, among them
       ``sync_out 0 in cycle 8 of a pulse at CYCLE_LENGTH 11``, and
       prints ``FIGURE sync_out_cycles 8``
   * - ``make eco-bench``
     - 5a62595
     - design, bench (12 of 12 runs) and mutants pass; lock N/A, since
       the worktree has no locked copy to compare
   * - ``make eco-coverage``
     - 5a62595
     - design, bench and coverage pass
   * - ``signoff run signoff/morioka_irt_eco.toml --only
       design,bench,mutants --seed N``
     - 5a62595
     - mutants on seeds 1 to 4, below

``make eco-bench`` took 9 minutes (bench 80 s, mutants 545 s), so the
``ci`` target now runs it after its other checks.

Figures beside release 2.0's, counted the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 copy
     - Release 2.0
   * - bench: decisions, window latency (7.5, 6.0, 8.0 ns)
     - 4, 1; 4, 1; 4, 1
     - the same
   * - bench: smallest non-IRT margin at 6.0 and 8.0 ns
     - 402 and 107 ns
     - the same
   * - ``bench_sync_out_cycles`` (shortest width)
     - 10, and 10 in each of the twelve runs
     - no such figure; every pulse was held to 8 cycles
   * - line coverage
     - 97.5% (2,370 of 2,430)
     - 97.5% (2,365 of 2,425)
   * - branch coverage
     - 96.2% (840 of 873)
     - 96.2% (839 of 872)
   * - mutants, development run with the extra bench
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
   * - mutants, chip bench alone as at a release
     - 26 of 30 (86.7%) and 19 of 20 (95.0%)
     - 26 of 30 and 19 of 20

The five new lines and the one new branch are all covered. The default
draw of mutants is release 2.0's, mutant for mutant: only the line
numbers in ``schedule.sv`` moved, by six. The survivors are the same
(2, 22 and 30 over all modules, 99 in control logic), and mutant 19 is
caught by the extra bench alone, as in release 2.0. None of the default
draw lies on the new lines.

Mutants on the new lines
------------------------

None of the default draw lies on the new lines, so we ran the mutant
check with other draws, ``--seed 1`` to ``--seed 4``, each a whole mutant
run of 12 to 13 minutes here. None of these drew a mutant on the new
lines (``schedule.sv`` lines 280 to 294 of the copy) either. The counts
include the extra bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Over all modules
     - Control logic
     - Mutants in ``schedule``, none on the new lines
   * - ``--seed 1``
     - 24 of 30
     - 13 of 20
     - 2, both caught
   * - ``--seed 2``
     - 22 of 30
     - 15 of 20
     - 3, all caught
   * - ``--seed 3``
     - 23 of 30
     - 16 of 20
     - 5, survivor 99 (``place`` stuck at 0 towards ``walk_floor``)
   * - ``--seed 4``
     - 20 of 30
     - 17 of 20
     - 4, survivor 111 (``walk_stale`` stuck at 0 towards ``a_start``)

These draws also fail the bar over all modules, and seed 1 the bar in
control logic as well. Their survivors lie in logic that the change
does not touch: mostly the engine, the ports, the buffer, the clock and
reset logic and the ring, and twice the schedule's walk. Release 2.0's
RTL was not run with these seeds, so we have no comparison for them.

We therefore also made the new lines' mutants by hand, each in its own
copy of the patched RTL in the build folder. Sign-off's bench check ran
the workload and cycle runs on each, from a configuration that names the
mutated copy and those two runs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``sync_extend <= 1'b0`` at the wrap
     - both runs fail, ``sync_out high for 8.0 core cycles``
   * - reload ``3'd0`` in place of ``3'd1``
     - both fail, 9.0 cycles
   * - reload ``3'd3`` in place of ``3'd1``
     - both fail, 12.0 cycles
   * - ``else if (!sync_extend)``
     - both fail, 8.0 cycles
   * - ``sync_extend <= 1'b1`` in the reload branch
     - both fail: ``sync_out`` never falls and the watchdog ends each run
       at 4,000 us
   * - ``sync_extend`` without its reset
     - both pass

The last one changes no output. If ``sync_extend`` is left high by a
reset, the counter reloads 1 once and counts down while ``sync_out``
stays low, and the next cycle start sets all three registers as usual.
No pin shows the difference.

Open
----

- Gatesim, the rest of sign-off and the netlist simulations were not
  run on the copy here. The routed ECO is judged with its own layout.
- The lock check was not applicable in the worktree, which has no
  locked copy beside it.
- No draw put a mutant on the new lines. They are covered by the hand
  mutants above, which sign-off does not count.
- The other draws fail the bar over all modules, in unchanged logic.
- The bench's runs take 41 s together, one more than release 2.0's, and
  over the 40 s that sign-off asks for.
