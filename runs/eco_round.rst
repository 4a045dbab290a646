ECO round on the routed layout
==============================

The ECO stage repairs what the extracted wires of the routed layout still fail. Its first form edited the netlist
(repair_design, repair_timing for setup and hold), legalized the new cells, removed the wires of every net on a new,
resized or moved cell and routed those nets again with the detailed router. It ran twice on the first routed layout
(runs/first_route.rst, database of 6775daf), on scratch copies, and never finished.

First form: incremental detailed route
--------------------------------------

The edits were small: 42 buffers in 37 nets, 3 resized cells, 9 hold buffers, 60 cells legalized, 115 nets released.
The detailed router then reported millions of violations in its first pass, and lost the wires of nets that no edit
had touched::

    Completing 30% with 1374927 violations.
    Error: u_corrector/u_chien/net6035 ... pin not visited
    Error: checkConnectivity break, net apb_pwdata[2]
    Command terminated by signal 11

About 12,000 nets reported "pin not visited" (14,088 lines), after 1,733 s on 14 threads and 22 GB. None of the broken
nets was one of the 115 released nets. A second try from the saved database, with the guides of the released nets
only (3,076 guides), broke in the same way (1,374,972 violations at 30%, about 14,000 nets, signal 11, 28 minutes on 6
threads, 18 GB). The wires of an untouched net such as ``_00001_`` are whole in the routed database: the router listed
only its vias as not visited, while the database holds the M2 and M3 paths that join them. The segments are lost
inside the router's first pass when nets already have wires, so releasing more nets does not cure it.

Later measurement showed otherwise: the extraction earlier in the same session had rewritten every wire and dropped
the router's patches (record "ECO stage with resized and new cells").

Routing every net again from the updated guides did run without a connectivity error (31,199 violations after the
first pass, against 31,622 in the full route), but it costs as much as the detailed route itself, about 70 minutes
on 14 threads. That try was stopped unfinished when the flow needed the cores.

Second form: threshold voltage swaps only
-----------------------------------------

The stage now changes no wire and no place. It extracts the routed wires, reports what fails at both corners, and lets
``repair_timing -setup -sequence vt_swap`` swap cells on failing paths to a faster threshold voltage. ASAP7's L, R
and SL cells of one function and size share their layout, so every pin and obstruction stays where the router left
it. The script stops if any other change is made. Slew, capacitance and setup are repaired before detailed routing
instead, with margins of 30%, 30% and 30 ps (flow/global_route.tcl), because the first routed layout read slews up to
48% above the global-route estimate and lost 52 ps of setup there.

On the first routed layout (scratch copy, 6 threads, 463 s) the stage swapped 3 cells, and setup went from -36.2 ps to
met on the extracted wires, read again after the swaps::

    before: slow setup -36.2 ps, 175 slew and capacitance violations
    after 3 threshold voltage swaps: 175 slew and capacitance violations

The swaps need the global router's incremental mode open: without it the first swap stopped on signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``. The mode is opened and never closed.

A hold miss left after routing is mended in the same way, in the other direction: cells on the failing data path move
to a slower threshold voltage (SL to L, L to R) where their setup slack at the slow corner is at least 40 ps. The paths
are read out before any slack is asked for, because a new timing query frees them (reading them afterwards gave
signal 11 or a NULL object). The loop was seen to work on the first routed layout with the hold uncertainty raised
from 8 to 25 ps for the test only: 1,113 failing endpoints, then 508, 500 and so on, one launching flop or driver per
path swapped each round.

Not done
--------

- No ECO round can add a buffer on a routed layout here. A slew or capacitance miss found after routing, or a hold miss
  that threshold voltages cannot cover, stays open until the stages before detailed routing cover it.
- The stage now resizes and adds cells and routes them incrementally (record "ECO stage with resized and new cells").
