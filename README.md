# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives the coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores
them in DRAM rings of 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick
sends the newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station
time. The block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

![Placed hoopoe_fsync](runs/hoopoe_fsync_place.png)

The picture shows the placed block (run `place_first` B, see runs/place_first.rst): the PLL keep-out on the
west edge, the four slice-index macros against the north edge, the crossing-buffer and flow-context macros
in the east region and the two read-buffer macros near the south-east corner.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, integration notes are
in doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The design is not signed off. It has been taken through synthesis, floorplan, scan stitching and placement.
No clock tree, routing or GDS has been completed, and placed timing misses the core clock by about 360 ps.

The following table gives the specification's targets against the measured results. Every figure comes
from commit 7bdcdeb, from the CI run (`make ci`) on a clean checkout unless the run column says otherwise.
Figures that rest on the typical-only SRAM views are estimates.

| Item | Target | Measured | Run |
|---|---|---|---|
| rx beats per 1000 rx cycles | 1000 | 1000 | bench `test=workload` |
| egress beats per 1000 core cycles | 1000 | 998 (open) | bench `test=workload` |
| tick to first read, core cycles | at most 7 | 7 (upper bound read at the ports) | bench `test=workload` |
| bench runs | all pass | 11 of 11 pass | `signoff run --only lock,design,bench,mutants` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 20 of 30, 13 of 20 (open) | same |
| cells at synthesis, NUM_FLOWS 24 | about 50,000 | 92,951 (open) | `make synth` |
| core_clk setup slack at placement, SS, 5% OCV | no worse than -47 ps | -358.2 ps (func and capture), shift +137.5 ps (open) | `make ci-flow`, ideal clocks, no repair |
| rx, ref, cfg and scan clocks at placement | met | met in all three modes | same |
| starting utilization | 54% | 53.89% | `make check-floorplan` |
| outline aspect | 1.25:1 | 1.250 | same |
| scan chains, core and rx balance | 16, within 10% | 16, core and rx 1203 to 1285 flops (6.4%), ref and cfg 366 | same |
| constraints and taps (signoff early) | pass | PARTIAL, every judged check passes | `make early` |
| core and rx insertion delay | 350 ps | 490 to 615 ps at a trial tree (open, estimate) | runs/insertion_trial.rst |
| skew, SLVT share, IR drop, DRC, LVS | per specification | not measured | none |

## Open items

- Placed core_clk slack misses by about 360 ps. The worst paths are in the RTL: the reader's read-address
  adder, the slot table's row update from the writer, the raw flow-context read into the index address, and
  the `mem_wready` and `tx_tready` fan-out to the 256-bit port registers (runs/place_first.rst).
- The block holds about 93,000 cells at 24 flows against a planned 50,000, mostly per-flow state in the
  slot table and the read side (runs/synth_flows.rst).
- The egress figure reads 998 at 24 flows in the sustained workload.
- At 24 flows a full 200 Gb/s port at 60 Hz brings frames of about 17.4 MB, above the 16 MiB that the
  index entry allows (doc/design_review.rst, Coverage).
- Mutants: the score is below both bars (signoff/pending).
- The locked limits set the planned size to 100,000 cells, twice the requirement's 50,000, so signoff's
  size check would accept up to 150,000. The planned 50,000 is the figure this README measures against.
- The clock trees, routing, GDS, full sign-off, the insertion and skew report, the scan shift, four-state
  and OCC netlist simulations, and the hand-off views are not built yet.

## Tools

The following tools must be on the PATH: `signoff` (the project's sign-off command), Verilator 5, Yosys
with read_slang, OpenROAD with OpenSTA, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) and its ASAP7 platform.

## Test command

    make ci

`.ci/run` calls this command. It runs `signoff run signoff/hoopoe_fsync.toml --only
lock,design,bench,mutants`, the flow through global placement with a check in each mode, `signoff run
--early` on the placed design, the floorplan and scan check, and the self-tests of the two own checks.

## Make targets

| Target | Result |
|---|---|
| `synth` | synthesized netlist at the slow corner |
| `floorplan` | outline, keep-out, pins, macros, taps, power grid and scan flops |
| `global-place`, `place` | global placement with the scan chains stitched, then legal placement |
| `ci-flow` | the flow through global placement and its check in every mode |
| `early`, `check-floorplan` | signoff's early run and the floorplan and scan check on the placed design |
| `bench` | lock, design, bench and mutants checks of signoff |
| `cts`, `route`, `final`, `signoff` | later stages, written but not yet completed |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file, top `hoopoe_fsync` |
| tb/ | top-level testbench and reference model, unit benches in tb/unit, macro models in tb/models |
| constraints/ | one SDC a mode (func, shift, capture) |
| flow/ | floorplan, pin, macro, power grid, scan and stage scripts for OpenROAD-flow-scripts |
| scripts/ | the flow check, the floorplan and scan check and the layout picture |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must reject |
| doc/ | specification, interface, integration notes and design review |
