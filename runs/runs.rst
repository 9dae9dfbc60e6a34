==============================================================================
Flow Runs
==============================================================================

Each run is listed with the last stage it reached. Slack is the worst setup
slack of the functional mode at the slow corner, with ideal clocks except in
the clock tree run. Area is the standard-cell area at synthesis in um2,
less the macro views. For the placement runs it is read from the three-digit
total of the Yosys report. Overflow is the placer's own estimate where no
global route was run. The pass1 row gives the extracted figures of the final
report (hold at either corner, overflow of the global route, violations of the
detailed router) and the standard-cell area of the routed design without fill,
taps and macros. The pass2 rows give the tree stage after its repair and the
hold sessions, with placement parasitics, and the final report, both from the
flow's logs, and the pass3 rows the same stages of the RTL and stitch that
followed (runs/pass2.rst, section Third Pass). The pass4 rows are those of
runs/pass4.rst, and the pass4 ECO row is the final report of the same routed
database after the threshold swap ECO. The rows from ``rtl S10-S12`` to
``eco modes`` are the trials of the RTL changes S10 to S12 (recorded in
doc/design_review.rst), runs/clock_entry.rst, runs/hold_classes.rst,
runs/ir_grid.rst and runs/eco_modes.rst, each on the placement of the head
RTL of its time, and the eco modes row gives the ECO test with a 60 ps
margin on global-route parasitics. The pass5 rows are those of
runs/pass5.rst, with the standard-cell area of the sign-off run. The
layers rows are the global-route runs of runs/clock_layers.rst, and the
pass6 rows those of runs/pass6.rst, where the slew ECO stopped in detailed
routing with DRT-1231. The pass7 rows are those of runs/pass7.rst: the
``pass7 a`` row is its first global route, before the hold repair at that
stage was added, and the ``GDS, before ECO`` row gives the routed setup at SS
before the threshold swaps and the worst hold of the swap check's sessions
(capture at FF). The pass8 rows are those of runs/pass8.rst, the layout of
pass 7 rebuilt from an empty build folder, with the same final database.
The pass9 rows are those of runs/pass9.rst: its stages to the tree are those
of pass 8, the ``GDS, before`` row is the final stage of commit 29afa51 with
the hold of its sign-off run, and the ``GDS`` row the final stage run again
on the same routed database with the register swap. The pass10 row is the
final stage of runs/pass10.rst on the routed database of pass 9, with the
clock ECO ahead of the swaps, and the hold of its sign-off run. The ``rebuild 1.0`` row is the rebuild of release 1.0 from commit 2b6018f whose
power is recorded in runs/power_release10.rst, with the final stage run
without its clock ECO. The pass11 rows are those of runs/pass11.rst, the
first layout of the clock-gated RTL. The hold
rows are the trials of runs/hold_recovery.rst on the placement of a rebuild of
release 1.0, named by their commits, with hold at FF from sessions of their
own for each mode. The tree
rows are the tree stage and global route of runs/clock_tree_power.rst on the
placement of release 1.0. The pass11 ``GDS, no swaps`` row is the
sign-off timing of its routed database (output setup and hold in shift at
FF). The copies rows are the tree trials of runs/pass12.rst on the placement
of main's build folder, and the pass12 rows are the stages of that pass, its
GDS rows with the timing of its sign-off checks, the second after the final
stage of commit 23bdc5b on the same routed database. The ``trial 58d0565`` rows are
the tree trial of runs/pass13.rst with ICGx5 gate leaves and BUFx12f stages on the RTL of
commit 58d0565, and the pass13 rows the stages of that pass, the GDS row with the timing of its
sign-off run. The ``grt`` rows are the global-route trials of runs/pass14.rst on
pass 13's tree stage database, with the setup after the slew repair and before the hold
sessions, and the pass14 rows the stages of that pass, the GDS row with the timing of its
second sign-off run. The pass15 rows are those of runs/pass15.rst: the
global route row gives the setup after the slew repair and before the hold
sessions, whose shift session then cost func 35 ps (review row S33), and
the GDS row the timing of its sign-off run after the hold cell move and the
swaps. The trial 57f56a5 rows are the leaf sizing trial of runs/pass16.rst on
the placement of that commit's RTL, the second global route row with the
setup repair of review row S35, and the pass16 rows the stages of that pass,
the global route row with the setup after that repair and before the hold
sessions, and the GDS row the timing of its sign-off run. The ``trial
9207f55`` row is the tree stage of the first arrangement of the stamp rule
and the ``ref 836b180`` row the same stage of commit 836b180 at 6 threads,
both after the tree stage's repair and before its hold sessions, and the
pass17 rows those of runs/pass17.rst, the GDS row with the final stage's
check sessions and the slew ECO. The place_t rows are the placement snapshots of
runs/place_timing.rst, timed at the legal placement with ideal clocks, with
hold read with ideal clocks and the cell count in that record instead of an
area.

=============  =========  ===================  =========  ========  =========  ========  =======  ===============
Run            NUM_FLOWS  Stage                WNS (ps)   TNS (ns)  Hold (ps)  Overflow  DRC      Cell area (um2)
=============  =========  ===================  =========  ========  =========  ========  =======  ===============
synth_flows    32         synthesis            not timed                                          17,552
synth_flows    24         synthesis            not timed                                          15,301
synth_flows 2  32         synthesis            not timed                                          13,383
synth_flows 2  24         synthesis            not timed                                          12,150
place_first A  24         placement            -345.8     -255.5    not run    not read  not run  11,700
place_first B  24         placement            -432.3     -731.4    not run    not read  not run  12,000
cts_trial      24         clock tree, stopped  -226.6     -207.2    -77.1      not run   not run  not read
ci 23:27       24         global placement     -358.2     -169.8    not run    not read  not run  12,146
pass1          24         GDS                  -217.5     -116.1    -61.9      0         0        14,800
place_t 00:30  24         placement            -349.5     -166.4    +11.2      not read  not run  not read
place_t 01:11  24         placement            -136.2     -37.8     +11.2      not read  not run  not read
place_t 01:31  24         placement            -96.9      -15.6     +11.2      not read  not run  not read
place_t 01:57  24         placement            -116.0     -12.9     +11.2      not read  not run  not read
place_t 03:00  24         placement            -171.6     -17.1     +11.2      not read  not run  not read
place_t 03:40  24         placement            -70.4      -2.1      +11.2      not read  not run  not read
place_t 04:15  24         placement            -69.3      -2.6      +11.2      not read  not run  not read
place_t 05:48  24         placement            -69.8      -0.56     +11.2      not read  not run  not read
place_t 06:18  24         placement            -16.8      -0.05     +11.2      not read  not run  not read
place_t 06:50  24         placement            -35.1      -0.57     +11.2      not read  not run  not read
place_t 07:05  24         placement            -57.6      -2.14     +11.2      not read  not run  not read
place_t 09:50  24         placement            -20.3      -0.23     +11.2      not read  not run  not read
place_t 12:55  24         placement            -54.4      -1.37     not read   not read  not run  96,441 cells
place_t 15:55  24         placement            +6.1       0         +11.3      not read  not run  95,987 cells
place_t 18:50  24         placement            -22.3      -0.03     +11.2      not read  not run  95,970 cells
pass2          24         clock tree, hold     -0.2       -0.0003   +0.5       not run   not run  not read
pass2          24         GDS                  -34.1      -1.26     -5.4       0         0        15,816
pass3 a1696ba  24         clock tree, hold     -1.2       -0.002    +0.1       not run   not run  not read
pass3 a1696ba  24         global route         not timed  not read  not read   0         not run  not read
pass4          24         clock tree, hold     +28.7      0         +0.5       not run   not run  not read
pass4          24         GDS                  -66.7      -0.10     +1.6       0         0        16,273
pass4 ECO      24         GDS                  +10.9      0         +1.6       0         0        not read
rtl S10-S12    24         placement            -66.4      -0.44     not read   not read  not run  96,179 cells
clock entry    24         clock tree, hold     +19.1      0         +1.2       0         not run  not read
hold classes   24         clock tree, hold     +20.2      0         +10.0      not run   not run  not read
ir grid        24         global route         not timed  not read  not read   0         not run  not read
eco modes      24         global route, ECO    +57.1      0         -1.2       0         not run  not read
pass5          24         clock tree, hold     +33.0      0         +10.0      not run   not run  not read
pass5          24         global route         -52.3      -0.27     -2.3       0         not run  not read
pass5          24         GDS, before ECO      -42.9      not read  +3.9       0         0        not read
pass5          24         GDS                  +9.6       0         +3.9       0         0        15,794
layers A1      24         global route         -48.7      not read  +28.6      not read  not run  not read
layers A2      24         global route         -21.4      not read  +27.0      not read  not run  not read
layers B1      24         global route         -66.6      not read  +39.7      0         not run  not read
layers B2      24         global route         -13.3      not read  +39.8      0         not run  not read
pass6          24         clock tree, hold     +33.3      not read  +14.7      not run   not run  not read
pass6          24         global route         -39.8      not read  +6.7       0         not run  not read
pass6          24         GDS, before ECO      -56.3      not read  +5.5       0         0        not read
pass6          24         GDS                  +21.3      0         +5.5       0         0        15,808
pass6 slew     24         ECO route, stopped   not timed  not read  not read   not read  not run  not read
pass7          24         clock tree, hold     +34.5      0         +14.1      not run   not run  not read
pass7 a        24         global route         +5.5       not read  -8.2       0         not run  not read
pass7          24         global route         +5.5       not read  +10.0      0         not run  not read
pass7          24         GDS, before ECO      +0.9       not read  -5.9       0         0        not read
pass7          24         GDS                  +17.3      0         +1.0       0         0        15,836
pass8          24         clock tree, hold     +34.5      0         +14.8      not run   not run  not read
pass8          24         global route         +5.5       not read  +10.0      0         not run  not read
pass8          24         GDS                  +17.3      0         +1.0       0         0        15,836
pass9          24         global route         +8.1       not read  +11.7      0         not run  not read
pass9          24         GDS, before          +19.3      not read  -0.67      0         0        not read
pass9          24         GDS                  +19.3      0         +1.9       0         0        15,829
pass10         24         GDS                  +19.3      0         +2.1       0         0        15,830
rebuild 1.0    24         GDS, no clock ECO    not read   not read  not read   0         not run  not read
pass11         24         clock tree, hold     -57.6      -5.66     +10.8      not run   not run  not read
pass11         24         global route         -73.9      not read  +8.6       0         not run  not read
pass11         24         GDS, no swaps        -69.2      not read  -51.1      0         not run  not read
hold 84a2ce9   24         clock tree, hold     +33.7      not read  +14.8      not run   not run  not read
hold 2976932   24         clock tree, hold     +35.4      not read  +11.0      not run   not run  not read
hold 910b08b   24         clock tree, hold     +28.7      not read  +11.0      not run   not run  not read
hold d070568   24         clock tree, hold     +28.7      not read  +11.0      not run   not run  not read
hold d070568   24         global route         -9.6       not read  +10.0      0         not run  not read
hold 4782796   24         clock tree, hold     +26.0      not read  +11.0      not run   not run  not read
hold e030742   24         clock tree, hold     +34.9      not read  +11.0      not run   not run  not read
hold e030742   24         global route         +8.1       not read  +10.1      0         not run  not read
tree l1        24         clock tree, hold     +35.4      0         +14.2      not run   not run  not read
tree l1        24         global route         -5.7       not read  +10.9      0         not run  not read
tree l2        24         clock tree, hold     +34.9      0         +14.2      not run   not run  not read
tree l2        24         global route         -7.4       not read  +12.7      0         not run  not read
copies half    24         clock tree, hold     -45.3      -2.97     +1.6       not run   not run  not read
copies half    24         global route         -58.3      not read  +6.2       0         not run  not read
copies stage   24         clock tree, hold     -45.3      -3.25     +10.5      not run   not run  not read
copies stage   24         global route         -70.2      not read  +10.0      0         not run  not read
pass12         24         clock tree, hold     +33.4      0         +10.3      not run   not run  not read
pass12         24         global route         -2.7       not read  +10.0      0         not run  not read
pass12         24         GDS                  +14.9      not read  -0.72      0         2        13,646
pass12         24         GDS, 23bdc5b         +14.9      not read  +2.2       0         2        not read
trial 58d0565  24         clock tree, hold     +20.7      not read  +11.0      not run   not run  not read
trial 58d0565  24         global route         -0.9       not read  +10.0      0         not run  not read
pass13         24         clock tree, hold     +29.7      not read  +11.0      not run   not run  not read
pass13         24         global route         +1.7       not read  +10.0      0         not run  not read
pass13         24         GDS                  +20.2      not read  +2.2       0         0        not read
grt p13        24         global route         +1.7       not read  not run    0         not run  not read
grt a0.8       24         global route         +4.1       not read  not run    0         not run  not read
grt a0.8 gate  24         global route         +4.0       not read  not run    0         not run  not read
grt a0.8 res   24         global route         +3.1       not read  not run    0         not run  not read
grt a0.95      24         global route         +0.8       not read  not run    0         not run  not read
pass14         24         global route         +0.8       not read  +8.8       0         not run  not read
pass14         24         GDS                  +13.3      not read  +2.3       0         0        14,180
pass15         24         clock tree, hold     +34.4      not read  +11.0      not run   not run  not read
pass15         24         global route         -14.4      not read  +10.0      0         not run  not read
pass15         24         GDS                  +11.1      not read  +3.0       0         0        14,217
trial 57f56a5  24         clock tree, hold     +30.3      not read  +11.0      not run   not run  not read
trial 57f56a5  24         global route         -48.7      not read  +10.0      0         not run  not read
trial 57f56a5  24         grt, setup repair    +10.4      not read  +10.0      0         not run  not read
pass16         24         clock tree, hold     +34.4      not read  +10.8      not run   not run  not read
pass16         24         global route         +10.0      not read  +10.0      0         not run  not read
pass16         24         GDS                  +15.6      not read  +1.0       0         0        14,865
trial 9207f55  24         clock tree           -87.3      -3.18     not run    not run   not run  not read
ref 836b180    24         clock tree           +34.4      0         not run    not run   not run  not read
pass17         24         clock tree, hold     +25.6      0         +11.0      not run   not run  not read
pass17         24         global route         +10.4      0         +9.4       0         not run  not read
pass17         24         GDS                  +11.1      not read  +3.1       0         0        not read
=============  =========  ===================  =========  ========  =========  ========  =======  ===============
