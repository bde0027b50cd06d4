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
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | `signoff-2` (bench, goals) |
| compressible workload | recorded | 8.675 cycles a byte | `signoff-2` (bench) |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `signoff-2` |
| coverage, in CI | 90% lines and branches | 99.5% lines, 99.4% branches | `signoff-2`, `function` (CI) |
| bench on the synthesised and final netlists | every run passes | 24 of 24 | `signoff-2` (gatesim) |
| final netlist against synthesis | proved equal | proved | `signoff-2` (equiv) |
| final netlist against the RTL | proved equal | not met on the routed database, synthesised before the fix (3,686 of 8,000 registers); every item passes on the scan-stitched and clock-tree databases of the fixed synthesis | `signoff-2`; `rtl-4`, `rtl-5` |
| setup, func, SS, routed | no negative slack | -349.0 ps, 708 endpoints (TNS -35.5 ns), worst from `scan_in[4]` through the ECO's delay cells | `signoff-2` |
| hold, all modes and corners, routed | no negative slack | not met: registers -61.4 ps (shift, SS, one endpoint), outputs -131.3 ps (`apb_prdata` in shift) | `signoff-2` |
| slew, capacitance | Liberty's and the SDC's limits | slew: 52 pins over 0.32 ns at SS; capacitance met | `signoff-2` |
| clock slew, port skew | sign-off's limits | 67 clock pins over 60 ps at TT; port skew 70.5 ps in func | `signoff-2` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 53.1% (9,111.8 um2 of cells with taps, 17,509.7 um2 of macros) | `eco-4`, `scripts/area_report.tcl` |
| SLVT share of cells | at most 25% | 8.48% after the tree | `cts-3`, `make checks` |
| hold buffers | under 8% of cell area | 3.99% after the ECO | `eco-4` |
| static IR drop at the workload's power, SS | within 3% per rail | 2.85% at 44.03 mW | `signoff-2` (ir, power) |
| static IR drop at the IR load (1.25 x the larger of workload and shift, specified SRAM powers) | within 3% per rail | not met: VDD 3.46%, VSS 2.81% at 49.1 mW (workload 39.24 mW with the specified SRAM powers; shift 9.35 mW) | grid estimate at e516f82, `make shift-power` |
| scan groups and chains | balanced within 5% | 16 chains of 513 or 514 flops, four groups of 2,052 or 2,053 | `place-2`, `make check` |
| routing overflow | none | none at every global route | `route-5` |
| DRC, LVS (pins and nets), antennas | clean | DRC and LVS pass; 5 M4 spacing violations at stacked macros, in a database placed before the stack gap; the kit has no antenna rules | `signoff-2` |
| hand-off views | GDS, LEF, Liberty per corner, pin order, netlist, SPEF, SDC | written from the ECO database, one corner a session | `eco-4` |
| congestion map | recorded | `runs/congestion.png`, no GCell over capacity, 70% mean usage | `route-5`, `make congestion` |
| scan shift simulation of the stitched netlist | every chain shifts, each group on its own phase | passes, from every start of the phase counter | `make checks` |
| BIST on the synthesised netlist, one background | correct status for every macro | passes, clean and with a fault in each macro | `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `make checks` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (12 runs), mutants and coverage (both in CI), the constraints of the three modes and of the
flow, and every stage to GDS as a make target: synthesis, floorplan, power grid, scan insertion in four groups of
four chains, placement, clock tree, global route with the clock balance and repair, detailed route, fill, the
ECO on extracted parasitics and the hand-off views. Two whole sign-off runs ran on routed and filled databases
in every mode and at every corner, `signoff-1` before the ECO and `signoff-2` after it. In `signoff-2` 23
checks pass and every miss stands in `signoff/pending` (`runs/second_pass.rst`). The design is flat, so the
check of flat timing across a hierarchy does not apply.

RTL freeze is declared at commit a2d0e6d, the last RTL change (the one-hot funnel offset of the compare pipes,
after the token slice of commit 8b91438). The `rtl` comparison failed because synthesis widened two-word
arrays and renamed read-port registers, not because of the RTL, so the freeze stands. Synthesis now maps
arrays one word a register, and the clock tree merges back the clock muxes that the tree builder clones. With
both, the scan-stitched and clock-tree databases pass every `rtl` item (`rtl-4`, `rtl-5`). The outline stays
at 282 x 188 um: 53% at 1.5:1 gives 280.5 x 188.1 um from the routed area of `route-5` and 281.5 x 188.8 um
from the ECO database of `eco-4`, where utilization is 53.1% (`runs/second_pass.rst`).

Open, each with its figure in `signoff/pending` from `signoff-2`:

- setup at -349.0 ps from `scan_in[4]`, where the ECO's hold repair added delay cells, since the flow's
  constraints timed the scan inputs against `tclk` only; they now also hold them to the func budget on `clk`,
  which no ECO has run with yet;
- hold on a few register endpoints (worst -61.4 ps from `rst_n`) and on `apb_prdata` and `scan_out[11]`, whose
  output hold the ECO does not repair;
- slew (52 pins at SS), clock slew and port skew;
- the five M4 spacing violations and the `rtl` items, both in a database built before their fixes;
- the record of sign-off figures, and the IR load.

`make signoff` has not run to its end from a clean checkout. Run `clean-1` started it with an empty build
folder and reached global route in 1 h 25 min. There the clock tree, which had balanced `clk` against `tclk`
through the group muxes with 481 delay buffers, left setup at -871 ps, and the run was stopped before the
detailed-routing gate. The whole flow takes about seven hours at present, longer than a working session.

Sign-off's `ir` check judges the drop at the workload's power and has no setting for the specification's IR
load, so it passes at 44.03 mW while the load is higher. That item stays open in `signoff/pending` with a
reason starting 'tool:', and the project's own estimate stands in. Shift with random fill draws 9.35 mW
(`make shift-power`), less than the workload, so the load is 1.25 times the workload with the specified SRAM
powers, 49.1 mW. At that load the grid estimate (`scripts/ir_estimate.tcl` with `IR_POWER_MW=39.24`) reads
VDD 3.46% and VSS 2.81%, so VDD is over the 3% target.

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
    make shift-power   # power in scan shift with random fill, from a netlist simulation
    make congestion    # runs/congestion.png from the global-route database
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
