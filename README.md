# Peppermint-LZE

Peppermint-LZE is one of the 32 LZMA compression engines of a storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2,
ended by the end-of-stream marker) on a 64-bit AXI4-Stream, which a standard LZMA1 decoder with an 8 KB
dictionary accepts. The block is one flat level, `lze`, in ASAP7 at 800 MHz, with 12 SRAM macros, full scan
with staggered shift on four phase clocks, and memory BIST. The design is not signed off yet.

![Placed layout](runs/place.png)

The placed layout of run `place-282x188` (see the table of runs): the macro columns of the floorplan bands
(chain links, history, probabilities, output FIFO) hatched, the standard cells in green, the M8 and M9 power
pairs through the bump rows and columns, and the keep-out at the northeast corner.

## Targets

Measured figures name the run that gave them. Runs are listed in `runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | signoff bench, `+test=incompressible` |
| compressible workload | recorded | 8.677 cycles a byte | signoff bench, `+test=workload` |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `function` (CI) |
| coverage | 90% lines and branches | 99.5% lines, 99.4% branches | signoff coverage |
| placed setup, func, SS, 5% OCV, 35 ps uncertainty | WNS no worse than -62 ps | -32.0 ps (TNS -116 ps) | `place-ci` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 51.3% at placement | `place-ci` |
| SLVT share of cells | at most 25% | 11.6% at placement | `place-ci` |
| static IR drop at the IR load, SS | within 3% per rail | VDD 5.72%, VSS 3.90% (estimate on the grid at 100 mW, not met) | `make ir`, commit of this README |
| scan groups and chains | balanced within 5% | 16 chains of 508 or 509 flops, four groups of 2,034 | `place-282x188` |
| setup and hold after the clock tree, flow SDC, SS and FF | no negative slack | setup -5.0 ps, hold +10.1 ps (SS) and +6.3 ps (FF) | `cts-2` |
| setup at global route, flow SDC, SS | nearly met before detailed routing | -334 ps, so detailed routing was not started | `route-1` |
| routing overflow | none | none at global route | `route-1` |
| setup and hold in func, shift and capture at SS and FF, routed | no negative slack | not run | |
| hold buffers | under 8% of cell area | 2.46% after the clock tree | `cts-2` |
| scan shift simulation of the stitched netlist | every chain shifts, each group on its own phase | passes, from every start of the phase counter | `make checks` |
| BIST on the synthesised netlist, one background | correct status for every macro | passes, clean and with a fault in each macro | `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `make checks` |
| bench on the synthesised and the placed netlist | every run passes | 24 of 24 | `gatesim-pre3` |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

The figures come from the runs that the table names, at the commits that `runs/README.rst` gives for them. The
latest, `place-ci`, is the placement that CI makes at commit e9bdcd2.

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (12 runs), `signoff run --only lock,design,bench,mutants,coverage`, the constraints of the
three modes and of the flow, synthesis, floorplan, power grid, scan insertion in four groups of four chains,
global placement with timing repair, signoff's early run on the placed database, the project's own checks
(`make checks`), and a clock tree with setup and hold repaired on placement parasitics.

Open: setup at global route (-334 ps in run `route-1`, from the token crossing into the coder band, the
compare funnel's shift-select fan-out and 366 ps of `clk` skew between groups), and so detailed routing, GDS,
the ECO stage, hand-off views and a whole sign-off run; and the IR drop target, since the estimate on the grid
exceeds 3%. The stages after placement exist as scripts (`flow/cts.tcl`, `flow/route.tcl`,
`flow/finish.tcl`, `flow/eco.tcl`, `flow/views.tcl`). Each miss of a whole run will stand in `signoff/pending`
with its figure. The design is flat, so the check of flat timing across a hierarchy does not apply. The outline
is an estimate until RTL freeze, which has not been declared.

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
