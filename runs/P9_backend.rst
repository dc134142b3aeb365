P9: the frozen outline from an empty build folder, to global routing
=====================================================================

The build folders of P7g and P8 did not survive a change of machine, so
P7g's routed database, GDS, SPEF and views no longer exist. Their figures
stand in :doc:`P7_backend` as recorded. P9 ran ``make`` from an empty build
folder at ``a244e38``: P8's flow, the parameter crossing's load enable of
``95e8b19`` and the frozen row count, at 8 threads in every stage.

Stages
------

.. image:: P9_place.png
   :alt: P9's placed database: eight SRAMs in the northwest with logic in
         their channels, standard cells over the rest of the core

The picture is the placed database (``make picture``, drawn after the run
from its placement stage); no later stage of P9 has one.


.. list-table::
   :header-rows: 1

   * - stage
     - tool's figures
   * - synthesis
     - 124,834 cells, 27,370.1 um2 at scan size; 53.19% of the frozen core
       (326.592 x 204.120 um) with the macros' 8,085.8 um2
   * - placement, electrical repair
     - 10,557 buffers in 1,911 nets (1,987 slew, 976 fanout and 178
       capacitance misses); setup -73.4 ps (TNS -844.1)
   * - placement, setup repair
     - +11.7 ps; 37,515 um2, 56% by OpenROAD's count
   * - scan
     - 16 chains, 2,510 or 2,511 flops in each ``clk`` chain and 1,031 or
       1,032 in each ``pclk`` chain
   * - cloning
     - 974 ``prm_*`` registers, fanout at most 3, worst slack 647.3 ps; none
       below the 152 ps bar, none in the 100 worst SS paths, none cloned
   * - clock tree, before repair
     - setup -99.9 ps (TNS -1,700.4), hold -76.0 ps
   * - clock tree, after repair
     - setup +3.3 ps; 12,322 hold buffers for 13,532 endpoints, hold left at
       -40.0 ps (TNS -12,641.4), worst on scan inputs (``SI``)
   * - ``make check-clock``
     - fails: ``clk`` insertion 591.0 ps at ``u_band_y0.u_macro/clk`` and
       skew 111.0 ps (earliest 479.9 ps at a register), against 350 and 80;
       the eight SRAM clock pins arrive at 584.9 to 591.0 ps; ``pclk``
       276.8 ps and 25.6 ps meet them
   * - global routing
     - no overflow on any layer, 1,786,679 um, 195,740 nets (M2 51.9%, M3
       39.5%, M4 38.7% of their resources)
   * - global routing, before repair
     - setup -33.7 ps (TNS -303.3), hold -39.4 ps (TNS -15,421.1)
   * - global routing, after repair
     - 398 buffers in 198 nets, setup repaired to +1.7 ps, then 1,077 hold
       buffers for 3,863 endpoints; setup -104.6 ps (TNS -4,834.9), hold
       -16.9 ps (TNS -342.4)

Diagnosis
---------

Setup repair at global routing reached +1.7 ps, and the hold repair after
it took setup to -104.6 ps. The worst path, read with global-route
parasitics from the stage's database (``report_checks`` at SS)::

  Startpoint: u_link.write_take_reg
  Endpoint: u_intr0.u_macro (rising edge-triggered flip-flop clocked by clk)
    571.3 ^ u_link.write_take_reg/CLK (SDFHx1_ASAP7_75t_SL)
    ... fanout10593, _114736_, fanout10389, fanout10386, load_slew10388,
        load_slew10387 ...
    964.1 v _168832_/Y (AOI21x1_ASAP7_75t_L)
    ... 16 hold buffers (hold12953 to hold33377) and three wire buffers ...
   1555.6 v u_intr0.u_macro/addr_in[0] (fakeram_256x64)
   1520.2 ^ u_intr0.u_macro/clk (fakeram_256x64)
    -50.0 library setup time
   -104.6 slack (VIOLATED)

The take signal's fanout tree costs about 330 ps, and the 16 hold buffers
behind the AOI21, where the long path meets a short one, about 380 ps.
The fakeram's 50 ps hold time at every corner calls for delay on the short
path; hold repair put it behind the convergence point, judging setup from
placement estimates, which read about 70 ps better on these paths than
global-route wires do (-33.7 ps at global routing against +3.3 ps after
the tree). The SRAM clock pins arrive 51 ps before the launching register's
clock, which costs this path setup and gives its hold that much. Of the
146 failing SS endpoints that the same report lists, 124 are SRAM address
and write-data pins (``u_bnd`` 44, ``u_prm`` 39, ``u_intr0`` 32,
``u_band_y1`` 4, ``u_intr1`` 4, ``u_band_v`` 1) and 22 are registers in
``u_link``, ``u_seq.u_cdef_front``, ``u_seq.u_rlb`` and the lane; only the
worst path was read in full. The figures through a fakeram rest on its
typical-only Liberty and are estimates.

The clock tree stage added 12,322 hold buffers where P8's added 3,998 on
the same flow. P9 differs from P8 in the crossing's RTL change, the frozen
row count and the machine; the cause has not been traced.

P9 was not detail-routed: its setup at global routing was far from met.

Fix
---

Commit ``4825f81`` gave both hold repairs ``-setup_margin 80``, so that a
hold buffer would go only where 80 ps of setup slack is left after it by
placement estimates. P9b ran it from P9's placed database:

.. list-table::
   :header-rows: 1

   * - stage
     - P9
     - P9b
   * - clock tree, hold buffers
     - 12,322
     - 12,327
   * - clock tree, after repair
     - setup +3.3 ps, hold -40.0 ps (TNS -12,641.4)
     - setup +3.3 ps, hold -40.0 ps (TNS -12,687.4)
   * - global routing, before repair
     - setup -33.7 ps, hold -39.4 ps
     - setup -24.6 ps (TNS -173.2), hold -43.0 ps (TNS -15,811.6)
   * - global routing, hold buffers
     - 1,077 for 3,863 endpoints
     - 2,753 for 3,876 endpoints
   * - global routing, after repair
     - setup -104.6 ps (TNS -4,834.9), hold -16.9 ps (TNS -342.4)
     - setup -104.6 ps (TNS -2,727.7), hold -36.9 ps (TNS -898.9)

The margin left the worst setup slack where it was and made hold worse, so
it did not do what it was meant to; its paths were not read in this run.
The change is reverted. The next step is on the path itself: a copy of the
take register for each SRAM, or a later clock at the SRAM clock pins, so
that the fakeram's hold time no longer calls for delay behind the
convergence point.
