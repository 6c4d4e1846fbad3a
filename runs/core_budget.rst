Core-side hold budget
=====================

The port is signed off alone, with a minimum delay at each input counted from its own mean clock
arrival at its registers. Until release 1.0 every input took a minimum of 0, the ``core_*`` inputs too,
although the top launches each of them from its own registers. This record measures what the top
delivers at the ``core_*`` pins, derives the budget that the port now takes from it, and judges the
rebuilt layouts against release 1.0.

Measurement on the release 1.0 layout
-------------------------------------

Run on the layouts, sign-off netlists and parasitics of the release run of commit 3c91ca7, with the own
checks of this commit: ``make own-census own-flat-sessions``. The census traces each hold buffer's
cone through combinational cells to registers, ports and block pins (``scripts/signoff/hold_classes.tcl``),
and the flat sessions time both levels together at each mode and corner (``scripts/signoff/flat_timing.tcl``).

Hold buffers of the port by the ports in their cones (``hold_ports.tsv``):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area um2
   * - boundary, ``core_*`` inputs
     - 1,185
     - 98.78
   * - boundary, ``ch_*`` inputs
     - 625
     - 54.69
   * - boundary, outputs
     - 0
     - 0
   * - scan (117 in all), of which 33 reach ``scan_in``
     - 117
     - 9.46
   * - all
     - 1,927
     - 162.9

No boundary buffer of the port reaches ``scan_in`` or an output: the 33 buffers behind ``scan_in``
feed scan inputs and count as scan. At the top, 807 buffers (47.24 um2) lie on paths from the ports'
``core_*`` outputs into the top's registers and 318 on the host inputs.

Earliest arrival at each copy's ``core_*`` inputs, less the copy's mean ``clk_core`` arrival at its
registers (midway between early and late, as the port's SDC counts it), with the 5% derates in. For the
earliest pin of each copy the figure splits into the launching register's clock against that mean
(early derate in), its clock-to-output, and the wires and cells to the pin. Figures in ps, func mode:

.. list-table::
   :header-rows: 1

   * - Copy
     - Earliest pin
     - FF
     - FF clock, clock-to-output, wires
     - SS
   * - ``u_port[0]``
     - ``core_req_valid``
     - 23.5
     - -22.7, 38.5, 7.7
     - 74.7
   * - ``u_port[1]``
     - ``core_req_mig``
     - 8.0
     - -39.7, 39.1, 8.5
     - 53.9
   * - ``u_port[2]``
     - ``core_req_attr[9]``
     - 21.7
     - -28.2, 37.7, 12.2
     - 68.2
   * - ``u_port[3]``
     - ``core_req_op[4]``
     - 37.0
     - -24.8, 38.2, 23.6
     - 94.9
   * - ``u_port[4]``
     - ``core_req_attr[9]``
     - 24.1
     - -23.6, 37.4, 10.3
     - 65.3
   * - ``u_port[5]``
     - ``core_req_valid``
     - 8.9
     - -37.4, 37.7, 8.6
     - 42.4
   * - ``u_port[6]``
     - ``core_req_valid``
     - 12.7
     - -34.8, 38.7, 8.8
     - 46.9
   * - ``u_port[7]``
     - ``core_req_valid``
     - 7.3
     - -38.5, 37.4, 8.5
     - 38.5

The minimum over the eight copies is 7.3 ps at FF (``u_port[7]``) and 38.5 ps at SS, and the copies'
earliest arrivals spread over 29.8 ps at FF and 56.5 ps at SS. Every earliest pin is launched by the
transport's last stage (``u_transport.stage5_*``), whose registers the tree clocks 22.7 to 39.7 ps
before the copies' mean at FF; about 17 ps of that is the early derate on some 340 ps of insertion.
Of the 3,024 pins, 3 arrive within 10 ps of the mean at FF, 95 within 20 ps, 315 within 30 ps and 601
within 40 ps; the ``core_wd_data`` pins, behind 663 of the port's buffers, arrive 30 ps or more after
it. In shift mode no ``core_*`` pin has an arrival, since both levels cut the functional pins there.

The ``core_*`` outputs arrive 20.4 to 27.1 ps after the mean at FF and 53.2 to 65.3 ps at SS. The port
has no hold buffer on an output path.

Budget
------

From that measurement the port's func SDC takes a minimum input delay of 30 ps at every ``core_*`` input
(Honolulu-TME plan, Core-side budget): the write data's earliest arrival over the copies, 34.8 ps at FF,
less 4.8 ps for the rebuilt top, with the other launchers (requests, write valids, read credits) clocked
two leaf buffers later by the top to join them. The port's views raise the ``core_*`` hold arcs to the
promise, so that the top's repair and sign-off keep it. The outputs keep a minimum output delay of 0.
The flat session reports the earliest arrival of each copy against the minimum delay that the port's
SDC gives each pin and fails where one is earlier (``budgets.txt``); ``make own-core-budget-bad`` gives
the port a promise of 60 ps, which the same layout must fail.

Trial builds
------------

Each trial rebuilt the port on the release 1.0 flow, from synthesis or, where only its input buffers
changed, from placement, and then the top on the port's new views; the last trial rebuilt the top
alone. Figures are sign-off's slack and electrical checks and the own census and flat sessions on
those layouts, not release figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port hold buffers
     - Port setup, hold
     - Top setup, hold
     - Flat earliest ``core_*`` at FF
   * - release 1.0
     - 1,927 (162.9 um2), 1,185 on ``core_*``
     - +20.5, +2.2 ps
     - +40.6, +2.8 ps
     - 7.3 ps
   * - 5 ps, nothing else
     - 1,787 (150.0 um2), 1,073 on ``core_*``
     - +19.9, +2.3 ps
     - +25.6, +12.1 ps
     - 7.2 ps
   * - 30 ps, launchers clocked later
     - 1,195 (96.7 um2), 507 on ``core_*``
     - +20.4, +0.6 ps; 193 inputs without a buffer
     - +34.9, +8.5 ps
     - 6.0 ps, at ``u_port[0]`` write data
   * - 30 ps, every input buffered, launchers later, views with the floor
     - 575 (45.2 um2), none on ``core_*``
     - +25.7, +7.5 ps
     - +28.5, +11.4 ps
     - 30.2 ps
   * - the same, top repaired with 30 ps of setup in hand
     - the same port
     - the same
     - +55.8, +12.0 ps
     - 32.8 ps

The 5 ps figure that the measurement alone gives recovered 140 buffers a port. At 30 ps the port lost
most of its ``core_*`` buffers, but its registered inputs, which hold repair had always buffered, were
left with no buffer at their pins, which sign-off's electrical check fails, and its worst hold (+0.6 ps
at SS) sat on the registered input ``core_req_attr[3]``. With a buffer at every input the port kept +7.5 ps.
Without the floor in the views the rebuilt top met its views but launched the write data of
``u_port[0]`` 6.0 ps after the port's mean, since its tree differs from build to build; with the floor
its hold repair put 1,001 buffers (59.1 um2) on paths into the ports' ``core_*`` inputs, and every copy's
earliest arrival lay 30.2 ps or more after its mean. Before and after gives the release run's figures.

In the rebuilt tops before the last row the worst setup path was a host input into
``u_front_end.head_set``, whose registers the tree clocks some 74 ps before the mean that the host
budget counts from, with two delay cells of hold repair on it (75 ps) where release 1.0 had one of
66 ps: +25.6 and +28.5 ps of setup against +40.6 ps. Repaired with 30 ps of setup in hand
(``SETUP_SLACK_MARGIN``), the same top kept +55.8 ps, the flat sessions +36.3 ps at SS, and its hold
cells fell from 4,141 to 3,998.

The top's power at SS on the workload without its macros (the SRAMs and the ports) was 21.97 mW in the
row before the last, against 22.70 mW in release 1.0 (sign-off's power check; the clock's share rose from 4.98 to 5.16 mW
with the 152 launch buffers, and the logic's fell with the hold cells), and the port's was 2.326 mW
against 2.348 mW.

Before and after
----------------

Release 1.0 is commit 3c91ca7 (runs signoff-port-7 and signoff-top-10); release 1.1 is commit 6bf3656,
built and signed off whole in a fresh clone by ``make signoff SIGNOFF_FLAGS=--record`` (runs
signoff-port-8 and signoff-top-11). Sign-off's figures, and the own checks of the same runs for the
hold buffers, the flat sessions and the trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - port hold buffers
     - 1,927, 162.9 um2 (1,185 on ``core_*`` inputs, 625 on ``ch_*``, 117 scan)
     - 575, 45.2 um2 (none on ``core_*``, 396 on ``ch_*``, 179 scan)
   * - port buffers at the pins (every input but the two mission clocks and the scan enable in 1.1)
     - 13
     - 657
   * - port cells, cell area
     - 12,057, 2,550.6 um2
     - 11,389, 2,499.3 um2
   * - port power at SS, workload
     - 2.348 mW
     - 2.326 mW
   * - port setup, hold
     - +20.5, +2.2 ps
     - +25.7, +7.5 ps
   * - top hold buffers
     - 4,030, 256.8 um2 (807 from the ports' ``core_*`` outputs, none into their inputs)
     - 3,998, 254.7 um2 (62 from the outputs, 898 into the inputs)
   * - top cells, cell area
     - 69,735, 9,347.5 um2
     - 68,409, 9,091.0 um2 (with 152 launch buffers on the clock)
   * - top power at SS, workload: the top's cells, the whole block
     - 22.70 mW, 195.50 mW
     - 21.90 mW, 194.55 mW (the clock's share 4.98 and 5.15 mW)
   * - top setup, hold
     - +40.6, +2.8 ps
     - +55.8, +12.0 ps
   * - flat setup (func SS), hold (func FF)
     - +37.0, +2.3 ps
     - +36.3, +7.5 ps
   * - block hold-buffer area, 8 ports and the top
     - 1,560.0 um2
     - 616.3 um2
   * - earliest ``core_*`` arrival at FF, any copy, against its mean
     - 7.3 ps (promise 0)
     - 32.8 ps (promise 30)
   * - port at global route: hold repair at the tree and there, setup, overflow
     - 1,751 + 176 buffers, +10.9 ps, 6
     - 374 + 201 buffers, +17.2 ps, 4
   * - top global route, final overflow
     - 509
     - 359
   * - ``clk_core`` insertion and skew, every core flop, SS and FF
     - 557.3 and 51.4 ps, 380.5 and 44.5 ps
     - 548.4 and 63.7 ps, 365.6 and 44.9 ps
   * - static IR drop, port and top
     - 0.17%, 1.42%
     - 0.22%, 1.21%

The targets: the port's hold buffers fell by 1,352, more than the 1,185 that served its ``core_*``
inputs, though 644 more buffers now stand at its pins, and its cell area fell by 51.3 um2; the
block's hold-buffer area fell from 1,560.0 to 616.3 um2; power at SS fell at both levels; setup rose
at each level, and flat setup moved by 0.7 ps; hold rose at each level and flat.

The top took back 898 hold buffers (53.1 um2) on paths into the ports' ``core_*`` inputs, against 941.6
um2 that the eight ports gave up. Traced through their cones, 242 of them pad ``u_port[0]``'s write data,
whose launching registers in the swap engine's write stage keep their clock, and the tree launches
them for that copy earlier than the promise; most of the rest pad request fields (address, attributes,
unit, tag) of ports 1, 2 and 4 to 7 whose wires from the transport's last stage are short, so that the
two leaf buffers (about 28 ps at FF) do not take them past 30 ps. The 807 buffers on paths from the
ports' outputs fell to 62; those paths were not traced.

The port's slow view now gives ``clk_core`` a minimum period of 793.5 ps (940.996 ps in release 1.0),
and the top's minimum-period item passes by 147.5 ps (Honolulu-TME integration notes, The port view's
minimum period).
