# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives the coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores
them in DRAM rings of 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick
sends the newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station
time. The block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

Release 1.0 is signed off and is the released design. Main holds the clock gates and the clock network
sized for power of release 1.1 and the mends of ten functional faults found at the ports (section
Functional mends on main). The layout of main's RTL is pass 17 (runs/pass17.rst, RTL of commit ec10188,
final stage of commit b82ae26): its sign-off run gave SIGNOFF PASS, 27 checks passed. Its core clock misses both clock limits at SS, insertion
361.0 ps against 350 ps and skew 81.9 ps against 80 ps in every mode (350.1 ps in shift) (section Release 1.1 on main). The last layout
that met the skew limit and passed every own check that ran on it is pass 16 (runs/pass16.rst), of the RTL
of commit 836b180 with its stage inputs at commit 0e04e39 (SIGNOFF PASS, 27 checks, insertion 355.3 ps).

![Routed hoopoe_fsync](runs/hoopoe_fsync_route.png)

The picture shows the routed block of release 1.0, the tenth pass to GDS (runs/pass10.rst): the PLL keep-out on the west
edge, the four slice-index macros in a band beside it, the crossing-buffer and flow-context macros in the
east region and the two read-buffer macros in the south-east.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, integration notes are
in doc/integration.rst and the design review table is doc/design_review.rst.

## Releases

| Release | Commit | State |
|---|---|---|
| 1.0 | 2b6018f (layout of 651593a, sign-off steps of b9ada0e) | signed off, released |
| 1.1 | main | RTL clock gates, flow changes and the ten functional mends landed; pass 17 (section Release 1.1 on main) is the layout of main; core insertion and skew at SS open |

Release 1.0 rebuilds from its own commit with the tools listed under Tools:

    git checkout 2b6018f
    make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
    signoff run signoff/hoopoe_fsync.toml --release --out build/signoff_release

Main no longer builds release 1.0: its RTL has clock gates, its tree stage builds the leaf level itself and
its final stage has no clock ECO. The sections Status, Open items of 1.0 and Release describe release 1.0.

## Functional mends on main

Five faults at the ports were found on the RTL of commit 58d0565, two more on the mends of the first
and fourth, found on commit 2108f4e, two more on those mends, found on commit 2cc3c1c (the sixth to
ninth rows), and one more on the median lock, found on commit 836b180 (the last row). All are mended on
main. Release 1.0 carries the
first five: its RTL has the same TLL step rule, the same divider load, peer reset copies used as data, the
same drop entry in the writer and the same drop-and-reread path in the reader. Each mend has a test that
fails on the RTL before it and passes after it. The following table gives them.

| Fault before the mend | Mend | Test |
|---|---|---|
| After one skipped source frame the next good frame was stamped about 7/8 of a period late and dropped | TLL states: a late step in LOCKED keeps the period, and a frame more than a quarter period early steps (doc/spec.rst, Eligibility and the TLL) | bench run `tll` (frames identified at tx), unit bench `r_tick_tb` runs `skip`, `early`, `first`, `period`, `resume`, `resume_first`, `jitter`, `bound` |
| When many flows realigned at once, flows waiting for the serial divider lost their tick (22 of 24 sends after a ref reset) | each flow's realigning visit stores its core copy of station time in its tick-ring row, the divider starts from it, and the first tick is made however late, at most 128 J + 160 core cycles after the visit (doc/spec.rst, Realignment) | bench run `rst_cfg_ref` |
| A core reset during a register request could acknowledge it twice and lose the next request | peer reset copies pass two more flops on the receiving clock, so every flop that decides on one sees it at the same edge, and the register block's clock gate enables come from registers; doc/interface.rst, Behaviour in Reset, gives the new window | unit bench `p_regs_tb` (150 ps of routed delay on the reset copy into `user_wait`) |
| A protocol error after the first beat of a frame's first slice counted a dropped frame | the drop of the frame that the faulty slice opened frees its slot and returns wp without a count | bench run `errors` |
| A one-cycle stall of `tx_tready` cost three idle egress cycles | a bank read is issued only while one of five beat places (two output and three skid entries) is free, so no beat is dropped and read again | bench run `collide` (1-, 2- and 4-cycle stalls) |
| A frame back on the cadence after one frame 0.3 of a period early, or after a skip and a late frame, was filtered in PROVISIONAL against a period or completion taken from the irregular frame, stamped up to 7/24 of a period late and lost | until the loop locks every frame is stamped at its completion and takes its gap as the period, with bounds of P / 8, and the loop locks after two successive agreements (state CONFIRMING) | bench run `tll` (flows 5 and 6), unit bench `r_tick_tb` runs `early_cadence` and `late_after_skip` |
| A first slice of a disabled flow, or one that got no room, counted a dropped frame at its first beat, also when a protocol error later in the slice meant the frame was never stored | the count waits for the slice's last beat, and an abort entry or an rx flush clears it | bench run `errors` |
| A frame displaced by 1 us of a 20 us period at the frame that locked the loop, or at the one before it, was taken into the period, and the filter stamped the frames after it on the cadence up to 3.3 us late, so that ticks repeated one frame and dropped another | the loop keeps the gap that the period replaced on entry to CONFIRMING, and locks on the median of the last three gaps once the new gap agrees with both others (review rows T10 and T11) | bench run `tll` (flows 7 to 9), unit bench `r_tick_tb` runs `lock_late`, `confirm_early`, `displaced` and `step_then_displaced` |
| A later slice with no frame open and a fault of its own counted two protocol errors | the slice's start entry marks it, and its abort entry adds no count; doc/interface.rst says that a slice counts once | bench run `errors`, unit bench `w_side_tb` run `later_fault` |
| After two successive displaced frames before the lock (frames 0 and 1 early by 2.5 us and 1.3 us of a 20 us period, for one), the loop locked on a period up to P / 16 too long and the filter stamped the frames after them on the cadence up to about 3.2 times that error after their completion, so a tick repeated a frame and a later frame was dropped | in LOCKED a filtered frame is stamped at its completion when e < 0 and at the filtered F otherwise, which then lies at or before its completion, so no stamp lies after its frame's completion (review rows T15 to T17; the filter, steps and lock are unchanged) | bench run `tll` (flows 11 to 14), unit bench `r_tick_tb` runs `two_early`, `step_two_early`, `two_late`, `late_then_early` and `guard_early` |

The TLL and realignment changes are architecture changes, read against the requirements and the
specification by a reviewer who had no part in them: doc/design_review.rst rows T1 to T5, three of which
led to the further mends above (the quarter-period early bound, the statement of period changes and the
bound with abandoned divisions). The second change of the TLL rule had the same review, rows T6 to T9: it
led to corrected figures and reference models brought to the new rule. The third, the median lock, had it
too, rows T10 to T14: it led to the lock's agreement with Q (T11). The fourth, the stamp rule of LOCKED,
mends the cases of two displaced frames of T12 and T13 (row T15), and its review found the cost of the rule
for a frame early near the guard band (T16), which the specification now states. The reader's skid entries add about 850 flops: synthesis of main gives
80,786 cells and 21,324 sequential cells, against 77,658 and 20,464 for commit 58d0565 in the same flow.
Twelve sentences of the specification, the interface and the integration notes were corrected in the same
round. `make unit-bench` now builds and runs every unit bench, and `make ci` runs it.

## Tests for faults that no test caught

A one-line fault planted in the RTL that passes every test gets the test it lacked; the RTL is not changed
for it. The following table gives the fault, the test and what was run.

| Fault planted | Test | Run |
|---|---|---|
| The `RING_SIZE` clamp compares bits [5:0] of the write with 21 (rtl/fsync_regs.sv, `cr_ring_log2`), so a write with bit 5 set and bits [4:0] of 14 to 21 stores 21 | bench run `basic` writes 0x31, 0xffffffef and 0xffffffe5 and reads 17, 15 and 14 (doc/interface.rst: a write takes bits [4:0]); every bench run writes its ring size with bits 31 to 5 set, so the memory addresses of every run follow bits [4:0]; unit bench `p_regs_tb` reads back the same three writes | `signoff run --only design,bench` on a copy with the fault: all twelve runs fail (`basic` on the read-back, the others on write bursts outside every ring), and `p_regs_tb` fails on two reads; on main all pass |

## Status of release 1.0

The sign-off command passes on the tenth pass, and so does every own check, the clock report among them:
the block meets the specification's limits that the project measures. The tenth pass ran the final stage
again on the routed database of pass 9 at commit 651593a, with the clock ECO back in the stage (S23); its
earlier stages are those of pass 9, whose build folder was copied with the same content stamps, and
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` then ran once as one command in the same clone at commit
b9ada0e, which changes only the pending list (runs/pass10.rst). Its sign-off run ended:

    SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item is not applicable in the clone, which has no locked files beside it; `signoff lock` in the
working checkout of the same commit printed `LOCK PASS`. The release run on the same database ended
SIGNOFF PASS with 28 checks passed (section Release). Every own check
passed, with the self-tests of the own checks (19 of 19 bad inputs rejected). The commits after b9ada0e change only this
README, the run records and the documents. `.ci/run` with an empty HOME passed on clean checkouts of b9ada0e
(29.7 min, beside the sign-off steps) and e0bb4a9 (23.1 min).

Core clock insertion at SS is 348.5 ps in func and capture and 337.9 ps in shift against 350 ps, with 1.5 ps
to spare (pass 9: 351.0 ps). The final stage's clock ECO made the BUFx12 above the latest registers of pass 9
a BUFx24 and routed the touched nets again; its first detailed route stopped with DRT-1231 on an untouched
scan input pin, as on pass 9, and the second, with that pin's net routed again too, ended with no violation.
Setup, hold, clocks, data pin slew, IR drop, DRC, LVS, equivalence, crossings and the rtl proof pass in every
mode and corner, and signoff/pending is empty.

RTL freeze was declared at commit e2da844 with `NUM_FLOWS` 24, and the outline was fixed from its synthesis:
die 285.228 x 228.150 um (65,075 um2), core 283.068 x 225.990 um, derived in doc/spec.rst. The RTL changes
since then each have a recorded reason (doc/design_review.rst): the writer's split room compare, the reset of
`u_writer.slice_beats`, the egress start rule, the index's low unit sum for the tick address, the
scheduler's tick hand-off (S9), and, for the layout, `tx_tkeep[0]` tied high (S10), eight lane-group copies
of the reader's bank select (S11), a copy of the send queue head for the reader (S12), three copies of the
writer's address queue read pointer (S16) and copies of the reader's read-ahead selects by entry group
(S20). The power grid has M7 straps every 10.8 um with a pair over each flow-context macro (S13). Each PLL
clock port drives a buffer for its OCC, each SRAM clock pin has a buffer of its own (S17), clock nets above
the leaves are routed on M6 and M7 (S18), core tree stages above the leaves with three or more loads are
BUFx24 SLVT (S21), registers far from their leaf move to a nearer leaf and clock buffers under a power strap
crossing that global routing cannot clear move to the middle of their grid cell (S22), and the scan chains
are put in clock-tree leaf order after the tree, with scan hops inside one leaf repaired to 10 ps of hold and
every other scan input to 22 ps (S14, S19). The final stage makes the BUFx12 tree stages above the latest
core registers BUFx24 and routes the touched nets again, then swaps threshold voltages, registers among them
as a last step for hold (S23).

The following table gives the specification's targets against the measured results. Rows marked pass 10
come from the tenth pass and its `make signoff` run (layout of commit 651593a, sign-off steps at commit
b9ada0e, which changes only the pending list), rows marked CI from the CI run (`make ci`) of commit b9ada0e
on a clean checkout, and rows marked placement from runs/place_timing.rst and doc/design_review.rst. Every
timing figure rests on the typical-only SRAM views and is an estimate on paths through the macros.

| Item | Target | Measured | Run |
|---|---|---|---|
| rx beats per 1000 rx cycles | 1000 | 1000 | pass 10, bench `test=workload` |
| egress beats per 1000 core cycles | 1000 | 1000 | pass 10, bench `test=workload` |
| tick to first read, core cycles | at most 7 | 7 (upper bound read at the ports) | pass 10, bench `test=workload` |
| bench runs | all pass, under 40 s | 12 of 12 runs pass (19 of 19 items) | pass 10, signoff bench |
| line and branch coverage | 90%, 90% | 99.67% of lines, 99.29% of branches | pass 10, signoff coverage |
| mutants caught, all and control | 85%, 70% | 29 of 30, 17 of 20 (96.7%, 85%); survivors 3, 92, 106 and 108 | pass 10, signoff mutants |
| cells at synthesis, NUM_FLOWS 24 | 96,000 planned, at most 144,000 | 96,598 | pass 10, signoff size |
| core_clk setup slack at global placement | no worse than -47 ps | -17.8 ps in func and capture (goal met), shift +104.9 ps | CI, `make ci-flow` |
| setup after routing, SS, TT and FF, every mode | met | +19.3 ps at SS in func and capture after 141 threshold swaps (+1.4 ps before them) | pass 10, signoff slack |
| hold after routing, SS, TT and FF, every mode | met | +2.1 ps at FF in capture after RVT swaps, 3 of them registers (-7.4 ps before them) | pass 10, signoff slack |
| core insertion delay, SS, every mode | 350 ps | 348.5 ps func and capture, 337.9 ps shift (FF 248.0 ps, TT 282.2 ps) | pass 10, `make clock-report` |
| core skew, every mode and corner | 80 ps | 38.6 ps | same |
| rx insertion delay and skew, SS | 350 ps, 80 ps | 214.9 ps func, 330.3 ps shift, skew 30.6 ps (FF) | same |
| clock pin slew, TT | 60 ps | no pin over | pass 10, signoff clocks |
| data pin slew, every corner | 320 ps | no pin over; worst 316.1 ps at FF, 306.6 ps at SS | pass 10, signoff electrical |
| SLVT share of cells | at most 35% | 2.09% of 109,994 cells (RVT 116) | pass 10, `make slvt-share` |
| static IR drop | 3% a rail | 1.92% VDD (13.5 mV), 1.64% VSS | pass 10, signoff ir |
| DRC, LVS | clean | pass; DRC on 134 of 667 windows, with 72,789 markers of 18 rules that stock blocks break too left unjudged; LVS traced metal and vias to the cell pins, since the kit has no LVS deck | pass 10, signoff drc and lvs |
| power at signoff's corner | none set | 127.8 mW (estimate, typical-only SRAM views) | pass 10, signoff power |
| starting utilization, outline | 54%, 1.25:1 | 54.07%, 1.250 | pass 10, `make check-floorplan-final` |
| die area (signoff goal) | at most 65,075 um2 | 65,074.8 um2 | pass 10, signoff goals |
| scan chains | 16, shift through each, within 10% | 16, all 16 shift 256 bits in simulation; chains 0 to 14 hold 1,285 to 1,314 flops (spread 2.2%), chain 15 the 366 ref and cfg flops as the specification places them | pass 10, `make scan-shift` |
| OCC pulses | two a capture, none in shift or at a mode change | 24 of 24 items, without delays and with SDF at SS and FF (runs/occ_sim.rst) | pass 10, `make occ-sim` |
| control outputs known after reset | no X | all known | pass 10, `make xcheck` |
| Liberty model against the block, SS and FF | within 10 ps at the sampled ports (the own check's tolerance) | inputs 0.0 ps, maximum clock-to-output 8.7 ps, minimum 8.2 ps (runs/views_model.rst) | pass 10, `make views-check` |

## Release 1.1 on main

Release 1.1 cuts the power of the clock network, which drew 91% of the standard-cell power of release 1.0
(runs/power_release10.rst: 27.4 mW in the tree, 21.8 mW of it in 1,735 BUFx12 leaves, and 25.8 mW in the
register clock pins, of 58.6 mW). Its target is at most 41 mW of standard-cell power at the sign-off power
corner, a `[[goal]]` of signoff/hoopoe_fsync.toml, with every limit of 1.0 kept. The following is on main.

- RTL clock gates (doc/spec.rst, section Clock gates). `make bank-duty` measured the load enables of the
  workload run (runs/clock_gating_banks.rst): 521 banks of 8 bits or more load in under half of the cycles.
  400 `fsync_clk_gate` cells now clock 8,777 flops (u_slots 3,104, u_reader 2,973, u_writer 1,300, u_index
  516, u_regs 449, u_sched 222, u_tll 149, u_time 64), each with the bank's load condition as its enable and
  `scan_en` as its test enable. Synthesis gives 84,596 cells against 96,598. The rings of u_tll and u_sched
  (4,992 flops) shift every cycle and have no load condition to gate.
- The design review of the change added rows G1 to G15 to doc/design_review.rst, and the layouts of 1.1
  rows S24 to S33.
- Placement: the writer's 512 data entry registers and the cells on their way to `mem_wdata` are moved to
  their pins after global placement, and the buffers of their select to their loads (S25); without their
  load multiplexers the placer had put them 150 um away.
- Tree stage: the leaf level is built ahead of the tree (flow/clock_leaves.tcl), at most 24 flops within
  40 um under a BUFx6f, BUFx4f, BUFx3 or BUFx2 SLVT chosen for the leaf's pin and wire load (S34), or under a copy of the
  leaf's clock gate (ICGx2 to ICGx5 by load, within 60 um, cut until the load suits an ICGx5, so that no DC
  gate with its own M2 pins is used, S29), so that a gate takes the place of a leaf buffer. The tree builder
  joins the leaf drivers without dummy loads of its own accord. A two-load tree stage in a wide fan is taken
  out (S30), a stage with 20 or more stage loads is split into four copies at its place (S24), the stages
  above the leaves are BUFx12f, or BUFx24 from 55 fF, and the core root buffer and first
  branching stage are inverters, so that the buffers' rise and fall mismatch cancels on the trunk (S26). In
  shift the flow's sessions, the final stage's ECO sessions included (S27), hold each gate's test enable at
  0 by case analysis (flow/clock_gate_case.tcl), since OpenSTA takes a gate held open for a constant.
- Hold: tree-stage margin 11 ps derived from passes 8 to 10, hold repaired at global route in every mode,
  wide repair nets split beside their driver to 64 loads (flow/fanout_split.tcl, runs/hold_recovery.rst),
  hold cells HB1xp67 to HB4xp67 free for repair and kept off paths that are setup-critical in the
  session's own mode (the shift session sees only shift's setup, S33).
- Global route gives the clock stage nets, whose loads are all tree buffers, a routing alpha of 0.95, so
  that their trees run close to shortest paths from the driver (S31), and repairs setup again on its own
  parasitics, to 10 ps, before its hold sessions (S35).
- The final stage has no clock ECO that moves cells. Before the threshold swaps it moves each hold cell whose
  farthest load lies over 40 um away beside that load and routes the touched nets again (S33). Its swap list
  takes the LVT cells that drive clock nets to SLVT (S36) and gives the earliest core leaf drivers their LVT
  or RVT twins (S37), and its hold swap sessions run in every mode at SS as well as FF (S32). Every swap keeps
  the cell's outline and pins and is timed in every mode and corner.
- The final stage runs a slew ECO after the threshold swaps (flow/eco_slew.tcl): each net still over the
  data slew limit gets buffers halfway between its driver and its load groups, with the touched nets routed
  again. On pass 17 it cut one 142 um net.

`.ci/run` (`make ci`) with an empty HOME passed on a clean clone of commit b9c6651 (29.7 minutes: bench runs
78 s, coverage, mutants 30 of 30 and 18 of 20 with survivors 92 and 96, the unit benches, both proofs,
ci-flow, early, the floorplan check and the self-tests); the later commits change the final stage, the
pending rows, the run records and the documents.

The following table gives 1.0 beside the sixteenth pass (runs/pass16.rst), the layout of commit 836b180's
RTL, and the seventeenth (runs/pass17.rst), the layout of main. Pass 17 ran every stage from an empty build
folder in a clone at commit ec10188 with `make final NUM_CORES=8`, its final stage again at commit 44ffe7f
(the slew pin lookup) and the slew ECO of commit b82ae26 and the stage's last steps by hand with that
commit's commands. Its sign-off figures come from `signoff run signoff/hoopoe_fsync.toml --record` at commit
b82ae26 in the same clone (it wrote runs/signoff.csv), and its clock figures from `make clock-report` on
the routed database before the slew ECO, which leaves the clock network as it was. The other own checks
did not run on pass 17. Neither pass is the release build.

| Item | Target | 1.0 (pass 10, 2b6018f) | pass 16 (0e04e39) | pass 17 (b82ae26) |
|---|---|---|---|---|
| standard-cell power at TT | at most 41 mW (1.1) | 58.6 mW (runs/power_release10.rst) | 32.4 mW: clock 11.8, sequential 16.8, combinational 3.8 (total 102.1 mW) | 32.45 mW standard-cell (total 102.08 mW) |
| cells at synthesis (signoff size) | at most 144,000 | 96,598 | 83,921 | 84,577 |
| setup at SS | met, no worse than +19.3 ps | +19.3 ps | +15.6 ps (met; under the 1.1 target, open) | +11.1 ps (met; under the 1.1 target, open) |
| hold at FF | met, no worse than +2.1 ps | +2.1 ps | +1.0 ps in shift (met; under the 1.1 target, open) | +3.1 ps (met) |
| core insertion at SS | 350 ps (spec), at most 342 ps (1.1) | 348.5 ps | 355.3 ps func and capture (open), 344.0 ps shift | 361.0 ps func and capture, 350.1 ps shift (open; 5.7 ps later than pass 16) |
| core skew | 80 ps | 38.6 ps | 75.8 ps at SS, 70.9 at TT, 70.3 at FF (met) | 81.9 ps at SS in every mode (open), 78.1 at TT, 79.0 at FF |
| data pin slew | 320 ps | no pin over | no pin over | no pin over after the slew ECO (374.3 ps on 3 pins before it) |
| DRC | clean | clean | clean (134 of 667 windows) | clean (134 of 667 windows) |
| IR, LVS, equiv, gatesim | pass | pass | pass (IR 2.46% VDD, gatesim 24 of 24) | pass (IR 2.34% VDD, gatesim 24 of 24) |
| crossings, rtl | pass | pass | pass (14 of 14; rtl 6 of 6 items) | pass (14 of 14; rtl 6 of 6 items) |
| bench, coverage | all pass, 90% and 90% | 12 of 12, 99.67%, 99.29% | 12 of 12 (19 of 19 items), 99.77%, 99.29% | 12 of 12 (19 of 19 items), 99.77%, 99.29% |
| mutants, all and control | 85%, 70% | 96.7%, 85% | 100%, 90% (survivors 92, 96) | 100%, 90% (survivors 92, 96) |
| scan shift, OCC, four-state, SLVT share, views | pass, at most 35% | pass | pass, 4.17% | not run |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (27 passed) | SIGNOFF PASS (27 passed) |

![Routed pass 17](runs/hoopoe_fsync_pass17.png)

The picture shows the routed pass 17 (runs/hoopoe_fsync_pass16.png shows pass 16), on the floorplan of
1.0.

## Open items

Main (release 1.1 and the functional mends):

- Pass 17 (runs/pass17.rst) is the layout of main's RTL (the stamp rule of review row T15). Its sign-off run gave SIGNOFF PASS, 27 checks passed, at commit b82ae26. It
  did not run as one command: `make final` twice, the slew ECO and the stage's last steps by hand, the
  sign-off command alone, and of the own checks only the clock report (before the slew ECO). Scan shift,
  OCC and four-state simulations, the SLVT share, the power classes, the floorplan check on the routed
  design, the views and `make checks-selftest` did not run on it. The slew ECO's detailed route took 43
  minutes of the final stage.
- Core insertion at SS is 361.0 ps in func and capture and 350.1 ps in shift on pass 17 against the
  specification's 350 ps, 5.7 ps later than pass 16's 355.3 ps, which this layout was not to exceed (298.8
  ps at TT, 269.9 ps at FF).
  The latest register is `u_reader.meta[1463]`, among the reader's metadata registers as on pass 16. The
  RTL change adds 32 flops (the S ring) and no clock structure, and the flow is that of pass 16; the
  cause of the 5.7 ps in the new placement and tree was not traced, and no trial of the tree was made. Pending rows
  clock_report.core_func_insertion, core_capture_insertion and core_shift_insertion hold it; the first lists the earlier attempts.
- Core skew at SS is 81.9 ps on pass 17 in every mode against 80 ps (pending rows
  clock_report.core_func_skew, core_capture_skew and core_shift_skew), after the final stage's threshold twins of 36 early leaf drivers (S37) took the
  earliest register from 268.4 to 279.1 ps. The tree builder balances the leaf drivers' inputs, not their
  registers. Wider trunk wires would cut the trunk's wire delay (a scaled SPEF took the latest register 40
  ps earlier on pass 15), but the platform's extraction rules hold one width a layer and price a 0.160 um
  wire as a 0.032 um one, so sign-off would not see it (runs/pass16.rst).
- Setup at SS is +11.1 ps on pass 17 after the final swaps (-6.1 ps before them; pass 16: +15.6 ps),
  against the +19.3 ps of release 1.0 that release 1.1 is to keep, and hold at FF +3.1 ps. Global route
  repaired setup to +10.4 ps (S35).
- The floorplan check holds the chains of each clock domain to 10% and the split between the domains to
  the best one. With the Q and S rings the 13 core chains hold 1,470 or 1,471 flops (placed design of commit
  b9c6651 in CI) and the two rx chains 1,285, 12.6% apart, which no split of 15 single-domain chains brings within 10%. The split clause of the check
  has no bad input of its own; tests/cases/floorplan_bad_chain_domain.tcl fails the domain clause.
- Weaknesses of the mends, found by reasoning or by probes and not mended: in the scheduler, with an output
  period shorter than the wait for the divider, a flow can realign a second time after its late first tick
  and lose further ticks (4 ticks at 24 flows with a 1 us period in a probe); in the TLL, two successive
  displaced frames before the lock that leave two equal gaps are taken into the period, so the loop can
  lock on a period up to P / 16 off (1.06 P after frames 0 and 1 early by 0.125 P and 0.065 P, with P within
  1% from frame 27), and the frames after them are then stamped up to 0.225 P before their completion, never
  after it; a filtered early frame is stamped at its completion, so a guard band closer to the cadence than
  the early displacements drops the frame before an early one and repeats it (review row T16); and a source
  whose gaps alternate by more than 1/17 of P does not lock, so its stamps are not filtered; a receiver that stalls
  keeps the reader's skid entries in use, which costs switching power that the workload, without stalls,
  does not show.
- The tests of the unstored-frame mend tell the mend apart only with the fault after the first beat: a
  fault on the first beat turns the slice's start entry into its abort entry, so the writer before the mend
  passed those cases too. Of the cases of a later slice with no frame open, a fault on the first beat and
  the one-beat slices count once on the writer before that mend as well, since the slice's start and its
  fault land on one entry. The bench's frame record counts each send twice (`frame_t.sends`), so the
  `ring_min` check of fewer than 30 sends is half as strict as it reads.
- The rtl check passed in the sign-off runs of pass 14 (722 outputs, 21,187 register next states and
  1,542 macro inputs proved) and in those of passes 15 and 16, run alone (1,601 s and 2,214 s). On pass 13 it failed inside the sign-off run, after 2,966 s with other jobs
  on the machine, with 391 RTL registers unpaired, most of them registers that synthesis merged, while
  `signoff run --only rtl` passed on the same databases run alone (335 to 420 s). It can fail again on a
  loaded machine, so the sign-off run is best run alone.
- Two mutants survive on main, 92 (`u_writer.clear_path` stuck at 0 in the load of `view_bypass`, whose
  feeding stage is already empty whenever `clear_path` is high) and 96 (`u_regs.channel_done` inverted in the
  load of the enable shadow, which then takes the same data a few cfg cycles earlier, while no other
  request can be accepted); both are arguments, not proofs, and no test catches them. The sign-off runs of
  passes 14 to 16 gave 30 of 30 and 18 of 20 (pass 13: 29 of 30 and 17 of 20, before the tests of commit
  d076430 for mutants 15 and 104).
- The twelve bench runs take about 69 to 99 s together on main (signoff's note, 95 s in the sign-off run of
  pass 16, 99 s in a design and bench run with the read-back tests beside another bench run), over the 40 s that keeps gatesim and mutants quick. With the TLL's e / 8 or e / 32 rounded toward zero or its
  F rounded up (one-line changes to the RTL of commit ec10188), runs `round` and `displaced` of `r_tick_tb`
  fail and its other 20 runs pass. The top-level bench was not run against those changes. No test abandons a division (review row T5).
- Not gated: the crossing buffer's `held_side` sideband words (1,920 rx flops at a duty of 0.004), which the
  crossing list names as a crossing source, and the TLL and scheduler rings (4,992 flops), which shift in
  every cycle. `make eco-clock` stays as a trial target of release 1.0 and stops on a gate leaf (review row
  G3); it runs at commit 2b6018f.
- The specification gives `tick_read_cycles` as 5 from the visit's edge 0, while the bench measures 7 at
  the ports; the two counts start at different edges and the text does not relate them.

Release 1.0:

- Core clock insertion at SS has 1.5 ps to spare (348.5 ps in func and capture). The latest register,
  `u_reader.entry_left[3][4]` in the north-west quadrant, hangs below `clkbuf_7_46__f_core_clock`, which the
  clock ECO does not swap, since its loads do not meet the ECO's rule (three or more, all buffers or dummy
  loads of the tree builder);
  the BUFx24 rule with dummy loads in the tree stage itself (S21), with a full pass behind it, was not run.
  The clock ECO's first detailed route on pass 10 stopped with DRT-1231 on an untouched pin, as on pass 9,
  and only the second attempt, with that pin's net routed again, ended clean; a rebuild that meets DRT-1231
  on a new pin three times stops the final stage.
- Hold at FF in capture on the `reg_wdata` inputs is mended in the final stage by threshold swaps, the
  capturing registers among them; its cause, a cfg_clk leaf about 40 ps later than the leaf of the port
  register that the input delay counts from, is not changed, and the hold repair at global route sees the
  functional mode only. Hold at FF is +2.1 ps. The repair stages do not bound the fanout of a repair buffer
  (one net of 104 pins, whose slew at FF the final stage mends by swaps).
- Four mutants survive (3, 92, 106 and 108). `u_writer.ring_limit[0]`
  cannot change an output after reset: `make proof-ring-size` proves by induction that `RING_SIZE` stays in
  14 to 21 from the first core reset on, so the limit's low 12 bits are zero, while the mutants check starts
  its proof without reset. The proof keeps the register block's clock gates, with the kit cell's latch, and
  runs `cfg_clk` and `clk` independently on a finer time step. The mutant of `u_writer.clear_path` loads a
  wrong view only in the cycle after a reset starts, when the same reset has cleared every decision that
  could use it, and no case was found in which an output differs. The mutant of `u_sched.read_live` (106) differs only in which core edge a newly
  enabled flow is first visited on, and the specification gives the register handshake only as about 6 to 8
  cfg_clk cycles, so no check can predict the outcome. Mutant 108 drops the core reset from the tick's write
  of one flow's send record, so a tick request on the first reset edge marks that flow queued, and the next
  edge of the same reset clears it again; a core reset lasts at least two edges, so no output can differ.
  Except for the proof of the first, these are arguments and not proofs, and none of the four has a test
  that catches it.
- The bench item of `collide` for survivor 20 rests on the rule that a frame is accepted at its flow's next
  visit, with two visit positions between acceptances; the specification states only the worst case.
- The bench test `+test=tiny` fails and is kept outside the sign-off list as a listed miss: one-beat frames
  of 24 flows in turn enter at a steady 42 per mille, and at about 47 over the test's first 1,440 frames
  counted from the first beat, while the crossing buffer and the timestamp loop's queue fill. The long run
  `+test=ring_high` passes and is kept out for its run time.
- Every SRAM timing and power figure rests on typical-only views.

## Tools

The following tools must be on the PATH: `signoff` (the project's sign-off command), Verilator 5, Yosys
with read_slang, OpenROAD with OpenSTA, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) and its ASAP7 platform.

## Test command

    make ci

`.ci/run` calls this command. It runs `signoff run signoff/hoopoe_fsync.toml --only
lock,design,bench,coverage,mutants`, the unit benches in tb/unit, the proof of the reset bypass behind the
shift SDC's reset false path, the proof of the ring size range, each proof with its bad input, the flow
through global placement with a check in each mode, `signoff run --early` on the placed design, the floorplan and scan check, and the
self-tests of the two own checks.

## Make targets

| Target | Result |
|---|---|
| `synth` | synthesized netlist at the slow corner |
| `floorplan` | outline, keep-out, pins, macros, taps, power grid and scan flops |
| `global-place`, `place` | global placement with the scan chains stitched, then legal placement |
| `ci-flow` | the flow through global placement and its check in every mode |
| `early`, `check-floorplan` | signoff's early run and the floorplan and scan check on the placed design |
| `bench` | lock, design, bench, coverage and mutants checks of signoff |
| `unit-bench` | each unit bench in tb/unit built by Verilator and run, failing unless it ends with BENCH PASS |
| `cts`, `grt`, `route`, `final` | leaf level and clock trees with repair, global route with hold repair in every mode, detailed route, then the hold cell move, the threshold swap ECO, final report and GDS |
| `eco-hold-move` | hold cells with a load over 40 um away moved beside it on the filled database, the touched nets routed again, with a new attempt after DRT-1231 (part of `final`) |
| `views` | hand-off views in build/views: GDS, netlist, abstract LEF, Liberty (latest and earliest arcs) and SPEF a corner, mode SDCs |
| `clock-report`, `slvt-share`, `scan-shift`, `occ-sim`, `xcheck` | own checks on the routed design (`xcheck` on the synthesized netlist) |
| `checks-selftest` | each own netlist check fed its bad inputs from tests/cases |
| `views-check` | the views read back, and the Liberty model's port timing against the block's |
| `eco-slew` | load split of the nets over the slew limit on the routed database (a trial, outside the final stage; it ran on pass 6 at commit 91d934f) |
| `eco-clock` | BUFx24 for the tree stages above the latest core registers on the filled database, routed again with a new attempt after DRT-1231 (a trial; in the final stage of release 1.0 only, whose database it runs on at commit 2b6018f) |
| `bank-duty` | load-enable banks of the RTL and their duty in the bench's workload run (runs/clock_gating_banks.rst) |
| `power-classes` | the sign-off power check's instance table summed by class (clock cells by kind and depth, registers, hold buffers, other buffers, logic) |
| `hold-classes` | the hold cells of the tree stage, or of global route (`HOLD_STAGE=grt`), counted by session and path class |
| `proof-rst-bypass` | SAT proof that test mode passes each reset port around its synchronizer, then its bad input |
| `proof-ring-size` | SAT proof, clock gates included, that `RING_SIZE` stays in 14 to 21 after a core reset, so the ring limit is a multiple of 4096 units, then its bad input |
| `signoff` | the whole sign-off run, the floorplan check on the routed design, the views, their read-back, the own checks and their self-tests |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file, top `hoopoe_fsync` |
| tb/ | top-level testbench and reference model, unit benches in tb/unit, macro models in tb/models, netlist benches in tb/netlist |
| constraints/ | one SDC a mode (func, shift, capture) |
| flow/ | floorplan, pin, macro, power grid, scan and stage scripts for OpenROAD-flow-scripts |
| scripts/ | the flow check, the floorplan and scan check, the own netlist checks and the layout picture |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |
| runs/ | the table of runs, a record of each run that decided something, signoff.csv |
| tests/cases/ | bad inputs that the own checks must reject |
| doc/ | specification, interface, integration notes and design review |

## Release

The release to chip integration is the set of hand-off views that `make views` writes into build/views
from the final database: the GDS, the netlist with and without physical-only cells, the abstract LEF,
Liberty timing models of `func` at SS and FF with a model for minimum delay at each, SPEF at each corner
and the three mode SDC files.
`make views-check` reads them back and compares the timing model with the block's own timing at
fourteen ports, and `make signoff` runs both. doc/integration.rst gives what each view is good for and
what the chip must provide (clocks, resets, power, the memory window and the tester sequence), with a
table of every timing exception and its reason.

Release 1.0 is the final database of pass 10 (runs/pass10.rst): stages to the tree of pass 8 and global
and detailed routing of pass 9 (commit 29afa51), whose inputs are unchanged, and the final stage at commit
651593a, with `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` run once as one command in the same clone at commit b9ada0e. The release run
`signoff run signoff/hoopoe_fsync.toml --release --out build/signoff_release` then ran on the same database
and ended:

    SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The block meets every limit of the specification that the sign-off command and the own checks measure, and
signoff/pending is empty. The views of pass 10 were built from the routed database and read back by `make
views-check`: the Liberty model agrees with the block within 8.7 ps on maximum
clock-to-output, within 8.2 ps on minimum clock-to-output through its model for minimum delay
(`hoopoe_fsync_<corner>_min.lib`, read with `read_liberty -min`), and exactly at the inputs, whose
constraints hold the block's own derates (flow/views_model.tcl, runs/views_model.rst). Each Liberty view is
written in an OpenROAD session of its own corner, from the mode SDC without its driving cell and loads.

Release 1.0 contains the GDS, the netlists, the abstract LEF, the Liberty models and the models for minimum
delay, the SPEF files and the three mode SDC files that `make views` writes, with doc/integration.rst and
doc/interface.rst. It rebuilds with `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout
(which runs the same stages and sign-off steps one after another from an empty build folder; pass 10 itself
reused the stages of pass 9 to detailed routing with equal content stamps) and then the release run above, with the tools listed under Tools. Its listed misses are the `tiny` ingress
run and the four surviving mutants (3, 92, 106 and 108), each under Open items.
