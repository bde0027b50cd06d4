# Peppermint-LZE

Peppermint-LZE is one of the 32 LZMA compression engines of a storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2,
ended by the end-of-stream marker) on a 64-bit AXI4-Stream, which a standard LZMA1 decoder with an 8 KB
dictionary accepts. The block is one flat level, `lze`, in ASAP7 at 800 MHz, with 12 SRAM macros, full scan
with staggered shift on four phase clocks, and memory BIST. Its final database gives SIGNOFF PASS in the
signoff command's whole run and passes every project check (runs `post-route-4` and `signoff-4c`). That
database was not built by one `make signoff` from a clean checkout of a single commit, so the design is not
signed off yet (section What is closed and what is open).

![Layout of run post-route-4](runs/layout.png)

The layout of run `post-route-4` from its final DEF (`make layout-picture`): the 12 macros in sand, named by
wrapper, standard cells coloured by unit (gates without a unit in their name take the unit of the cells on
their nets), the M8 and M9 straps with VDD in dark red and VSS in light red, and the hatched keep-out at the
northeast corner.

## Targets

Measured figures name the run that gave them. Runs are listed in `runs/README.rst`, and the release build is
recorded in `runs/closure.rst`. `clean-4` is `make signoff` from a fresh clone of commit 382d06d, through the
ECO; `post-route-4` is `make signoff` at commit 4a8eb48 in the same build folder, where every stage up to the
ECO stood by the content of its inputs and the post-route repair ran on the ECO's database. `signoff-4b` is
the whole sign-off run on that database (SIGNOFF OPEN, only the record open), and `signoff-4c` the same run
with `--record` at commit 327dc21 (SIGNOFF PASS, 27 checks pass, the record written to `runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | `signoff-4b` (bench, goals) |
| compressible workload | recorded | 8.675 cycles a byte | `signoff-4b` (bench) |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `signoff-4b` |
| coverage, in CI | 90% lines and branches | 99.5% lines, 99.4% branches | `signoff-4b`, `function` (CI) |
| bench on the synthesised and final netlists | every run passes | 24 of 24 | `signoff-4b` (gatesim) |
| final netlist against synthesis and against the RTL | proved equal | proved, every `rtl` item passes | `signoff-4b` (equiv, rtl) |
| setup, every mode, SS, TT and FF, routed | no negative slack | met: func +10.7 ps at SS, +277.2 at TT, +364.4 at FF; shift +1,040.9 and capture +1,001.9 ps at SS | `signoff-4b` |
| hold, every mode, SS, TT and FF, routed | no negative slack | met: func +25.4, +18.1, +8.9 ps; shift +33.5, +24.0, +8.9 ps; capture +4.3, +13.0, +8.1 ps (SS, TT, FF); outputs met | `signoff-4b` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met: slew at most 0.256 ns at SS (0.32 ns) | `signoff-4b` |
| clock slew, port skew, clock tree | sign-off's limits | met: clock pins 53.8 ps at most at TT (60 ps); `clk` port registers within 25.9 ps of their mean at SS (62.5 ps); `tclk` buffered | `signoff-4b` |
| insertion delay, mean at the registers | recorded | `clk` 513.5, 371.5, 293.6 ps; `pclk` 383.3, 267.4, 201.5 ps (SS, TT, FF) | `signoff-4b` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 52.7% (8,882.0 um2 of cells with taps, 17,509.7 um2 of macros); sign-off's own figure 51.9% | `post-route-4`, `scripts/area_report.tcl` |
| outline | 282 x 188 um, 52,500 to 53,016 um2, 1.49 to 1.51 | 282 x 188 um, 53,016 um2, 1.5 | `signoff-4b` (goals) |
| cells | recorded | 56,793 cells, 8,646.1 um2 without taps | `post-route-4` |
| SLVT share of cells | at most 25% | 11.72% | `post-route-4`, `make checks` |
| hold buffers | under 8% of cell area | 2.38% | `post-route-4`, `make checks` |
| power, func workload and shift | recorded | 44.21 mW in func (29.75 mW of it Liberty's macro power), 9.36 mW in shift with random fill | `signoff-4b` (power), `clean-4` (`make checks`) |
| static IR drop at the workload's power, SS | within 3% per rail | 2.06% at 44.21 mW | `signoff-4b` (ir) |
| static IR drop at the IR load (1.25 x the larger of workload and shift, specified SRAM powers) | within 3% per rail | VDD 2.59%, VSS 2.29% at 49.3 mW (project's estimate) | `post-route-4`, `make checks` |
| scan groups and chains | balanced within 5% | 16 chains of 512 or 513 flops, four groups of 2,048 to 2,050 | `post-route-4`, `make check` |
| routing overflow | none | none at every global route | `clean-4`, `post-route-4` |
| DRC, LVS, antennas | clean | DRC, LVS and the router check pass; the kit has no antenna rules | `signoff-4b` |
| hand-off views | GDS, LEF, Liberty per corner, pin order, netlist, SPEF, SDC | written from the final database, one corner a session; LEF and Liberty checks pass | `post-route-4`, `make views view-checks` |
| scan shift simulation of the final netlist | every chain shifts, each group on its own phase, memories disabled | passes from every start of the phase counter, 13 memory enables low throughout | `post-route-4`, `make checks` |
| BIST on the synthesised and final netlists, one background | correct status for every macro | passes, clean and with a fault in each macro | `post-route-4`, `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `post-route-4`, `make checks` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (12 runs), mutants and coverage (both in CI), the constraints of the three modes and of the
flow, and every stage to GDS as a make target: synthesis, floorplan, power grid, scan insertion in four groups
of four chains, placement, clock tree, global route with the clock balance and repair, detailed route, fill, the
ECO in every sign-off mode and corner, the post-route repair, and the hand-off views with their checks. On the
final database the signoff command's whole run gives SIGNOFF PASS (`signoff-4c`, with the record), and every
project check passes. RTL freeze stands at commit a2d0e6d.

Open:

- A single `make signoff` from a clean checkout of the release commit. `clean-4` ran from a clean clone of
  382d06d to the end of its checks, and its sign-off run (`signoff-4`) failed on two nets that the ECO's router
  left open and on 17 slew pins at SS. The post-route repair stage that mended both (commit 4a8eb48) then ran on
  that database in the same build folder. The whole chain takes about 2 h 15 min on 12 threads.
- The IR load, which sign-off's `ir` check cannot take (below).

Sign-off's `ir` check judges the drop at the workload's power and has no setting for the specification's IR
load. That item stays open in `signoff/pending` with a reason starting 'tool:', and the project's estimate
(`scripts/ir_estimate.tcl`, run by `make checks` from the same run's workload and shift figures) stands in. On
the grid of commit 7f8eaf2, with M8 and M9 straps that cross the keep-out to its VDD bump, it reads VDD 2.59% and
VSS 2.29% at 49.3 mW. At the workload's power the estimate reads about 0.7 point above sign-off on VDD
(`runs/power_grid.rst`).

## Release 1.0

Release 1.0 is commit 327dc21. Its flow is the flow of 4a8eb48, whose `make signoff` gave the figures above on
the database of `clean-4` (`post-route-4`, `signoff-4b`), and its pending list holds only the IR load. On that
database `signoff-4c` gave SIGNOFF PASS and recorded the figures in `runs/signoff.csv` (commit 3a24e16), and
`signoff run --release` gave SIGNOFF PASS with 28 checks passing, the record among them (run `release-4`). The design is not signed off, for the reason
above. The hand-off set is built by `make signoff` or `make views` and is
not kept in the repository:

- `build/flow/views/lze.gds`, `lze.lef` and `lze_pins.csv` (pin order)
- `lze_slow.lib`, `lze_typical.lib` and `lze_fast.lib` (SS, TT, FF), each from a session of its own
- `lze.v`, the final netlist, and `lze_slow.spef`, `lze_typical.spef`, `lze_fast.spef`
- `lze_func.sdc`, `lze_shift.sdc` and `lze_capture.sdc`
- `doc/integration.rst`, the integration notes

The open items of the release are those listed above. Macro timing and power rest on typical-only fakeram views,
so those figures are estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
design off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with
`read_slang`, Verilator, KLayout with its Python module, and Python 3 with pytest.

## Use

    make test          # what CI runs: model test, bench and mutants, flow to placement, checks, early sign-off
    make model-test    # the reference model against liblzma and the committed cases
    make function      # signoff lock, design, bench and mutants
    make place         # synthesis, floorplan, grid, scan and placement in build/flow
    make check         # floorplan and scan check on the placed database
    make early         # signoff's early run on the placed database
    make ir            # IR estimate on the grid
    make picture       # runs/place.png from the placed database
    make checks        # SLVT share, hold buffers, scan shift, four-state reset, BIST on both netlists, IR load
    make faults        # the floorplan, netlist and IR load checks on bad copies of their inputs
    make shift-power   # power in scan shift with random fill, from a netlist simulation
    make congestion    # runs/congestion.png from the global-route database
    make cts           # clock tree and repair
    make global-route  # global route, clock balance and repair on global-route parasitics
    make route         # detailed routing, behind the setup gate (ROUTE_SETUP_LIMIT moves it)
    make final eco     # fill and GDS, the ECO in every mode and corner on extracted parasitics
    make post-route    # slew repair and routing again of the ECO router's reported nets
    make views view-checks    # the hand-off views and their checks against the final database
    make clock-report risk-report   # insertion delay and skew, and the known risks, on the final database
    make layout-picture LAYOUT_RUN=NAME   # runs/layout.png from the final DEF
    make signoff       # everything from a clean checkout past the setup gate, views, signoff's whole run, the project's checks

`BUILD=build/NAME` moves a flow run to another folder. Every stage reruns when the content of its inputs
changes. `build` may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the macro models and the fault-injection package |
| `model/` | the reference model, its test and the case generator |
| `tests/cases/` | generated input blocks and expected streams |
| `tests/unit/` | unit benches of the front end, back end and infrastructure |
| `constraints/` | SDC for `func`, `shift`, `capture` and the flow |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records, pictures and report excerpts |
