==============================================================================
Tenth Pass: the Clock ECO in the Final Stage
==============================================================================

.. sectnum::

Run
===

The tenth pass ran the final stage again on the routed database of pass 9,
with the clock ECO of flow/eco_clock.tcl back in the stage ahead of the
threshold swaps (commit 651593a). Its stages to detailed routing are those of
pass 9: the build folder of pass 9 was copied into a clone of the commit,
and the content stamps of synthesis, floorplan, placement, tree and routing
were the same, so only the final stage ran (``make final NUM_CORES=8``,
86.7 min). ``make clock-report`` then ran alone on the final database, the
pending list lost its two clock rows (commit b9ada0e), and ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` ran once as one command in the same
clone at that commit, followed by the release run.

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate.

The Change
==========

On pass 9 the clock ECO's detailed route stopped in its third pass with::

   [ERROR DRT-1231] Pin u_reader.r_index\[6\]$_SDFFE_PP0P_/SI does not have access point

on a register that the ECO had not moved, whose scan input net kept its old
wire. Commit 651593a makes three changes:

* The nets of every cell that abuts a swapped or moved cell (its outline
  grown by one site and one row) lose their wires too, beside the nets of
  the swapped and moved cells.
* ``make eco-clock`` runs the ECO session up to three times. When detailed
  routing stops with DRT-1231, the pin it names is written to
  ``6_1_clock.access``; the next attempt starts again from the filled
  database and also removes that pin's net's wires. A pin named twice stops
  the target.
* The final stage runs ``make eco-clock`` on the filled database, copies its
  result over the filled database, and then runs the threshold swaps of the
  earlier passes on it. With no register later than 347 ps at SS the ECO
  swaps nothing and copies the database unchanged.

Final Stage
===========

``eco_clock_pick`` on the extracted filled database::

   eco_clock_pick: latest register 351.0 ps, 229 registers later than 347.0 ps
   eco_clock_pick: clkbuf_7_68__f_core_clock BUFx24_ASAP7_75t_SL above 196 late registers
   eco_clock_pick: clkbuf_7_67__f_core_clock BUFx24_ASAP7_75t_SL above 10 late registers
   eco_clock_pick: clkbuf_7_46__f_core_clock above 23 late registers does not qualify

The first attempt (31 min) made the two swaps, moved 10 cells, found 21
abutting cells and routed 76 nets again; its detailed route had 517
violations after the first pass and 88 after the second, and stopped in the
third on the same pin as on pass 9::

   eco-clock: attempt 1 stopped with DRT-1231 on u_reader.r_index\[6\]$_SDFFE_PP0P_/SI

The second attempt (35 min) also removed the wires of that pin's net
``_012843_`` (77 nets in all), and its detailed route ended with no
violation after 28.8 min at a peak of 39.2 GB::

   eco_clock: net _012843_ of u_reader.r_index\[6\]$_SDFFE_PP0P_/SI routed again (DRT-1231 before)
   eco_clock: 21 abutting cells, 1 pins named in DRT-1231 before
   eco_clock: 2 swaps, 10 cells moved, 77 nets routed again
   eco_clock: routed with no violation, fillers placed

The threshold swaps that followed logged::

   eco: after setup 19.3 ps, hold 27.6 ps at SS in func
   eco_fast: 3 endpoints under 2 ps after the rounds, 3 registers to RVT, hold 2.1 ps
   eco_check: round 1, capture fast, 141 swaps, setup 163.51 -> 163.51 ps, hold -7.39 -> 2.11 ps, 0 endpoints worse, 0 swaps rejected
   eco: no endpoint worse in any mode or corner in round 1
   eco_apply: 141 swaps made, 0 candidates rejected

The final report of the stage gave +19.28 ps of setup at SS and +9.46 ps of
hold at FF in the functional mode.

Clock Insertion
===============

``make clock-report`` on the final database (runs/clock_report.rst) gave
core insertion at SS of 348.5 ps in func and capture and 337.9 ps in shift,
and core skew of 38.6 ps; every one of the twelve judged items passes. An
OpenSTA session on the same database and SPEF (func, SS, the latest register
below each level-2 buffer of the core tree; ad hoc, not committed) placed
the latest register of each quadrant at 348.5 ps (north-west,
``u_reader.entry_left[3][4]``, below ``clkbuf_7_46__f_core_clock``, which
the ECO does not swap), 347.4 ps (south-east), 347.0 ps (north-east) and
331.8 ps (south-west); pass 9 had 347.6, 351.0, 345.9 and 330.9 ps. The
margin to the 350 ps limit is 1.5 ps.

Sign-off
========

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran its steps one after
another in the clone at commit b9ada0e; the CI run of the same commit ran
beside its later steps on a second clone. The sign-off run ended::

   SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the release run, started once ``make signoff`` had ended::

   SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked files beside it, so the sign-off command reports
the lock item as not applicable there; ``signoff lock`` in the working
checkout of the same commit printed ``LOCK PASS``.

Setup is +19.3 ps at SS in func and capture and hold +2.1 ps at FF in
capture; no data pin is over the slew limit (worst 316.1 ps at FF); static IR
drop is 1.92% on VDD and 1.64% on VSS; DRC ran on 134 of 667 windows with
72,789 markers in the 18 rules that stock blocks break too. The standard-cell
area is 15,829.7 um2 and the power at the sign-off corner 127.8 mW.

Own Checks
==========

=======================  ======  =======  ================================================
Check                    Result  Time     Figure
=======================  ======  =======  ================================================
check-floorplan-final    pass    33 s     utilization 54.07%, aspect 1.250
views                    pass    399 s    every view written, GDS included
views-check              pass    139 s    inputs 0.0 ps, maximum clock-to-output 6.6 ps
                                          at SS and 8.7 ps at FF, minimum 6.4 ps at SS
                                          and 8.2 ps at FF
clock-report             pass    769 s    core insertion 348.5 ps at SS in func and
                                          capture, 337.9 ps in shift; skew 38.6 ps;
                                          rx 330.3 ps in shift; no pending row
slvt-share               pass    5 s      2.09% of 109,994 cells (RVT 116)
scan-shift               pass    312 s    all 16 chains shift 256 bits
occ-sim                  pass    394 s    24 of 24 items, with SDF at SS and FF
                                          (runs/occ_sim.rst)
xcheck                   pass    238 s    every control output known after reset
checks-selftest          pass    2370 s   19 of 19 bad inputs rejected as expected
=======================  ======  =======  ================================================

``make picture`` on the final database wrote runs/hoopoe_fsync_route.png.

Before and After by Class
=========================

=========================  ===============================  ===============================
Class                      Pass 9                           Pass 10
=========================  ===============================  ===============================
core insertion, func       351.0 ps (open, pending)         348.5 ps
core insertion, shift      340.4 ps                         337.9 ps
core skew                  41.9 ps                          38.6 ps
rx insertion, shift        330.4 ps                         330.3 ps
setup after routing        +19.3 ps                         +19.3 ps
hold after routing         +1.9 ps at FF in capture         +2.1 ps at FF in capture
static IR drop             1.92% VDD, 1.64% VSS             1.92% VDD, 1.64% VSS
pending rows               2 (core insertion)               none
sign-off verdict           SIGNOFF PASS                     SIGNOFF PASS
=========================  ===============================  ===============================

Not run or not checked in this pass: ``make signoff`` from an empty build
folder (the stages to routing were copied with equal content stamps); the
stages before the final stage, which are those of pass 9; DRC outside the
windows that the deck ran on.
