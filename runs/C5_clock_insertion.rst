C5: clock insertion on P14's placement
======================================

Run P14 (``82757d5``) reached the registers up to 376.0 ps after the
``clk`` pin with 70.5 ps of skew, by ``scripts/clock_report.tcl`` with
placement parasitics at SS, against the specification's 350 and 80 ps.
C5 changed the tree below the trunk and ran the clock tree stage again
on P14's cloned database (``4_2_clone.odb``, copied into this build
folder) on 4 threads. The trials ran the stage from a copy of P14's
database after the gate split, up to the end of the SRAM hanging and
without repair. The final run is the whole stage.

Cause
-----

The latest sink was ``u_dir.block[61]_reg/CLK`` at (81, 129) um, 206 um
from the pin, whose clock travels about 600 um through the centre of the
core. Its path, read on P14's database with the stage's M6/M7 estimate::

     4.8    4.8 ^ clk (in)
    22.9   27.6 ^ clkbuf_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
    51.2   78.9 ^ clkbuf_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
    67.4  146.3 ^ clkbuf_node_1/Y (BUFx24_ASAP7_75t_SL)
    64.3  210.6 ^ clkbuf_tap_1_3/Y (BUFx24_ASAP7_75t_SL)
    40.6  251.2 ^ clkbuf_0_clknet_tap_1_3/Y (BUFx16f_ASAP7_75t_SL)
    28.6  279.8 ^ clkbuf_2_0_0_clknet_tap_1_3/Y (BUFx16f_ASAP7_75t_SL)
    23.6  303.4 ^ clkbuf_4_0_0_clknet_tap_1_3/Y (BUFx16f_ASAP7_75t_SL)
    21.5  324.9 ^ clkbuf_5_1__f_clknet_tap_1_3/Y (BUFx16f_ASAP7_75t_SL)
    48.8  373.7 ^ _281282_/GCLK (ICGx5_ASAP7_75t_SL)
     2.3  376.0 ^ u_dir.block[61]_reg/CLK (SDFHx1_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps
   * - pin and the trunk to the centre (two BUFx16f, 278 um)
     - 78.9
   * - node, its 136 um wire and four loads
     - 67.4
   * - tap buffer, its 127 um arm
     - 64.3
   * - builder's root at the tap's centroid, 97 um from the tap buffer
     - 40.6
   * - builder's three levels below it (fanout 4, 2 and 7)
     - 73.7
   * - clock gate, with the 59 um leaf net that reaches it
     - 48.8
   * - leaf wire to the register
     - 2.3

Two things set the figure:

* Below tap ``1_3``, whose 232 gates lie along the macro row's channels
  over about 100 x 84 um, the builder built four levels where other taps
  got three, one of them of fanout 2 over 7 um, and its leaf buffers drove
  7 to 9 gates from up to 59 um away. The tap's registers came 367.1 ps on
  average, against 334.7 to 358.9 ps below the other taps.
* BUFx24 nodes and taps are slower than BUFx16f on these arms. Swapping
  them on P14's tree brought every tap's output 6 to 12 ps earlier, and
  the latest register from 376.0 to 364.5 ps. A BUFx24 trunk made the
  taps 7 ps later, and BUFx12f in the builder's levels gained 4 ps.

Fix
---

* The tap tree goes two levels deeper, to 256 taps of 12 or 13 sinks, and
  each tap buffer drives its gates directly. The builder runs on ``pclk``
  only. The latest path now passes six buffers from the pin to its gate,
  against eight.
* The 488 free registers are grouped like the gates' registers, 86 groups
  of at most 16 within 20 um, each behind a BUFx16f, so that every sink
  of the tap tree takes about the same load.
* Nodes and taps are BUFx16f, and the trunk is spaced at 150 um, which
  gives two buffers to the centre in place of three.
* SRAM feeds are taken only from the last node level and below. In the
  first trial (E1) ``u_bnd`` hung on ``clkbuf_node_2_3`` put a long wire
  on an arm above 64 taps, which became the latest of the tree. The
  single correction of the hanging also took ``u_band_y0`` from 332.2 to
  258.4 ps, against a target of 293.0, so the feeds are now corrected
  over three rounds and the closest measured feed is kept.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers' mean (ps)
     - latest (ps)
     - skew (ps)
   * - P14
     - P14's tree as built
     - 349.8
     - 376.0
     - 70.5
   * - P14'
     - P14's tree, nodes and taps swapped to BUFx16f
     - 338.1
     - 364.5
     - not read
   * - E1
     - 256 taps, free-register groups, trunk every 140 um
     - 326.5
     - 347.0
     - 88.6 (``u_band_y0`` at 258.4)
   * - E2
     - trunk every 150 um, SRAM feeds from the last node level down, three rounds
     - 318.5
     - 345.9
     - 66.6

Skew counts every register, clock gate and SRAM clock pin. In E2 the
macros came 279.4 to 286.7 ps against a target of 288.1 ps. The latest
register of E2 sits below ``clkbuf_tap_1_3_0_3``, which also feeds
``u_band_y0``.

Before and after
----------------

C5f is ``flow/cts.tcl`` of ``d0ade80`` run whole on P14's cloned database
on 4 threads, followed by ``scripts/clock_report.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - P14 (``82757d5``)
     - C5f (``d0ade80``)
   * - ``clk`` insertion at SS, clock report
     - 376.0 ps, ``u_dir.block[61]_reg``
     - 345.9 ps, ``u_seq.u_rlb.line_row[2199]_reg``
   * - ``clk`` skew, SRAM pins included
     - 70.5 ps
     - 66.6 ps
   * - SRAM clock pins
     - 305.5 to 321.8 ps
     - 279.4 to 286.7 ps (target 288.1)
   * - ``pclk`` insertion and skew
     - 194.1 and 25.9 ps
     - 194.2 and 25.9 ps
   * - clock buffers (clk and pclk)
     - 660 (598 from the builder)
     - 540 (2 trunk, 84 node, 256 tap, 86 group, 78 padding, 8 SRAM, 26 on pclk)
   * - setup and hold before repair (SS, ps)
     - -76.2 (TNS -4,908.0), -51.7
     - -84.9 (TNS -4,956.2), -53.6
   * - hold endpoints found by the repair
     - 7,745
     - 9,679
   * - after repair
     - setup -0.04 ps, hold +9.5 ps, 10,543 hold buffers
     - setup -0.85 ps (TNS -2.1), hold -6.25 ps (TNS -31.5), 12,217 hold buffers

The clock report's own lines for C5f::

   clk sinks 36818
   clk insertion_ps 345.9 limit 350.0 at u_seq.u_rlb.line_row[2199]_reg/CLK
   clk earliest_ps 279.4 at u_intr1.u_macro/clk
   clk skew_ps 66.6 limit 80.0
   pclk insertion_ps 194.2 limit 350.0 at u_apb.ctx_reg[1][95]_reg/CLK
   pclk skew_ps 25.9 limit 80.0

The stage's last lines::

   [INFO RSZ-0032] Inserted 12217 hold buffers.
   worst slack max -0.85
   worst slack min -6.25

Insertion and skew now meet the specification's 350 and 80 ps on the
estimate, but the stage adds 1,674 hold buffers more than P14's and ends
with -0.85 ps of setup and -6.25 ps of hold, against -0.04 and +9.5 ps.
The registers' mean came 31 ps earlier, while the SRAM clock pins came
only 26 to 35 ps earlier, and the macros' own inputs were not examined.
Which endpoints the extra hold buffers went to has not been traced.

What was not checked
--------------------

* The tree has not been routed or extracted, so every figure rests on
  the M6/M7 estimate of clock wires with placement parasitics, which read
  P10's tree about 20 ps later than its extracted parasitics.
* Clock-pin slew at TT was not read on the new tree. Each tap buffer
  drives about 45 fF, and sign-off's limit of 60 ps at TT has not been
  checked against it.
* The tap nets now reach the gates directly and still carry the
  double-spacing rule on M6 and M7. The global router has not seen them.
* The latest register is 345.9 ps in E2, above the aim of 330 ps that
  would leave room for routed wires. The SRAM feed on a tap buffer adds
  its wire to that tap's gates, and the tap means still spread by about
  40 ps because the arms of the count-balanced partition are unequal.
* The hold-buffer count and the setup and hold after repair are worse
  than P14's, which the change was meant to avoid. The cause is not
  known.
* Global routing, detailed routing and sign-off did not run on C5f.
