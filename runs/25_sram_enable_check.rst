SRAM enables in reset, checked at the macro pins
================================================

Release 1.2's mutant runs left one new survivor, mutant 19:
``u_core.u_buffer.u_bank4.u_collar.read`` without its reset. The flag
drives ``A_BIST_MEN`` of bank 4's SRAM (``read | sram_bist_write`` in the
collar), so without its reset that pin can stay high while the core is
in reset and ``A_BIST_EN`` is already low. The compare behind the flag is
reset, and no chip pin shows the difference. We now check the rule at
the pins of all twelve SRAMs: while the core reset is asserted,
``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` are low. The specification
did not say so plainly, so "Memories" in the specification now states
the rule and where ``u_reset_core`` releases the core reset (commit
1599d68).

The check
---------

``tb/sram_enable_check.sv`` has two small modules, both placed by
``bind``. ``core_reset_monitor`` is bound to the chip top and follows
the core reset from ``rst_n`` and ``clk_core`` as the synchronizer does:
asserted when ``rst_n`` falls, released at the second rising edge after
it rises. ``sram_enable_check`` is bound to each of the three macro
modules, so it sits at all twelve macro instances in the RTL, in the
mutant flow's netlist and in the synthesized and routed netlists alike,
and it reads only the macro's own pins. Each level is judged 1 ps after
it changes, once the time step has settled. This catches a pin that the
reset raises at a clock edge and also one that ``rst_n`` leaves high
until the next edge. Our first form sampled the pins at falling clock
edges and missed that second case. Nothing is judged before ``rst_n``
has been seen low at a rising edge or has fallen, because gatesim starts
from random states. At the end of each run the monitor fails the run
unless all twelve macros were judged.

The chip bench can't carry the check. With the file in the bench files
of ``design.json``, sign-off's design check failed::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/sram_enable_check.sv:65 bind morioka_irt, tb/sram_enable_check.sv:71 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...

A bind into the bench's own top (``morioka_irt_tb``) is refused in the
same way. The check therefore runs as an ``[[extra_bench]]`` in
``signoff/morioka_irt.toml``. It uses the same chip bench with the check
file added and runs it once, with ``+test=bist`` (commits d2f6d6f and
b962dbb). Sign-off counts an extra bench for coverage and mutants while
we work, but not at a release, and gatesim runs only the chip bench.

Mutant 19
---------

In sign-off's mutant flow every register starts at 1
(``+verilator+rand+reset+1``) and ``rst_n`` is low from time 0. The
first rising edge of ``clk_core`` clears the reset synchronizer, and the
core reset then clears every collar flag except the mutant's, which
loads the sequencer's ``bist_read`` before that is cleared. For one
clock cycle bank 4 then has ``A_BIST_MEN`` high with ``A_BIST_EN`` low.
In sign-off's run ``mut_final`` at b962dbb the extra bench catches the
mutant this way::

   19,all,caught,morioka_irt_tb.test=bist,rtl/bist_collar.sv:35: u_core.u_buffer.u_bank4.u_collar.read is never reset
   [4000] %Error: sram_enable_check.sv:56: Assertion failed in morioka_irt_tb.dut.u_core.u_buffer.u_bank4.u_sram.u_macro.u_sram_enable_check: SRAM enabled in reset at ...: A_MEN 0, A_BIST_EN 0, A_BIST_MEN 1

We also made the mutant by hand in a copy of the RTL outside the
repository. There, bank 4 gets its own collar module whose ``read`` is
loaded in an ``always_ff`` with no reset. The benches were built with
Verilator as sign-off builds them. The RTL's own assertions were left
out (``--no-assert``) because sign-off's mutant flow reads the RTL
without them. Results of the bist run, with the final form of the check:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Start
     - Result
   * - mutant 19 by hand
     - chip bench alone
     - all ones
     - BENCH PASS
   * - mutant 19 by hand
     - chip bench and check
     - all ones
     - ``[4000] %Error: sram_enable_check.sv:56: ... u_bank4.u_sram.u_macro.u_sram_enable_check: A_MEN 0, A_BIST_EN 0, A_BIST_MEN 1``
   * - mutant 19 by hand
     - chip bench and check
     - random, seeds 1, 2, 3
     - fails on seeds 1 and 3 as above, passes on seed 2
   * - unchanged
     - chip bench and check
     - all ones, random seeds 1, 2, 3
     - BENCH PASS
   * - unchanged, assertions in
     - chip bench and check, all twelve runs
     - zeros, as the chip bench runs
     - BENCH PASS

With seed 2 the random start leaves nothing for the mutant to change.
With the assertions in, the RTL fails from all ones and from random
starts before the reset has acted, with or without the mutant. The
failing assertions are ``lookup.sv:426`` (``one_flight``) and
``buffer_freelist.sv:183`` (``alloc_available``) at 4 ns. Sign-off never
runs the RTL from such starts, and we left those assertions as they are.

Netlists
--------

``signoff run signoff/morioka_irt.toml --only design,bench,gatesim -j 4
--out build/signoff/gates`` at b962dbb passed all 24 items: the twelve
runs on the synthesized netlist and on the routed one, each from three
random starts and from all ones. Both netlists come from this worktree's
own build of b003464's RTL and flow (synthesis, then the flow to the ECO
by ``make build/pnr/final.def``), which our commits do not change. That
run covers only the chip bench. We then built the extra bench on
sign-off's flattened copies of the two netlists and ran it ourselves,
from all ones and from random seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Netlist
     - bist run
     - resets run
   * - synthesized
     - BENCH PASS from all four starts, 3.2 to 3.8 s
     - BENCH PASS from all four starts, 13.7 to 19.6 s
   * - routed
     - BENCH PASS from all four starts, 4.9 to 5.0 s
     - BENCH PASS from all four starts, 22.2 to 24.7 s

The resets run adds a chip reset in mid-traffic. Each run judged all
twelve macros. We also made the same mutation in the synthesized
netlist, with the flag's flop stripped of its reset. That copy passes,
because the netlist simulation applies every asynchronous reset at power
on. The sequencer's ``bist_read`` is then already clear at the first
edge, and the flag differs only before that edge, where nothing is
judged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
     - Lines
     - Branches
   * - release 1.2 (run record "Release 1.2")
     - 26 of 30
     - 19 of 20
     - 97.5%
     - 96.2%
   * - ``mut_base``, b003464, before the check
     - 26 of 30
     - 19 of 20
     -
     -
   * - ``mut_check``, check bound from the chip bench (refused by the
       design check)
     - 27 of 30
     - 19 of 20
     -
     -
   * - ``mut_extra`` and ``cov``, check as an extra bench (d2f6d6f)
     - 27 of 30 (26 by the chip bench alone)
     - 19 of 20
     - 97.53% (2,365 of 2,425)
     - 96.22% (839 of 872)
   * - ``mut_final``, b962dbb
     - 27 of 30 (26 by the chip bench alone)
     - 19 of 20
     -
     -

The mutant runs were ``signoff run signoff/morioka_irt.toml --only
lock,design,bench,mutants -j 4 --out build/signoff/NAME``, and coverage
was ``--only design,bench,coverage -j 4 --out build/signoff/cov``. The
survivors are now 2, 22 and 30 over all modules and 99 in control logic,
as in the run record "Mutant runs of the chip bench". Coverage does not
move, because the extra bench repeats a run of the chip bench and the
check is outside the RTL.

Sign-off's ``rtl_simulation_s`` for the chip bench's twelve runs moved
with the load on the machine, which other engineers' jobs shared: 29.8 s
in ``gates``, 36.2 s in ``mut_base`` before any change, and 41.3 to
44.5 s in the later runs, where sign-off noted "the runs took 44 s in
all; over 40 s makes gatesim and mutants slow". None of our files is in
the chip bench, so the load alone takes it over 40 s. The extra bench
adds one run of 1.4 to 1.5 s. With the twelve checkers bound from the
chip bench (``mut_check``) the chip bench took 36.9 s, at about the same
load as ``mut_base``.

Not checked
-----------

- No run of the chip bench resets the chip during BIST, where a read
  flag without its reset would leave ``A_BIST_MEN`` high from ``rst_n``
  falling to the next clock edge. The level form of the check would
  judge that interval, but no run makes it.
- ``test_mode`` is low in every run, so the wrappers' forcing in test
  mode is not judged here. The scan simulations cover test mode.
- A release run does not count the extra bench, so a release figure will
  still list mutant 19 as a survivor unless its proof finishes.
