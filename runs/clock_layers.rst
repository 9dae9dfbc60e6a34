==============================================================================
Clock Routing Layers at Global Route
==============================================================================

.. sectnum::

Cause
=====

In the routed design of pass 5 the latest core register is clocked 375.8 ps
after the port at SS, against the 350 ps limit, and the rx registers in shift
369.2 ps after ``scan_clk``. A trace of the latest core register on the
extracted design (functional mode, SS, the capture clock with its early
derate) gives each stage's delay in ps, wire included, and the arrival at the
register in the last line. Most of the time is spent in the wires between
tree levels, which the global router had put on M4 and M5 at about
20 ohm/um::

   core_clk (in)                           16.1
   u_occ_a.u_gate.u_icg/GCLK               14.5
   u_occ_a.u_mux.u_mux/Y                   20.4
   core_clock_root_buf/Y  (BUFx24)         21.5
   wire16300/Y            (BUFx12f)        29.2
   clkbuf_0_core_clock/Y                   35.5
   clkbuf_2_2_0_core_clock/Y               51.1   fan-out 16, 48.4 fF
   clkbuf_6_40_0_core_clock/Y              64.2   fan-out 2, long wire ahead
   clkbuf_7_80__f_core_clock/Y             27.6
   clkbuf_leaf_982_core_clock/Y            38.6
   u_writer.out_data[0][229]/CLK          321.4   arrival

M6 and M7 have about 12 ohm/um, and the global route of pass 5 used 14.2%
of M6 and 0.5% of M7.

Change
======

``MIN_CLK_ROUTING_LAYER`` is M6 from the tree stage on (flow/cts.mk), and the
tree builder, the hold sessions and the estimate price clock wires on M6.
The global router applies this range to clock nets that drive no register or
macro clock pin: the tree above its leaves, the port nets and the
``scan_clk`` chains. Leaf nets keep the signal layers M2 to M7. The
``scan_clk`` chain buffers stand 100 um apart instead of 70 um, since 100 um
is about the spacing of least delay for a BUFx12 on M6, and the chain nets
carry the clock signal type.

The same commit added the port buffers of ``core_clk`` and ``rx_clk`` and the
SRAM clock buffers (doc/design_review.rst, S17), which add about 7 ps to the
core path.

Runs
====

Each figure was read from the global-route database with global-route
parasitics, the mode's SDC and propagated clocks, at SS in one OpenROAD
session a mode. Arrivals are the latest rising arrival at the 17,054 (17,060
in pass 6) core registers and the 2,574 rx registers behind the OCCs, with
the 5% late derate, as ``make clock-report`` counts them. The estimate reads
later than the extracted design: the same measurement gives 439.3 ps on the
global route of pass 5, whose routed figure is 375.8 ps.

The following runs were made.

====  ==========================================================================
Run   Database and global route
====  ==========================================================================
A1    tree stage of pass 5, global route in a session of its own with clock
      nets on M4 to M7, 30 congestion iterations
A2    as A1, with clock nets on M6 and M7
B0    global route of pass 5 (runs/pass5.rst), clock nets on M4 to M7
B1    placement of pass 5 with the tree stage and global route of this
      change (``make cts grt NUM_CORES=4``)
B2    RTL and placement of pass 6 at 4 threads, with the tree stage and
      global route of this change
====  ==========================================================================

The following table gives the figures in ps. Setup and hold are the worst of
the functional mode.

====  =========  =========  ========  ========  =========  =======  =====  ========
Run   core max   core mean  core min  rx func   rx shift   setup    hold   overflow
====  =========  =========  ========  ========  =========  =======  =====  ========
A1    457.0      415.3      373.3     264.4                -48.7    +28.6
A2    422.5      397.3      367.6     259.1                -21.4    +27.0
B0    439.3      396.5      355.4     248.2     405.5      -52.3    +27.5  0
B1    399.5      379.8      341.2     235.8     362.9      -66.6    +39.7  0
B2    403.9      380.3      346.7     229.6     356.0      -13.3    +39.8  0
====  =========  =========  ========  ========  =========  =======  =====  ========

On the same tree, the layer range alone took the latest core register 34.5
ps earlier and the core skew from 83.7 to 54.9 ps (A1 against A2). With the
whole change on the placement of pass 5 (B1 against B0) the latest core
register came 39.8 ps earlier and rx in shift 42.6 ps earlier, after the
port buffers were paid for. The global route of B1 used 14.2% of M6 and
1.5% of M7, with no overflow on any layer.

The worst setup path of B1 is not a clock path. It runs from
``u_writer.wv_rows[6]`` through a chain of four repair buffers, one of which
spends 171.5 ps on its wire, to ``u_writer.view_read_ptr[3]``. The worst path
of B2, on the placement of pass 6, is a ``mem_wdata`` output at -13.3 ps.

Not checked
===========

Runs A1 and A2 used a global route call of their own, not the flow's stage,
and were not routed further. B1 and B2 were not routed. Only the routed and
extracted pass 6 (runs/pass6.rst) shows how much of the gain survives
detailed routing, and whether the via stacks from the clock pins on M4 and M5
up to M6 route clean.
