First clock tree on the whole RTL
=================================

The clock tree stage (``make cts``, ``flow/cts.tcl`` of commit 404aae2) ran once on the placed database of the first
placement (``runs/placement.rst``), ahead of any change made for it. The figures are from its reports. They decide
the next work on the tree, and the stage has not been rerun since.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Insertion min, max, mean (ps)
     - Skew (ps)
     - Limits (specification)
   * - core_clk (14,948 sinks)
     - 397, 567, 479
     - 170
     - skew 80, insertion 350
   * - rx_clk0 to rx_clk3 (595 sinks each)
     - 111 to 116
     - 2.8 to 4.1
     - skew 30, insertion 120
   * - apb_clk (142 sinks)
     - 105 to 107
     - 1.9
     - none

Timing after the tree and its repair, with the SDC sourced again on the built tree::

    corner check    WNS (ps)     TNS (ps)
    slow   setup        -1.9         -3.5
    slow   hold       -118.4     -14985.9
    fast   setup       258.4          0.0
    fast   hold       -101.8     -30116.6

The receive trees meet their targets inside the fences. The core tree misses both of its targets by about a factor of
two: it spans the 378 um strip from the north-centre pin to 14,948 sinks, behind about 120 clock gates, and the hold repair left
misses of up to 118 ps. The largest distance of a port register from its mean arrival (column "port worst" of the clock report) is 20 ps, within
the 30 ps that sign-off allows. The next attempt is a designed core trunk on M5 and M6 with taps per region ahead of
the gates, and hold repair at both corners with a margin.
