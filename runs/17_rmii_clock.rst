RMII clock trees and inputs, release 1.0 and 1.1
================================================

Release 1.1 moves each port's logic beside its pads: ports 1 and 2 to the
west end of the middle band, ports 3 and 4 to the east end. This record
keeps the ``clk_rmii`` figures of the release 1.0 layout, so that the new
layout can be held against them tree by tree and pin by pin.

``clk_rmii`` leaves its pad, passes the test mux ``u_mux_rmii`` and then
feeds four group gates in ``u_clock_control``. Port n's RMII side runs on
``u_gate_rmii``\ (n-1), whose output is ``clk_rmii_group[n-1]``. The four
reset synchronizers ``u_reset_rmii1`` to ``u_reset_rmii4`` are clocked
from the mux output directly, ahead of the gates, and each releases the
RMII registers of its own port.

Measurement
-----------

The figures come from ``make rmii-paths`` at commit 06b72e1, run on a
copy of the release 1.0 build (release commit 41ff836). The script times
the routed database with its extracted SPEF in every mode at the slow,
typical and fast corners. Besides its table of pad
to register paths, it now prints the two tables below. It stops with an
error where it finds no register on a group gate, a register of another
port on it, no reset synchronizer, or a path that it cannot time.

A clock arrival is the late rising arrival of ``clk_rmii`` at a clock pin,
with the 5% late derate, at the slow corner in func mode. The registers of
a tree are the edge-triggered ``clk_rmii`` registers whose clock net
leads back to that group gate. The synchronizer's arrival is that of its
second stage, which starts the recovery and removal paths.

Release 1.0
-----------

Group trees and reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals and the synchronizer's lead on the mean are in ns. Recovery and
removal are the worst slacks of the synchronizer's paths to the clear
pins of the registers that it releases, in func mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - Mean
     - Earliest
     - Latest
     - Synchronizer
     - Synchronizer less mean
     - Released
     - Recovery slow / fast
     - Removal slow / fast
   * - 1
     - 184
     - 1.561
     - 1.556
     - 1.567
     - 0.848
     - -0.713
     - 184
     - 17.515 / 18.869
     - 0.538 / 0.171
   * - 2
     - 184
     - 1.746
     - 1.725
     - 1.751
     - 0.848
     - -0.898
     - 184
     - 16.826 / 18.604
     - 0.642 / 0.190
   * - 3
     - 184
     - 1.765
     - 1.744
     - 1.768
     - 0.848
     - -0.917
     - 184
     - 16.703 / 18.553
     - 0.742 / 0.239
   * - 4
     - 184
     - 1.692
     - 1.678
     - 1.698
     - 0.847
     - -0.845
     - 184
     - 16.819 / 18.598
     - 0.656 / 0.202

Each tree is tight (at most 26 ps from earliest to latest), and port 1's
is about 0.13 to 0.20 ns shorter than the others. The synchronizers sit
near the mux and see the clock 0.71 to 0.92 ns before their registers.
That lead costs removal slack, which is 0.17 to 0.24 ns at the fast
corner, and buys recovery slack, of which there is plenty against the
20 ns period.

Cells behind the RMII inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell between the input pad cell's output and the receive register,
on the worst hold path in func mode at the slow corner, with its cell
delay on that path in ns. Delay cells are those that hold repair put in
(``hold*``) or ``sg13g2_dlygate*`` masters. The others are repair's
buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Pin
     - Cells (delay)
     - Delay cells
   * - ``port1_rxd[0]``
     - ``rebuffer385`` ``sg13g2_buf_1`` (0.660)
     - 0
   * - ``port1_rxd[1]``
     - ``rebuffer386`` ``sg13g2_buf_1`` (0.381)
     - 0
   * - ``port1_crs_dv``
     - ``_052338_`` ``sg13g2_inv_2`` (0.438)
     - 0
   * - ``port1_rx_er``
     - ``rebuffer387`` ``sg13g2_buf_2`` (0.490)
     - 0
   * - ``port2_rxd[0]``
     - ``hold16009`` ``sg13g2_buf_4`` (0.252)
     - 1
   * - ``port2_rxd[1]``
     - ``hold16007`` ``sg13g2_dlygate4sd2_1`` (0.343)
     - 1
   * - ``port2_crs_dv``
     - ``_052732_`` ``sg13g2_inv_1`` (0.380)
     - 0
   * - ``port2_rx_er``
     - ``hold16008`` ``sg13g2_dlygate4sd2_1`` (0.357)
     - 1
   * - ``port3_rxd[0]``
     - ``hold15935`` ``sg13g2_buf_1`` (0.122), ``hold16010``
       ``sg13g2_dlygate4sd3_1`` (0.533)
     - 2
   * - ``port3_rxd[1]``
     - ``hold16012`` ``sg13g2_dlygate4sd2_1`` (0.307), ``hold16001``
       ``sg13g2_buf_1`` (0.090)
     - 2
   * - ``port3_crs_dv``
     - ``_052740_`` ``sg13g2_inv_1`` (0.063), ``hold15936``
       ``sg13g2_buf_1`` (0.092), ``hold16011`` ``sg13g2_dlygate4sd3_1``
       (0.561)
     - 2
   * - ``port3_rx_er``
     - ``hold16002`` ``sg13g2_buf_1`` (0.144), ``hold16013``
       ``sg13g2_dlygate4sd2_1`` (0.271)
     - 2
   * - ``port4_rxd[0]``
     - ``hold16004`` ``sg13g2_dlygate4sd3_1`` (0.577)
     - 1
   * - ``port4_rxd[1]``
     - ``hold16003`` ``sg13g2_buf_1`` (0.119), ``hold16014``
       ``sg13g2_dlygate4sd2_1`` (0.265)
     - 2
   * - ``port4_crs_dv``
     - ``_053044_`` ``sg13g2_inv_1`` (0.069), ``hold16006``
       ``sg13g2_dlygate4sd2_1`` (0.305)
     - 1
   * - ``port4_rx_er``
     - ``hold16005`` ``sg13g2_dlygate4sd3_1`` (0.580)
     - 1

That makes 0 delay cells on port 1, 3 on port 2, 8 on port 3 and 5 on
port 4, 16 behind 11 of the 12 input pads of ports 2 to 4, as the
specification says.

The worst hold path through each delay cell, over the four modes and
three corners, and the slack that path would have without the cell's
own delay (ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Master
     - Mode, corner
     - Slack
     - Cell delay
     - Slack without
   * - ``port2_rxd[0]``
     - ``hold16009``
     - ``sg13g2_buf_4``
     - func, slow
     - 1.013
     - 0.252
     - 0.761
   * - ``port2_rxd[1]``
     - ``hold16007``
     - ``sg13g2_dlygate4sd2_1``
     - func, slow
     - 1.025
     - 0.343
     - 0.682
   * - ``port2_rx_er``
     - ``hold16008``
     - ``sg13g2_dlygate4sd2_1``
     - func, slow
     - 1.079
     - 0.357
     - 0.721
   * - ``port3_rxd[0]``
     - ``hold15935``
     - ``sg13g2_buf_1``
     - func, slow
     - 1.239
     - 0.122
     - 1.117
   * - ``port3_rxd[0]``
     - ``hold16010``
     - ``sg13g2_dlygate4sd3_1``
     - func, slow
     - 1.239
     - 0.533
     - 0.706
   * - ``port3_rxd[1]``
     - ``hold16012``
     - ``sg13g2_dlygate4sd2_1``
     - func, slow
     - 0.989
     - 0.307
     - 0.681
   * - ``port3_rxd[1]``
     - ``hold16001``
     - ``sg13g2_buf_1``
     - func, slow
     - 0.989
     - 0.090
     - 0.899
   * - ``port3_crs_dv``
     - ``hold15936``
     - ``sg13g2_buf_1``
     - func, slow
     - 1.272
     - 0.092
     - 1.179
   * - ``port3_crs_dv``
     - ``hold16011``
     - ``sg13g2_dlygate4sd3_1``
     - func, slow
     - 1.272
     - 0.561
     - 0.711
   * - ``port3_rx_er``
     - ``hold16002``
     - ``sg13g2_buf_1``
     - func, slow
     - 1.035
     - 0.144
     - 0.891
   * - ``port3_rx_er``
     - ``hold16013``
     - ``sg13g2_dlygate4sd2_1``
     - func, slow
     - 1.035
     - 0.271
     - 0.764
   * - ``port4_rxd[0]``
     - ``hold16004``
     - ``sg13g2_dlygate4sd3_1``
     - func, slow
     - 1.236
     - 0.577
     - 0.659
   * - ``port4_rxd[1]``
     - ``hold16003``
     - ``sg13g2_buf_1``
     - func, slow
     - 1.031
     - 0.119
     - 0.912
   * - ``port4_rxd[1]``
     - ``hold16014``
     - ``sg13g2_dlygate4sd2_1``
     - func, slow
     - 1.031
     - 0.265
     - 0.767
   * - ``port4_crs_dv``
     - ``hold16006``
     - ``sg13g2_dlygate4sd2_1``
     - func, slow
     - 1.012
     - 0.305
     - 0.707
   * - ``port4_rx_er``
     - ``hold16005``
     - ``sg13g2_dlygate4sd3_1``
     - func, slow
     - 1.249
     - 0.580
     - 0.670

The worst hold path through every delay cell is in func mode at the slow
corner (bist mode, with the same constraints, ties with it), and each
would still keep 0.66 to 1.18 ns without its cell. The slack without the
cell is a first-order figure, since taking a cell out also changes the
loads and slews around it.

Why the delay cells are there
-----------------------------

In func and bist mode the inputs have a 2 ns minimum input delay against
``clk_rmii`` at its pad. In capture mode they have 5 ns against
``clk_core``, which also reaches the RMII registers through the test mux,
and in shift mode they are bounded by a maximum delay alone, with no
hold check. None of these checks needed the cells.

The 16 cells are not in the repaired or routed databases and first appear
in the ECO stage's database, among the 127 buffers that the ECO's hold
repair added. Timed on the routed database with its own SPEF, just
before the ECO, every RMII input already met hold in every mode and
corner. The padded inputs had 0.60 to 0.86 ns at the slow corner in func
mode, 1.35 to 1.46 ns at the fast corner and at least 2.64 ns in capture
mode.

The ECO's repair was replayed on a copy of that database, in a session
of its own that wrote nothing back. It added the same 127 buffers,
``hold15888`` to ``hold16014``. In that replay, only 4 ends missed hold,
by at most 2 ps. When the repair was limited to ends that miss its
0.05 ns margin, it added no buffer at all, resized 2 cells instead and
by its own count ended at +0.053 ns. The delay cells are therefore extra
slack that the router's hold repair adds at ends that already meet the
margin. Every input below about
0.87 ns got cells and ended at 0.99 to 1.27 ns, while ``port2_crs_dv``
(1.18 ns) and port 1 (1.43 ns and up) got none. The replay was done by
hand and is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Pin
     - Hold slack before the ECO, func slow (ns)
     - Release 1.0, func slow (ns)
   * - ``port2_rxd[0]``
     - 0.865
     - 1.013
   * - ``port2_rxd[1]``
     - 0.741
     - 1.025
   * - ``port2_rx_er``
     - 0.800
     - 1.079
   * - ``port3_rxd[0]``
     - 0.603
     - 1.239
   * - ``port3_rxd[1]``
     - 0.627
     - 0.989
   * - ``port3_crs_dv``
     - 0.612
     - 1.272
   * - ``port3_rx_er``
     - 0.661
     - 1.035
   * - ``port4_rxd[0]``
     - 0.682
     - 1.236
   * - ``port4_rxd[1]``
     - 0.669
     - 1.031
   * - ``port4_crs_dv``
     - 0.714
     - 1.012
   * - ``port4_rx_er``
     - 0.691
     - 1.249

The specification's reason, that the inputs take delay cells where
their registers lie close to the pads, does not hold on this layout.
Ports 2 to 4 do have slightly later trees than port 1, which leaves them
less hold slack, but that slack was never short. The specification's
hold figures of about 1.0 ns slow and 1.5 ns fast are those of the padded
inputs.

Release 1.1
-----------

The layout of release 1.1 places each port's logic in a region at its end
of the middle band for the first placement, puts each group gate at the
centre of the registers that it clocks and the mux at the centre of the
four reset synchronizers, and lets the ECO repair hold only at ends under
its 0.15 ns margin. Its setup repair at global route changes only the
cells of the paths under its margin. The figures come from ``make
rmii-paths`` on the release 1.1 development build at commit d3e7adb. The
script has not changed since commit 06b72e1, and pointed at release 1.0's
routed database and SPEF it gave every release 1.0 figure above
unchanged.

Group trees and reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - Mean
     - Earliest
     - Latest
     - Synchronizer
     - Synchronizer less mean
     - Released
     - Recovery slow / fast
     - Removal slow / fast
   * - 1
     - 184
     - 1.766
     - 1.762
     - 1.771
     - 1.136
     - -0.630
     - 184
     - 17.210 / 18.731
     - 0.570 / 0.192
   * - 2
     - 184
     - 1.890
     - 1.885
     - 1.892
     - 1.136
     - -0.754
     - 184
     - 17.532 / 18.886
     - 0.566 / 0.167
   * - 3
     - 184
     - 1.860
     - 1.856
     - 1.865
     - 1.222
     - -0.638
     - 184
     - 17.688 / 18.935
     - 0.516 / 0.161
   * - 4
     - 184
     - 1.809
     - 1.803
     - 1.813
     - 1.222
     - -0.587
     - 184
     - 16.880 / 18.605
     - 1.016 / 0.360

The clock tree stage placed the group gates at their ports, at (646, 1,749)
and (628, 1,008) um for ports 1 and 2 and at (2,182, 1,745) and
(2,204, 1,048) um for ports 3 and 4, and the mux at (1,371, 1,594) um.
Each tree now spans at most 10 ps, and the four lie between 1.762 and
1.892 ns, against 1.556 to 1.768 ns before. Port 1's tree is still the
earliest, by 0.04 to 0.12 ns.

Each synchronizer joins its port's region for the first placement. The
four now lie in pairs on the inner side of the ports, those of ports 1 and
2 at x = 828 to 845 um and those of ports 3 and 4 at x = 1,884 to 1,900
um, all in the north half of the band, so port 2's sits beside port 1's,
about 420 um north of the centre of its own port. The two pairs see the
clock at 1.136 and 1.222 ns, 0.59 to 0.75 ns ahead of their registers'
mean, where release 1.0 had 0.71 to 0.92 ns. The RTL clocks them from the
ungated mux output, ahead of the group gates, so that they run in every
mode, and only delay cells in a clock branch could line them up with the
registers. We keep the lead. Its removal slack is 0.516 ns or more at
the slow corner and 0.161 ns or more at the fast corner. The record run's
sign-off of the same layout (``make signoff SIGNOFF_FLAGS=--record``)
gives 0.514 ns at the slow corner (``u_reset_rmii3`` to ``held_byte[1]``
of port 3's receiver) and 0.134 ns at the fast corner (``u_reset_rmii2``
to ``u_read_sync.q[2]`` of port 2's receive FIFO) in func mode.

Cells behind the RMII inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same measure as for release 1.0, with the input's hold slack in func
mode beside it (ns).

.. list-table::
   :header-rows: 1

   * - Pin
     - Cells (delay)
     - Delay cells
     - Hold slack slow / fast
   * - ``port1_rxd[0]``
     - none
     - 0
     - 0.58 / 1.33
   * - ``port1_rxd[1]``
     - none
     - 0
     - 0.60 / 1.33
   * - ``port1_crs_dv``
     - ``_052338_`` ``sg13g2_inv_1`` (0.106)
     - 0
     - 0.68 / 1.37
   * - ``port1_rx_er``
     - none
     - 0
     - 0.61 / 1.34
   * - ``port2_rxd[0]``
     - none
     - 0
     - 0.47 / 1.27
   * - ``port2_rxd[1]``
     - none
     - 0
     - 0.46 / 1.26
   * - ``port2_crs_dv``
     - ``_052732_`` ``sg13g2_inv_1`` (0.075)
     - 0
     - 0.52 / 1.29
   * - ``port2_rx_er``
     - none
     - 0
     - 0.48 / 1.27
   * - ``port3_rxd[0]``
     - none
     - 0
     - 0.47 / 1.28
   * - ``port3_rxd[1]``
     - none
     - 0
     - 0.48 / 1.28
   * - ``port3_crs_dv``
     - ``_052740_`` ``sg13g2_inv_1`` (0.068)
     - 0
     - 0.53 / 1.30
   * - ``port3_rx_er``
     - none
     - 0
     - 0.52 / 1.30
   * - ``port4_rxd[0]``
     - none
     - 0
     - 0.53 / 1.30
   * - ``port4_rxd[1]``
     - none
     - 0
     - 0.53 / 1.29
   * - ``port4_crs_dv``
     - ``_053044_`` ``sg13g2_inv_1`` (0.071)
     - 0
     - 0.58 / 1.32
   * - ``port4_rx_er``
     - none
     - 0
     - 0.57 / 1.31

The script counts 0 delay cells on every port, so its table of hold paths
through delay cells is empty. The only cell left on any input is the
inverter on ``crs_dv`` from synthesis. The repair buffers that port 1's
long wires needed are gone with the wires, which now run 189 to 451 um.
The ECO's repair reported 249 ends under its 0.15 ns margin, resized 75
cells and added 174 hold buffers, none of them on an RMII input. The
inputs keep 0.46 to 0.68 ns of hold slack at the slow corner and 1.26 to
1.37 ns at the fast corner. The record run's sign-off gives 0.325 ns at
the slow corner (``port2_rxd[1]``), which is also the worst hold end of
func mode there, and 1.201 ns at the fast corner. With its own extraction
it gives every input 0.10 to 0.14 ns less hold slack than the script at
the slow corner and 0.05 to 0.07 ns less at the fast corner.

Before and after
----------------

Slacks are the worst in func mode (ns), from ``make rmii-paths`` unless
the row says sign-off. Release 1.0's sign-off is the release run's whole
sign-off, and release 1.1's the record run's whole sign-off at commit
d3e7adb.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - port centres, ports 1 to 4 (um)
     - (1,671, 1,619), (1,620, 1,688), (1,948, 1,528), (1,815, 1,341)
     - (717, 1,549), (710, 1,185), (2,034, 1,534), (2,050, 1,200)
   * - input wire, pad cell to register (um)
     - 127 to 2,204
     - 189 to 451
   * - input link delay (ns)
     - 0.30 to 0.80
     - 0.00 to 0.15
   * - delay cells behind the inputs, ports 1 to 4
     - 0, 3, 8, 5
     - 0, 0, 0, 0
   * - input hold slack, slow / fast
     - 0.99 / 1.51
     - 0.46 / 1.26
   * - input hold slack, slow / fast, sign-off
     - 0.897 / 1.453
     - 0.325 / 1.201
   * - output setup slack
     - 2.95
     - 3.26
   * - ``clk_rmii`` at the registers, slow (ns)
     - 1.556 to 1.768
     - 1.762 to 1.892
   * - widest tree, earliest to latest (ps)
     - 26
     - 10
   * - synchronizers' arrival (ns)
     - 0.847 to 0.848
     - 1.136 to 1.222
   * - synchronizer's lead on its registers' mean (ns)
     - 0.713 to 0.917
     - 0.587 to 0.754
   * - recovery slack, slow / fast
     - 16.703 / 18.553
     - 16.880 / 18.605
   * - removal slack, slow / fast
     - 0.538 / 0.171
     - 0.516 / 0.161
   * - removal slack, slow / fast, sign-off
     - 0.504 / 0.136
     - 0.514 / 0.134
   * - ECO hold repair (its margin)
     - 4 ends reported, 127 buffers (0.05 ns)
     - 249 ends reported, 174 buffers, 75 cells resized (0.15 ns)

The port centres are those that the unit picture script (``make
units-picture``) prints, run on each release's routed DEF. The sign-off
rows of release 1.1 come from the func mode timing of the record run
(``sta.tsv`` of the slow and fast corners), whose sign-off passed.
