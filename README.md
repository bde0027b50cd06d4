# Peppermint-LZE

Peppermint-LZE is one of the 32 LZMA compression engines of a storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2,
ended by the end-of-stream marker) on a 64-bit AXI4-Stream, which a standard LZMA1 decoder with an 8 KB
dictionary accepts. The block is one flat level, `lze`, in ASAP7 at 800 MHz, with 12 SRAM macros, full scan
with staggered shift on four phase clocks, and memory BIST. The design is not signed off yet.

![Routed layout](runs/route.png)

The routed and filled layout of run `route-5` (see the table of runs): the macro columns of the floorplan
bands (chain links, history, probabilities, output FIFO), the cells and fill in green, the signal layers M2
to M7, the M8 and M9 power pairs, and the keep-out at the northeast corner.

## Targets

Measured figures name the run that gave them. Runs are listed in `runs/README.rst`; the first full pass is in
`runs/full_pass.rst`.

| target | specification | measured | run |
|---|---|---|---|
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | `signoff-1` (bench, goals) |
| compressible workload | recorded | 8.675 cycles a byte | `signoff-1` (bench) |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `signoff-1` |
| coverage, in CI | 90% lines and branches | 99.5% lines, 99.4% branches | `signoff-1`, `function` (CI) |
| bench on the synthesised and final netlists | every run passes | 24 of 24 | `signoff-1` (gatesim) |
| final netlist against synthesis | proved equal | proved | `signoff-1` (equiv) |
| final netlist against the RTL | proved equal | not met: 3,675 of 7,987 registers differ, cause open | `signoff-1` (rtl) |
| setup, func, SS, routed | no negative slack | -152.6 ps, 274 endpoints (TNS -9.2 ns) | `signoff-1` |
| hold, all modes and corners, routed | no negative slack | not met: worst -172.6 ps (capture, SS); ECO not finished | `signoff-1` |
| slew, capacitance | Liberty's and the SDC's limits | 349 pins over 0.32 ns at SS, one net at 25.4 fF | `signoff-1` |
| clock slew, port skew | sign-off's limits | 60 clock pins over 60 ps at TT; port skew 67 ps in func | `signoff-1` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 52.7% | `route-5`, `scripts/area_report.tcl` |
| SLVT share of cells | at most 25% | 8.48% after the tree | `cts-3`, `make checks` |
| hold buffers | under 8% of cell area | 1.97% after global route | `route-5` |
| static IR drop at the workload's power, SS | within 3% per rail | VDD 2.85%, VSS 1.15% at 43.96 mW | `signoff-1` (ir, power) |
| static IR drop at the IR load (1.25 x workload or shift) | within 3% per rail | not met: 3.55% on both rails at 55.0 mW (1.25 x the workload; shift power not measured yet) | `make ir IR_POWER_MW=43.963`, grid estimate |
| scan groups and chains | balanced within 5% | 16 chains of 513 or 514 flops, four groups of 2,052 or 2,053 | `place-2`, `make check` |
| routing overflow | none | none at every global route | `route-5` |
| DRC, LVS (pins and nets), antennas | clean | DRC and LVS pass; 5 M4 spacing violations at stacked macros in routing; the kit has no antenna rules | `signoff-1` |
| scan shift simulation of the stitched netlist | every chain shifts, each group on its own phase | passes, from every start of the phase counter | `make checks` |
| BIST on the synthesised netlist, one background | correct status for every macro | passes, clean and with a fault in each macro | `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `make checks` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (12 runs), mutants and coverage (both in CI), the constraints of the three modes and of the
flow, and every stage to GDS as a make target: synthesis, floorplan, power grid, scan insertion in four groups of
four chains, placement, clock tree, global route with the clock balance and repair, detailed route and fill.
The first whole sign-off run (`signoff-1`) ran on the routed and filled database in every mode and at every
corner: 23 checks pass. The design is flat, so the check of flat timing across a hierarchy does not apply.

RTL freeze is declared at commit a2d0e6d, the last RTL change (the one-hot funnel offset of the compare pipes,
after the token slice of commit 8b91438). The open `rtl` item may reopen it, since its cause is not known yet.
The outline stays at 282 x 188 um: 53% at 1.5:1 from the routed area gives 280.5 x 188.1 um
(`runs/full_pass.rst`).

Open, each with its figure in `signoff/pending`: the `rtl` comparison; setup at -152.6 ps at the history
banks' write data; hold in every mode; slew, capacitance, clock slew and port skew; 5 M4 spacing violations
where macros are stacked without a gap; and the record of sign-off figures. The ECO stage ran its repairs
(setup to -33.4 ps on its own view, 220 hold buffers) but its routing was killed for memory beside the
sign-off run, so it has to run again alone, and the hand-off views, which are written from its database, have
not been written. `make signoff` builds every stage from a clean checkout and runs the project's checks and
the whole sign-off run; it has not been run from a clean checkout yet, and with these misses it ends in
failure.

Sign-off's `ir` check judges the drop at the workload's power and has no setting for the specification's IR
load (1.25 times the larger of the workload's and shift's power), so it passes at 43.96 mW while the load is
higher. That item stays open in `signoff/pending` with a reason starting 'tool:', and the project's own grid
estimate stands in: `make ir IR_POWER_MW=43.963` reads 3.55% on both rails at 55.0 mW, over the 3% target, and
shift power has not been measured yet.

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
    make checks        # SLVT share, hold buffers, scan shift, four-state reset and BIST netlist simulations
    make cts           # clock tree and repair
    make global-route  # global route, clock balance and repair on global-route parasitics
    make route         # detailed routing, behind the setup gate (ROUTE_SETUP_LIMIT moves it)
    make final eco views   # fill and GDS, the ECO on extracted parasitics, the hand-off views
    make signoff       # everything from a clean checkout, the project's checks, and signoff's whole run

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
