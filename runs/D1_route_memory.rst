D1: memory of detailed routing against the gcell size
=====================================================

Run F1 was stopped twice by memory in the first pass of detailed routing,
and we had put the cause down to the design's size. D1 asked whether the
router's own work units could be made smaller in memory instead. It took
P3b's globally routed database (``faa4338``, 5_1_grt.odb) and ran the first
pass alone (``-droute_end_iter 1``) on 8 threads, from the access points that
global routing had stored (``-no_pin_access``), once for each gcell size.
Each run was stopped once it had shown its growth.

Cause
-----

The router splits the die into workers of 7 by 7 gcells and runs them in
batches. A worker keeps what it routed until its whole batch ends, and a
batch can hold up to a quarter of the die, so memory grows with the share of
the batch done, whatever the thread count. That is what F1 showed::

   Completing 10% with 0 violations.
   elapsed time = 00:04:17, memory = 24275.38 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:09:40, memory = 44650.75 (MB).

Global routing leaves gcells of 0.57 um (615 by 384 on this die), so the
first pass runs about 4,800 workers.

Results
-------

.. list-table::
   :header-rows: 1

   * - gcell
     - workers in the first pass
     - memory at 10%
     - highest memory seen
     - result
   * - 0.57 um, as global routing left it
     - about 4,800
     - 20.6 GB after 4 min 31 s
     - 20.6 GB
     - growth as in F1, stopped
   * - 0.285 um
     - about 19,400
     - not reached
     - 28.1 GB before 10%
     - worse, stopped
   * - 1.14 um
     - about 1,230
     - 12.5 GB after 4 min 00 s
     - 27.1 GB, then 24.9 GB once the first batch ended
     - stopped after 20% (22.4 GB)

Memory before the first pass was 5.4 GB at 0.57 um and 6.5 GB at 1.14 um.
The finer grid needs more, because each worker carries a fixed share beyond
its own area, and the coarser grid needs less for the same reason. At 1.14 um
the memory fell when the first batch ended. The speed was about the same
(10% in 4 minutes against 4.5).

Fix
---

``flow/detail_route.tcl`` now doubles the gcell pitch before detailed
routing. The guides of global routing lie on the 0.57 um grid, which the
1.14 um grid contains, and the router read them without a warning. It also
takes the access points from the database, since ``flow/global_route.tcl``
runs pin access and its incremental repairs keep them current, and it runs
on 8 threads.

Not checked
-----------

D1 did not run a pass to its end. Memory also grows with the routes and
violations that the finished batches leave in the design, so a whole pass
needs more than the first batch: F2's first pass at 1.14 um peaked at
41.1 GB. Violation counts and run time of a whole routing come from F2, not
from here.

Final stage and GDS on the same database
----------------------------------------

Beside the probe, ``flow/finish.tcl`` and ``flow/def2gds.py`` ran once on the
same globally routed database, to try the scripts that no run had reached.
The final stage placed 1,002,098 fillers, wrote the database, DEF, netlist,
SDC and abstract LEF, and stopped at extraction, as it must without
detailed routes::

   [WARNING RCX-0107] Nothing is extracted out of 251735 nets!
   Error: finish.tcl, 42 no SPEF was written, so the database holds no routing

The GDS stream wrote 103 MB with 174 cells in 27 s and 1.4 GB, with one
warning that KLayout scales the DEF's 1,000 units a micron to the
technology's 0.25 nm grid. Nothing of this GDS was checked.
