# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives the coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores
them in DRAM rings of 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick
sends the newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station
time. The block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

![Routed hoopoe_fsync](runs/hoopoe_fsync_route.png)

The picture shows the routed block of the first pass to GDS (runs/pass1.rst): the PLL keep-out on the west
edge, the four slice-index macros against the north edge, the crossing-buffer and flow-context macros in the
east region and the two read-buffer macros near the south-east corner.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, integration notes are
in doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The design is not signed off. One pass has gone from RTL to GDS and a whole sign-off run (runs/pass1.rst).
That pass was built from the RTL of commit 533fdbd, before the timing work on the RTL, and its `signoff run
--record` ended SIGNOFF OPEN with 21 checks passing, among them DRC, LVS, routing, static IR drop, grid,
equivalence, gate-level simulation, crossings and constraints. Its misses stand in signoff/pending. The RTL
has since been pipelined for the placed core clock and now places at -69.3 ps against the -47 ps goal. RTL
freeze has not been declared, so the outline is still derived from the trial netlist.

The following table gives the specification's targets against the measured results. Rows marked CI come
from the CI run (`make ci`) of commit b771635 on a clean checkout. Rows marked pass 1 come from the routed
database of the first pass and its recorded sign-off run (runs/signoff.csv), and rows marked snapshot from
the last placement of runs/place_timing.rst (RTL of commit b4b84f3). Every timing figure rests on the
typical-only SRAM views and is an estimate on paths through the macros.

| Item | Target | Measured | Run |
|---|---|---|---|
| rx beats per 1000 rx cycles | 1000 | 1000 | CI, bench `test=workload` |
| egress beats per 1000 core cycles | 1000 | 1000 | `make bench`, bench `test=workload` |
| tick to first read, core cycles | at most 7 | 7 (upper bound read at the ports) | CI, bench `test=workload` |
| bench runs | all pass | 12 of 12 pass | CI, `make bench` |
| line and branch coverage | 90%, 90% | 99.54% of lines, 98.87% of branches | CI, `make bench` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | CI, `make bench` |
| cells at synthesis, NUM_FLOWS 24 | about 50,000 | 93,491 (open) | snapshot 04:15 |
| core_clk setup slack at placement, SS, 5% OCV | no worse than -47 ps | -69.3 ps in func and capture, shift +296 ps (open) | snapshot 04:15, ideal clocks |
| rx, ref, cfg and scan clocks at placement | met | met in all three modes | snapshot 04:15 |
| core_clk setup slack at global placement | no worse than -47 ps | -75.9 ps in func and capture, shift +296.9 ps (open) | CI, `make ci-flow` |
| setup and hold after routing, SS, TT, FF | met | setup -217.4 ps, hold -72.3 ps (open) | pass 1 |
| core insertion delay, SS, every mode | 350 ps | 594.7 ps func, 690.9 ps shift (open) | pass 1, runs/clock_report.rst |
| core skew, every mode | 80 ps | 103.4 ps (open) | same |
| rx insertion delay and skew, SS | 350 ps, 80 ps | 322.7 ps and 47.3 ps in func, 540.8 ps insertion in shift (open) | same |
| SLVT share of cells | at most 35% | 2.02% | pass 1, `make slvt-share` |
| static IR drop | 3% a rail | 2.66% VDD, 2.94% VSS | pass 1, signoff ir |
| DRC, LVS | clean | 0 judged violations, LVS pass | pass 1, signoff drc and lvs |
| starting utilization, outline | 54%, 1.25:1 | 53.99%, 1.250 | CI, `make check-floorplan` |
| scan chain balance | within 10% | 1,282 to 1,285 registers in 15 chains, 366 in the ref and cfg chain | same |
| scan chains | 16, shift through each | 16, all 16 shift in simulation | pass 1, `make scan-shift` |
| OCC pulses | two a capture, none in shift or at a mode change | 8 of 8 items pass | pass 1, `make occ-sim` |
| control outputs known after reset | no X | 10 of 10 items pass | pass 1, `make xcheck` |

## Open items

- Placed core_clk slack is -69.3 ps against -47 ps. The worst paths are the reader's tick address sum from
  the ring base and the crossing-buffer scan select (runs/place_timing.rst).
- The routed pass misses setup on the OCC A clock-gate enable, because the tree builder balanced the OCC
  control flops against the core registers. The flow now builds the trees only behind the OCC multiplexers
  and keeps the OCC cells at their pins. These two flow changes came after the pass and have not been
  routed. Pass 1 ran with the flow of this repository except those two (flow/cts.mk, flow/cts_pre.tcl).
- Core insertion delay and skew miss in every mode. In shift scan_clk reaches both OCC multiplexers
  unbuffered, and the core clock trunk under the index band is not built.
- Port hold on mem_rdata, hold at the fast corner on scan hops and output hold of reg_rdata in shift are
  not repaired. The test_mode and scan_clk nets exceed the slew limit and the scan ports have no port
  buffer.
- The signoff rtl check cannot pair 3,947 RTL registers with the netlist, mostly per-flow arrays that
  synthesis maps to flip-flops under generated names, so it proves neither them nor the outputs behind
  them. The synthesized-to-final equivalence and the gate-level runs of every bench test pass.
- The block holds about 93,500 cells at 24 flows against a planned 50,000, mostly per-flow state in the
  slot table and the read side.
- Two bench tests fail and are kept outside the sign-off list as listed misses: `+test=ring_min` (a ring of
  2^13 units stops taking frames once the write pointer passes unit 4096) and `+test=tiny` (one-beat frames
  enter at 47 per mille with flows in turn). The long run `+test=ring_high` passes and is kept out for its
  run time.
- The four-state run judges `mem_wlast` and `tx_tlast` only while their valid is high, and neither valid
  rose in that run.
- `make signoff` has not yet been run end to end from a clean checkout. The self-tests of the own netlist
  checks (`make checks-selftest`, 13.5 minutes on a routed database) were run on the pass 1 database and
  are not part of CI.
- The locked limits set the planned size to 100,000 cells, twice the requirement's 50,000, so signoff's
  size check would accept up to 150,000. The planned 50,000 is the figure this README measures against.

## Tools

The following tools must be on the PATH: `signoff` (the project's sign-off command), Verilator 5, Yosys
with read_slang, OpenROAD with OpenSTA, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) and its ASAP7 platform.

## Test command

    make ci

`.ci/run` calls this command. It runs `signoff run signoff/hoopoe_fsync.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with a check in each mode, `signoff
run --early` on the placed design, the floorplan and scan check, and the self-tests of the two own checks.

## Make targets

| Target | Result |
|---|---|
| `synth` | synthesized netlist at the slow corner |
| `floorplan` | outline, keep-out, pins, macros, taps, power grid and scan flops |
| `global-place`, `place` | global placement with the scan chains stitched, then legal placement |
| `ci-flow` | the flow through global placement and its check in every mode |
| `early`, `check-floorplan` | signoff's early run and the floorplan and scan check on the placed design |
| `bench` | lock, design, bench, coverage and mutants checks of signoff |
| `cts`, `grt`, `route`, `final` | clock trees with repair, global route, detailed route, final report and GDS |
| `views` | hand-off views in build/views: GDS, netlist, abstract LEF, Liberty and SPEF a corner, mode SDCs |
| `clock-report`, `slvt-share`, `scan-shift`, `occ-sim`, `xcheck` | own checks on the routed design |
| `checks-selftest` | each own netlist check fed its bad inputs from tests/cases |
| `signoff` | the whole sign-off run, the floorplan check on the routed design, the views and the own checks |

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
