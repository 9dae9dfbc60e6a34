==============================================================================
First Pass to GDS
==============================================================================

.. sectnum::

Run
===

The first pass takes the RTL of commit 533fdbd (``NUM_FLOWS`` 24) from its
placement through the clock trees, timing repair, global and detailed routing,
fill and GDS. Synthesis and the floorplan were reused from the CI build of the
same RTL. The floorplan stage reported these lines::

   floorplan: cells 12146 um2, macros 20462 um2, core less keep-out 60503 um2
   floorplan: die 282.852 x 226.260 um, core 280.692 x 224.100 um
   floorplan: keep-out x 0 to 40.0, y 83.1 to 143.1 um

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate. Up to global routing the figures come from
placement or global-route parasitics, and the final report's from the
extracted SPEF.

Stages
======

The following table gives each stage's run time and figures. Setup and hold
are the worst slack of the functional mode at the slow corner.

=====================  ========  =========  ========  =========  ========================
Stage                  Time      WNS (ps)   TNS (ns)  Hold (ps)  Notes
=====================  ========  =========  ========  =========  ========================
placement              8 min                                     OCCs moved to their pins
clock tree, no repair  1 min     -393.1     -303.8    -115.0     BUFx12 tree, M5 clock RC
LVT setup repair       12 min    -330.2     -257.3               126 buffers, 366 resized
SLVT swap              11 min    -153.0     -109.4               2,078 cells swapped
hold repair            4 min     -153.9     -109.7    -78.3      4,651 hold buffers
global route           8 min     -220.2     -139.7    -60.8      overflow 0, usage 18.2%
detailed route         97 min                                    0 violations
final report, GDS      7 min     -217.5     -116.1    -61.9      extracted, two corners
=====================  ========  =========  ========  =========  ========================

The SLVT share after repair is 2.1% of the core cells (2,078 of 100,985).
Detailed routing ran seven iterations, with 30,664, 3,916, 2,680, 95, 3, 3
and 0 violations, and held up to 37.5 GB. At the final report the worst hold
is -61.9 ps at the slow corner and -56.7 ps at the fast corner, both at
``u_reader.r_data``, and the hold TNS is -18.2 ns. The routed design holds
14,800 um2 of standard cells without fill, taps and macros, and 15,057 repair
buffers among them. The flow's own drop estimate at 81.4 mW is 1.51% on VDD
and 2.25% on VSS.

Clock Trees
===========

The SRAM clock pins were taken off the nets before the tree was built and
joined afterwards to the nearest leaf net of their own clock, 3 to 7 um from
the leaf driver for core_clk and up to 55 um for rx_clk. The following table
gives the clock arrival at the registers in the functional mode at the slow
corner, after global routing and from the extracted SPEF of the final design.
Each arrival is the midpoint of the early and late arrival under the SDC's
derates, as the port budgets count it. The clock report of the routed pass
(clock_report.rst) gives the late arrivals of every mode and corner.

=========  ============  =========  =========  =========  =========  ==========
Clock      Parasitics    Registers  Mean (ps)  Min (ps)   Max (ps)   Skew (ps)
=========  ============  =========  =========  =========  =========  ==========
core_clk   global route  15,665     519.1      495.2      588.3      93.2
rx_clk     global route  2,581      297.5      285.8      330.8      45.0
core_clk   extracted     15,665     480.7      457.4      553.5      96.1
rx_clk     extracted     2,581      265.9      253.2      304.1      50.9
=========  ============  =========  =========  =========  =========  ==========

The core tree misses the specification's 350 ps insertion delay and 80 ps
skew. Its path holds 178 ps up to the output of OCC A and ten BUFx12 levels
below it. The OCC A multiplexer was legal beside core_clk after placement but
sits at the core centre after the clock tree stage, so the wire from the OCC
clock gate to the multiplexer is buffered across the die.

Failures and Fixes
==================

The first global route stopped with::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (4, 145) usage=5100 limit=4000

It reported ``Max routing layer: Pad`` and ``Net scan_en has a large fanout
of 18590 terminals``. The stock floorplan step sets the routing layers, and
the project's own floorplan stage does not, so no layer range was set. The
functional SDC holds scan_en by case analysis, so no repair had buffered it.
In this pass the pre-route hook set the platform's layer range and adjustment
and buffered scan_en by one repair_design with the case lifted (1,662
buffers). Global routing then ended without overflow. Because signoff later
found slews up to 1.25 ns on the test_mode and scan_clk nets, the hook now
lifts the case on every test input. Run alone on the clock tree database, it
added 1,719 buffers in 19 nets and left no test net over its slew limit.

The worst setup path after global routing is the clock gating check of the
OCC A clock gate (-220.2 ps). The tree builder balanced the seven OCC A
registers on the raw clock against the core registers and inserted 21 delay
buffers, so the enable is launched about 500 ps after the gate's own clock.
After the pass, the tree was built again on the placed design, without
repair, on the four nets behind the OCC and clock multiplexers only
(``-clk_nets``). The OCC registers then stay on the raw clock beside their
pin, the gate enable has +498 ps, and the worst setup slack before repair is
-387.5 ps (-393.1 ps with the stock net list). The flow now builds its trees
that way. The same run showed that ``clock_tree_synthesis`` itself moves the
OCC A multiplexer from its pin to (151.7, 113.0) um, next to the tree's root.
With the OCC cells set FIRM before the tree, the multiplexers stayed at their
pins and the latest core register fell from 557.5 to 546.4 ps, and the flow
now does that too. Neither change has been taken through routing.

The worst hold paths are port paths (mem_rdata to the read data registers,
rx_tdata to the ingress registers), whose input delay counts from the mean
register while their registers sit on late leaves of the tree.

The first detailed route at eight threads held 36 GB after iteration 0 and was
stopped before the machine ran out of memory. It was run again at four
threads, which held the same memory.

The worst setup path of the final design is still the OCC A gating check
(-217.5 ps). Behind it come RTL paths of the writer and the reader
(``u_writer.scan_avail``, ``u_reader.gen_addr``, about -165 ps at global
routing).

Hand-off Views
==============

``make views`` wrote the GDS, the netlist, the abstract LEF, a Liberty model
and a SPEF for each of the slow and fast corners (one session a corner, from
the functional SDC without set_driving_cell) and the three mode SDCs. The
timing model sessions read -212.6 ps setup and -50.6 ps hold at the slow
corner, and +23.1 ps setup and -55.9 ps hold at the fast corner. Both SPEF
files come from the same extraction rules, which are the only set of the kit.

Sign-off
========

The signoff command ran on the final database, the GDS and the synthesized
netlist of this pass, from the same commit, and took 30 minutes. It ended
with::

   SIGNOFF FAIL hoopoe_fsync (not signed off): 19 passed; failed: rtl, structure, crossings, slack, clocks, electrical, goals, record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The following table gives the checks that did not pass, with their first
item.

===========  ======  ===================================================================
Check        Result  First item
===========  ======  ===================================================================
slack        FAIL    setup -217.5 ps (func, SS) at the OCC A clock gate enable
slack        FAIL    hold -169.6 ps (shift, SS) from u_time.request to its synchronizer
clocks       FAIL    clock pin slew 70.3 ps at TT, limit 60 ps, three rx pins
electrical   FAIL    slew up to 1.25 ns on the test_mode and scan_clk nets
electrical   FAIL    18 test ports without a port buffer
rtl          FAIL    3,947 RTL registers without a partner, 4,417 registers not proved
structure    FAIL    19 constant outputs and 2 unread inputs not listed
crossings    FAIL    logic between the stages of the free pointer synchronizer
goals        FAIL    bench_tx_beat_permille 998, target 1000
record       ERROR   no row for the block in runs/signoff.csv
mutants      OPEN    20 of 30 mutants caught
===========  ======  ===================================================================

Placement, routing, DRC, LVS, grid, static drop, power, equivalence of the
final netlist to the synthesized one, the netlist simulations, coverage,
SDC, constrained and exceptions passed. The drop check passed at 119.7 mW.
The DRC deck ran on 134 of the die's 667 windows, and LVS took the SRAMs as
black boxes, since the kit has no LVS deck and the SRAMs have no layout.
The tree and port skew items passed in every mode and corner. The 350 ps
insertion delay is not a check of the command.

The floorplan check passed on the routed design (utilization 53.89%, 16
chains of 1,203 to 1,285 registers and one of 366, no signal wire above M7).

The project's own checks were run on the same final database and SPEF. The
clock report failed 7 of its 12 items: at SS the core insertion delay reaches
594.7 ps in the functional and capture modes and 690.9 ps in shift, and the
core skew is 103.4 ps in every mode. rx_clk met both limits in the functional
and capture modes (322.7 ps, 47.3 ps at SS). The SLVT share was 2.02% of
102,951 cells, the OCC simulation passed 8 of 8 items and the scan shift
simulation passed all 16 chains.

The four-state run passed 10 of 10 items on the synthesized netlist and on
the final netlist.

Recorded Run
============

The whole run was repeated on the same database with ``--record``, after the
constraints gained propagated clocks and the shift hold exceptions (commit
6ddaf14) and the configuration gained the constant outputs, the unread
address bits and the gate of the free pointer synchronizer. It wrote
runs/signoff.csv and ended with::

   SIGNOFF OPEN hoopoe_fsync (not signed off): 21 passed; open: mutants, rtl, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

structure and crossings passed. The slack check now reads setup -217.4 ps at
SS in every mode on the OCC A gate enable, setup -33 ps at TT from tx_tready,
and hold -72.3 ps in shift and -52.1 ps in func at SS on mem_rdata into the
reader's port register. The mutants check is open only for this pass, whose
bench was the older one (20 of 30 caught); the bench of the repository
catches 26 of 30 and 17 of 20. The flow of this pass was the repository's,
except that the clock trees were built on the raw port nets (no
``-clk_nets`` in flow/cts.mk) and the OCC cells were not fixed before the
tree.

Not Run
=======

The lock comparison of the signoff command did not apply, because the run
started outside the repository's usual location.

No hold repair was run with the shift or capture SDC, and the repair at
global routing was skipped. In this pass scan_clk was an unbuffered net from
its west pin to the OCC multiplexers. The core clock trunk through the strip
under the index band was not built, because the trunk of the placement trial
cost about 0.8 ps/um whatever its stage count and bought skew rather than
insertion.
