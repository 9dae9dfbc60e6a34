==============================================================================
Seventeenth Pass: Layout of the TLL Stamp Rule
==============================================================================

.. sectnum::

Runs
====

The seventeenth pass lays out main after the TLL's stamp rule of review row
T15: in LOCKED a filtered frame is stamped at its completion when e < 0 and
at the filtered F otherwise. Every stage ran from an empty build folder in a
clone at commit ec10188 with one ``make final NUM_CORES=8``, whose final
stage stopped in the threshold swap ECO (section Final Stage). The final
stage ran again with ``make final NUM_CORES=8`` at commit 44ffe7f, the
content stamps finding every earlier stage unchanged, and the slew ECO of
commit b82ae26 and the stage's last steps then ran by hand with the
commands of that commit's recipe (``make eco-slew``, the copy of
6_1_slew.odb and the flow's report and GDS steps). The sign-off command ran
on that database at commit b82ae26 (section Sign-off). Every timing figure
rests on the typical-only SRAM views and is an estimate.

Synthesis gave 84,589 cells (83,933 on pass 16), the 32 flops of the S ring
among them. Global routing ended with no overflow, 17.53% of the resources
used, and detailed routing ended with no violation after six iterations
(33,546, 4,127, 2,665, 86, 8, 8, 0) in 69 minutes at 8 threads (peak
38.4 GB).

=========================  ============  ============  ============
Stage                      Pass 16       Trial         Pass 17
                           (836b180)     (9207f55)     (ec10188)
=========================  ============  ============  ============
setup after tree repair    +34.4 ps      -87.3 ps      +25.6 ps
hold after tree stage      +10.8 ps      not read      +11.0 ps
setup at global route      +10.0 ps      not run       +10.4 ps
routed setup at SS         +15.6 ps      not run       +11.1 ps
routed hold at FF          +1.0 ps       not run       +3.1 ps
core insertion at SS       355.3 ps      not run       361.0 ps
core skew at SS            75.8 ps       not run       81.9 ps
=========================  ============  ============  ============

First Arrangement
=================

The rule was first built with the loop's F kept in Q in LOCKED and the F ring
holding the stamp, stage 1 registering F or Q by the flow's state
(commit 9207f55). Its tree stage, with ``make final NUM_CORES=8`` in a
clone, read -290.6 ps of setup after the tree and -87.3 ps after the
repair::

   cts_post: after repair
   worst slack max -87.31
   tns max -3175.82

The endpoints worst during the repair were ``u_tll.ring_q[3]`` and
``u_tll.ring_p[3]`` (-143.4 ps at iteration 30), which the arrangement had
given the filter's output as a second load and a wider write multiplexer,
and the worst after it ``u_sched.div_rem[45]``. The same tree stage of
commit 836b180, run in a clone of its own at 6 threads as a reference on
this machine, read +34.43 ps after its repair, as pass 16 did. The run of
9207f55 was stopped in global routing. Commit ec10188 keeps F and the
filter's paths as on 836b180, writes the early frame's completion to Q,
which LOCKED does not read, and marks it in a one-bit ring S that the stamp
view reads. Its tree stage read +25.6 ps.

Final Stage
===========

The first run of the final stage stopped in its FF session of func::

   eco_fast: func fast, 2 swaps to RVT, hold 3.1 ps after, setup 189.1 ps
   eco_fast: cannot find the net of u_reader.bq_addr[4]$_DFF_P_/D

The pin was the one data pin over the slew limit at FF, named by the
timer with bare bus brackets, which the database keeps escaped. Commit
44ffe7f escapes them in the lookup. In the second run the swaps found
net11769 over the limit in every mode and corner and could not mend it
(``3 pins over the slew limit before, 3 after``): the placement buffer
``place11771`` (BUFx5, SLVT after the swaps) drives ``u_reader.bq_addr[4]``,
``bq_addr[39]`` and ``_116409_`` 142 um south of it. ``signoff run --only
electrical`` on that database failed 9 of its 19 items::

   fail slew/func/SS: 3 pins over; worst _116409_/A1 0.3743 ns (at most 0.32)

Commit b82ae26 puts the load split of eco_slew.tcl into the final stage
after the swaps, with the buffer halfway between the driver and the loads.
It inserted one BUFx6f, and its detailed route ended with no violation after
four iterations (83, 28, 28, 0), in 43 minutes in all. The swaps took setup
at SS from -6.1 to +11.1 ps and hold at FF from +0.3 to +3.1 ps in every
mode, with no endpoint worse in any mode or corner::

   eco_check: round 1, func slow, 63 swaps, setup -6.12 -> 11.09 ps, hold 23.76 -> 23.76 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, func fast, 63 swaps, setup 189.15 -> 189.15 ps, hold 0.29 -> 3.05 ps, 0 endpoints worse, 0 swaps rejected

The slew ECO's buffer was not timed by those sessions; the sign-off run
times it.

Clock Report
============

``make clock-report`` on the database before the slew ECO, whose clock
network the ECO does not touch, gave the table below (core group, ps).

========  ======  ========  ========  ========  ========
Mode      Corner  Earliest  Mean      Latest    Skew
========  ======  ========  ========  ========  ========
func      SS      279.1     314.0     361.0     81.9
func      TT      220.7     254.6     298.8     78.1
func      FF      190.9     225.7     269.9     79.0
capture   SS      279.1     314.0     361.0     81.9
shift     SS      268.2     303.1     350.1     81.9
shift     TT      211.8     245.8     289.9     78.1
shift     FF      183.4     218.1     262.4     79.0
========  ======  ========  ========  ========  ========

Core insertion at SS is 361.0 ps in func and capture, 5.7 ps later than pass
16's 355.3 ps and 11.0 ps over the specification's 350 ps, and core skew
81.9 ps at SS against 80 ps. Both miss. The latest register is
``u_reader.meta[1463]``, among the reader's metadata registers as on pass 16
(``u_reader.meta[1328]``), and the earliest ``u_index.bank_wdata[0][24]``
after the final stage's 36 leaf twins (268.4 ps before them). In shift at
SS insertion is 350.1 ps and skew 81.9 ps, both over their limits too
(pass 16: 344.0 ps). The verdict of the clock report, with the pending rows
of commit 2574f06 and the two rows of shift added after it, passed with the
six misses pending.

Sign-off
========

``signoff run signoff/hoopoe_fsync.toml --out build/signoff --record`` at
commit b82ae26 ran alone on the machine on the database after the slew ECO
and ended::

   PASS  electrical   19 of 19 items passed, 441 s
   PASS  slack        60 of 60 items passed, 444 s
   PASS  clocks       30 of 30 items passed, 1614 s
   PASS  rtl          6 of 6 items passed, 2122 s
   PASS  gatesim      24 of 24 items passed, 2207 s
   PASS  mutants      2 of 2 items passed, 2232 s
   SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +11.1 ps at SS and hold +3.1 ps at FF. Standard-cell power is
32.45 mW at TT (102.08 mW with the macros), IR drop 2.34% of VDD, the worst
clock pin slew 41.1 ps, DRC clean on 134 of 667 windows, mutants 30 of 30
and 18 of 20 (survivors 92 and 96), coverage 99.77% of lines and 99.29% of
branches, and the bench's runs took 97 s. Synthesis gave 84,577 cells. The
run wrote runs/signoff.csv.

Not Run
=======

The pass did not run as one command: the final stage ran twice, the slew
ECO and the last steps by hand, and ``make signoff`` did not run; the sign-off
command ran alone, and of the own checks only the clock report ran, on the
database before the slew ECO. ``make scan-shift``, ``make occ-sim``, ``make
xcheck``, ``make slvt-share``, ``make power-classes``, the floorplan check on
the routed design, the views and their read-back and ``make checks-selftest``
did not run on this pass. A ``make`` of the picture in the clone, after the
final stage's inputs had changed, started the final stage again and removed
the final database before it stopped; 6_final.odb was restored from the
sign-off run's copy of it, and the filled database from 6_1_slew.odb.
runs/hoopoe_fsync_pass17.png was drawn from the restored database with the
commands of ``make picture``.
