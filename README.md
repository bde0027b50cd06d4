# Peppermint-LZE

Peppermint-LZE is one of the 32 LZMA compression engines of a storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2,
ended by the end-of-stream marker) on a 64-bit AXI4-Stream, which a standard LZMA1 decoder with an 8 KB
dictionary accepts. The block is one flat level, `lze`, in ASAP7 at 800 MHz, with 12 SRAM macros, full scan
with staggered shift on four phase clocks, and memory BIST. It is signed off: one `make signoff` from a fresh
clone of commit 5980315 with an empty build folder (run `clean-5`) built the final database and gave SIGNOFF PASS
in the signoff command's whole run, the record included, and every project check passed (section Release 1.0).
The IR load stands on the project's estimate, since sign-off's `ir` check cannot take it (section What is closed
and what is open).

![Layout of run clean-5](runs/layout.png)

The layout of run `clean-5` from its final DEF (`make layout-picture`): the 12 macros in sand, named by
wrapper, standard cells coloured by unit (gates without a unit in their name take the unit of the cells on
their nets), the M8 and M9 straps with VDD in dark red and VSS in light red, and the hatched keep-out at the
northeast corner.

## Targets

Measured figures name the run that gave them. Runs are listed in `runs/README.rst`, and the release build is
recorded in `runs/closure.rst`. `clean-5` is `make signoff THREADS=12` from a fresh clone of commit 5980315, with
an empty build folder and an empty HOME, through every stage, the views, the signoff command's whole run
(`signoff-5`) and the project's checks: 128 minutes, exit 0. Its final DEF is byte for byte that of the earlier
two-part build `post-route-4`, and every figure of `signoff-5` but the RTL simulation time equals that of
`signoff-4b`, so figures that other records name by `post-route-4` hold for this database.

| target | specification | measured | run |
|---|---|---|---|
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | `signoff-5` (bench, goals) |
| compressible workload | recorded | 8.675 cycles a byte | `signoff-5` (bench) |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `signoff-5` |
| coverage, in CI | 90% lines and branches | 99.5% lines, 99.4% branches | `signoff-5`, `function` (CI) |
| bench on the synthesised and final netlists | every run passes | 24 of 24 | `signoff-5` (gatesim) |
| final netlist against synthesis and against the RTL | proved equal | proved, every `rtl` item passes | `signoff-5` (equiv, rtl) |
| setup, every mode, SS, TT and FF, routed | no negative slack | met: func +10.7 ps at SS, +277.2 at TT, +364.4 at FF; shift +1,040.9 and capture +1,001.9 ps at SS | `signoff-5` |
| hold, every mode, SS, TT and FF, routed | no negative slack | met: func +25.4, +18.1, +8.9 ps; shift +33.5, +24.0, +8.9 ps; capture +4.3, +13.0, +8.1 ps (SS, TT, FF); outputs met | `signoff-5` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met: slew at most 0.256 ns at SS (0.32 ns) | `signoff-5` |
| clock slew, port skew, clock tree | sign-off's limits | met: clock pins 53.8 ps at most at TT (60 ps); `clk` port registers within 25.9 ps of their mean at SS (62.5 ps); `tclk` buffered | `signoff-5` |
| insertion delay, mean at the registers | recorded | `clk` 513.5, 371.5, 293.6 ps; `pclk` 383.3, 267.4, 201.5 ps (SS, TT, FF) | `signoff-5` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 52.7% (8,882.0 um2 of cells with taps, 17,509.7 um2 of macros); sign-off's own figure 51.9% | `clean-5` (`make signoff`); areas by `scripts/area_report.tcl` on `post-route-4`, the same DEF |
| outline | 282 x 188 um, 52,500 to 53,016 um2, 1.49 to 1.51 | 282 x 188 um, 53,016 um2, 1.5 | `signoff-5` (goals) |
| cells | recorded | 56,793 cells, 8,646.1 um2 without taps | `clean-5` |
| SLVT share of cells | at most 25% | 11.72% | `clean-5`, `make checks` |
| hold buffers | under 8% of cell area | 2.38% | `clean-5`, `make checks` |
| power, func workload and shift | recorded | 44.21 mW in func (29.75 mW of it Liberty's macro power), 9.36 mW in shift with random fill | `signoff-5` (power), `clean-5` (`make checks`) |
| static IR drop at the workload's power, SS | within 3% per rail | 2.06% at 44.21 mW | `signoff-5` (ir) |
| static IR drop at the IR load (1.25 x the larger of workload and shift, specified SRAM powers) | within 3% per rail | VDD 2.59%, VSS 2.29% at 49.3 mW (project's estimate) | `clean-5`, `make checks` |
| scan groups and chains | balanced within 5% | 16 chains of 512 or 513 flops, four groups of 2,048 to 2,050 | `clean-5`, `make check` |
| routing overflow | none | none at every global route | `clean-5` |
| DRC, LVS, antennas | clean | DRC, LVS and the router check pass; the kit has no antenna rules | `signoff-5` |
| hand-off views | GDS, LEF, Liberty per corner, pin order, netlist, SPEF, SDC | written from the final database, one corner a session; LEF and Liberty checks pass | `clean-5`, `make views view-checks` |
| scan shift simulation of the final netlist | every chain shifts, each group on its own phase, memories disabled | passes from every start of the phase counter, 13 memory enables low throughout | `clean-5`, `make checks` |
| BIST on the synthesised and final netlists, one background | correct status for every macro | passes, clean and with a fault in each macro | `clean-5`, `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `clean-5`, `make checks` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (12 runs), mutants and coverage (both in CI), the constraints of the three modes and of the
flow, and every stage to GDS as a make target: synthesis, floorplan, power grid, scan insertion in four groups
of four chains, placement, clock tree, global route with the clock balance and repair, detailed route, fill, the
ECO in every sign-off mode and corner, the post-route repair, and the hand-off views with their checks. One
`make signoff` from a fresh clone of commit 5980315 (`clean-5`) built the final database, and on it the signoff
command's whole run gives SIGNOFF PASS with 28 checks passing, the record's 19 items among them (`signoff-5`),
and every project check passes. RTL freeze stands at commit a2d0e6d.

Open:

- The IR load, which sign-off's `ir` check cannot take (below). It is the only row in `signoff/pending`.

Sign-off's `ir` check judges the drop at the workload's power and has no setting for the specification's IR
load. That item stays open in `signoff/pending` with a reason starting 'tool:', and the project's estimate
(`scripts/ir_estimate.tcl`, run by `make checks` from the same run's workload and shift figures) stands in. On
the grid of commit 7f8eaf2, with M8 and M9 straps that cross the keep-out to its VDD bump, it reads VDD 2.59% and
VSS 2.29% at 49.3 mW in `clean-5`. At the workload's power the estimate reads about 0.7 point above sign-off on
VDD (`runs/power_grid.rst`). The settings of signoff 1.6d, the version that ran `signoff-5`, still have no key for
that load.

## Release 1.0

Release 1.0 is commit 5980315. `make signoff THREADS=12` from a fresh clone of it, with an empty build folder
and an empty HOME, ran for 128 minutes and ended with exit 0 (`clean-5`): SIGNOFF PASS in the whole run with the
figures of `runs/signoff.csv` compared (`signoff-5`), and every project check passing. `signoff run --release` on
the same database, with its own output folder (`release-5`), also gave SIGNOFF PASS with 28 checks passing. The
commits after 5980315 change only the README, `doc/` and `runs/`. The hand-off set is built by `make signoff` or `make views` and is
not kept in the repository:

- `build/flow/views/lze.gds`, `lze.lef` and `lze_pins.csv` (pin order)
- `lze_slow.lib`, `lze_typical.lib` and `lze_fast.lib` (SS, TT, FF), each from a session of its own
- `lze.v`, the final netlist, and `lze_slow.spef`, `lze_typical.spef`, `lze_fast.spef`
- `lze_func.sdc`, `lze_shift.sdc` and `lze_capture.sdc`
- `doc/integration.rst`, the integration notes

The open item of the release is the IR load above. Macro timing and power rest on typical-only fakeram views,
so those figures are estimates. The ECO's own router still ends with violations (316 in `clean-5`), which the
post-route repair's router clears (0 in `clean-5`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
design off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with
`read_slang`, Verilator, KLayout with its Python module, and Python 3 with pytest.

## Use

    make test          # what CI runs: model test, bench and mutants, flow to placement, checks, early sign-off
    make model-test    # the reference model against liblzma and the committed cases
    make function      # signoff lock, design, bench and mutants
    make place         # synthesis, floorplan, grid, scan, global placement, spare cells and placement in build/flow
    make spares        # the spare cell stage alone, after global placement (make place-global)
    make check         # floorplan and scan check on the placed database
    make early         # signoff's early run on the placed database
    make ir            # IR estimate on the grid
    make picture       # runs/place.png from the placed database
    make checks        # SLVT share, hold buffers, spare cells, scan shift, four-state reset, BIST on both netlists, IR load
    make faults        # the floorplan, netlist, IR load and spare cell checks on bad copies of their inputs
    make shift-power   # power in scan shift with random fill, from a netlist simulation
    make congestion    # runs/congestion.png from the global-route database
    make cts           # clock tree and repair
    make global-route  # global route, clock balance and repair on global-route parasitics
    make route         # detailed routing, behind the setup gate (ROUTE_SETUP_LIMIT moves it)
    make final eco     # fill and GDS, the ECO in every mode and corner on extracted parasitics
    make post-route    # slew repair and routing again of the ECO router's reported nets
    make views view-checks    # the hand-off views and their checks against the final database
    make keep-views    # copy the LEF, Liberty models, pin order and spare list into views/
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
| `views/` | the hand-off views of the newest release: LEF, Liberty at SS, TT and FF, pin order, spare list |
| `runs/` | the table of runs, run records, pictures and report excerpts |
