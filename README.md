# Peppermint-LZE

Peppermint-LZE is one of the 32 LZMA compression engines of a storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2,
ended by the end-of-stream marker) on a 64-bit AXI4-Stream, which a standard LZMA1 decoder with an 8 KB
dictionary accepts. The block is one flat level, `lze`, in ASAP7 at 800 MHz, with 12 SRAM macros, full scan
with staggered shift on four phase clocks, memory BIST, and 69 groups of spare cells for fixes in metal alone.
Release 1.2 is signed off: one `make signoff` from a fresh clone of commit f79c4f8 with an empty build folder
(run `clean-11`) built the final database and gave SIGNOFF PASS in the signoff command's whole run, the record and
the kept views included, and every project check passed (section Releases). It is a new layout from the RTL,
with interface revision 2 and the mends of `engine_busy`, `BLOCKS_IN` and the scan port timing. The IR load
stands on the project's estimate, since sign-off's `ir` check cannot take it (section What is closed and what
is open).

![Layout of run clean-11](runs/layout.png)

The layout of run `clean-11` from its final DEF (`make layout-picture`): the 12 macros in sand, named by
wrapper, standard cells coloured by unit (gates without a unit in their name take the unit of the cells on
their nets), the spare cell groups in black, the M8 and M9 straps with VDD in dark red and VSS in light red, and
the hatched keep-out at the northeast corner.

## Targets

Measured figures name the run that gave them. Runs are listed in `runs/README.rst`, and release 1.2 is recorded
in `runs/release_1_2.rst`. `clean-11` is `make signoff` at its default 8 threads from a fresh clone of commit
f79c4f8, with an empty build folder and an empty HOME, through every stage, the views and their repeat, the
signoff command's whole run (`signoff-11`) and the project's checks. Figures of releases 1.0 and 1.1 are in the
section Releases, `runs/closure.rst` and `runs/release_1_1.rst`.

| target | specification | measured | run |
|---|---|---|---|
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | `signoff-11` (bench, goals) |
| compressible workload | recorded | 8.675 cycles a byte | `signoff-11` (bench) |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `signoff-11` |
| coverage, in CI | 90% lines and branches | 99.5% lines, 99.4% branches | `signoff-11`, `function` (CI) |
| bench on the synthesised and final netlists | every run passes | 24 of 24 | `signoff-11` (gatesim) |
| final netlist against synthesis and against the RTL | proved equal | proved, every `rtl` item passes, spare cells in | `signoff-11` (equiv, rtl) |
| setup, every mode, SS, TT and FF, routed | no negative slack | met: func +10.3 ps at SS, +215.8 at TT, +321.7 at FF; shift +1,106.9 and capture +240.8 ps at SS | `signoff-11` |
| hold, every mode, SS, TT and FF, routed | no negative slack | met: +19.8, +10.2 and +3.7 ps (SS, TT, FF) in func, shift and capture alike; outputs met | `signoff-11` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met: slew at most 0.276 ns at SS (0.32 ns) | `signoff-11` |
| clock slew, port skew, clock tree | sign-off's limits | met: clock pins 50.2 ps at most at TT (60 ps); `clk` port registers within 31.8 ps of their mean at SS (62.5 ps); `tclk` buffered | `signoff-11` |
| insertion delay, mean at the registers | recorded | `clk` 540.0, 390.6, 308.7 ps; `pclk` 415.1, 290.1, 218.9 ps (SS, TT, FF) | `signoff-11` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 52.8% with the spare cells; sign-off's own figure 52.0% | `clean-11` (`make check`), `signoff-11` |
| outline | 282 x 188 um, 52,500 to 53,016 um2, 1.49 to 1.51 | 282 x 188 um, 53,016 um2, 1.5 | `signoff-11` (goals) |
| cells | recorded | 57,302 cells, 8,722.3 um2 without taps | `signoff-11` |
| spare cells | 1 to 2% of cell area, placed, tied, unused, kept from repair | 69 groups, 828 cells, 95.6 um2 (1.10% of cell area); every row site within 21.2 um of a group | `clean-11`, `make checks` |
| SLVT share of cells | at most 25% | 9.75% (5,589 of 57,302 cells) | `clean-11`, `make checks` |
| hold buffers | under 8% of cell area | 1.93% (168.5 um2) | `clean-11`, `make checks` |
| power, func workload and shift | recorded | 44.20 mW in func (29.77 mW of it Liberty's macro power), 9.30 mW in shift with random fill | `signoff-11` (power), `clean-11` (`make checks`) |
| static IR drop at the workload's power, SS | within 3% per rail | VDD 2.06%, VSS 0.77% at 44.20 mW | `signoff-11` (ir) |
| static IR drop at the IR load (1.25 x the larger of workload and shift, specified SRAM powers) | within 3% per rail | VDD 2.80%, VSS 2.27% at 49.3 mW (project's estimate) | `clean-11`, `make checks` |
| scan groups and chains | balanced within 5% | 16 chains of 512 or 513 flops, four groups of 2,049 or 2,050; 69 spare flops off the chains | `clean-11`, `make check` |
| routing overflow | none | none at every global route | `clean-11` |
| DRC, LVS, antennas | clean | DRC, LVS and the router check pass; the kit has no antenna rules | `signoff-11` |
| hand-off views | GDS, LEF, Liberty per corner, pin order, netlist, SPEF, SDC | written from the final database, one corner a session, Liberty timing groups in a fixed order; LEF and Liberty checks pass; a second write equals the first in all six kept files; LEF, Liberty, pin order and spare list kept in `views/` and equal to the build's | `clean-11`, `make views view-checks view-repeat`, `signoff-11` (rebuilt) |
| scan shift simulation of the final netlist | every chain shifts, each group on its own phase, memories disabled | passes from every start of the phase counter, 13 memory enables low throughout | `clean-11`, `make checks` |
| BIST on the synthesised and final netlists, one background | correct status for every macro | passes, clean and with a fault in each macro, fail flags and their OR read back | `clean-11`, `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `clean-11`, `make checks` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (its runs and fault patches), mutants and coverage (both in CI), the constraints of the
three modes and of the flow, and every stage to GDS as a make target: synthesis, floorplan, power grid, scan
insertion in four groups of four chains, global placement, spare cells, placement repair, clock tree, global
route with the clock balance and repair, detailed route, fill, the ECO in every sign-off mode and corner, the
post-route repair in four rounds, and the hand-off views with their checks and their repeat. The spare cells
have a project check that is run on bad copies too, and the LEF, Liberty models, pin order and spare list are
kept in `views/`, held to every build by sign-off's `rebuilt` check. One `make signoff` from a fresh clone of
commit f79c4f8 (`clean-11`) built the final database, and on it the signoff command's whole run gives SIGNOFF
PASS (31 checks passing, `lock`, the record's 19 items and the six kept views among them; `frozen`, `antenna`
and `levels` not applicable), and every project check passes. RTL freeze stands at commit a2d0e6d. Interface
revision 2 changes `rtl/lze_apb.sv` and `rtl/lze_apb_engine.sv` after freeze (`ID` 0x4C5A4502, `BIST_STATUS`
bit 18 the OR of the fail flags, design review case M1), and the mends of cases D1 and D2 change
`rtl/lze_ingest.sv`, `rtl/lze_front.sv`, `rtl/lze.sv`, `rtl/lze_apb.sv` and `rtl/lze_apb_engine.sv`.

Open for release 1.2:

- The IR load, which sign-off's `ir` check cannot take (below). It is the only row in `signoff/pending`.
- Two clean builds of the same inputs can give two layouts. Runs `a-1` and `d-1`, and a clean build of
  commit e2ea84b on another machine, mirror 21,398 cells at the end of the clock tree stage and read setup
  -28.3 ps at global route; `clean-9` and `clean-11` mirror 21,397 and read -17.7 ps, and so does `clean-10` in
  its mirroring, stopped at global route. Their placed databases and clock tree inputs are byte-equal. What makes the clock tree stage part was not found. `views/`
  holds the views of the second layout, so a build that gives the first fails sign-off's `rebuilt` check on
  the three Liberty models.
- Hold margin inside the block is small: +3.7 ps at FF in every mode, on `u_coder.read_address[2]` to the scan
  input of `u_coder.u_store.literal0_written[38]` (`signoff-11`). The fourth post-route round judges its
  flavour swaps at SS alone, so hold after them is judged by sign-off only.
- Sign-off's `structure` check does not name the spare cells. It has no finding for them, since their outputs
  have no nets, and an `[[allow]]` entry that matches no finding fails the check, so they are not listed there.
  The project's spare cell check names every one.
- The integration notes give the figures of release 1.1's build `clean-6` where they name no other run; they
  were not renewed from `clean-11`.

Sign-off's `ir` check judges the drop at the workload's power and has no setting for the specification's IR
load. That item stays open in `signoff/pending` with a reason starting 'tool:', and the project's estimate
(`scripts/ir_estimate.tcl`, run by `make checks` from the same run's workload and shift figures) stands in. On
`clean-11` it reads VDD 2.80%, VSS 2.27% at 49.3 mW. At the workload's power the estimate read about 0.7 point
above sign-off on VDD in release 1.1 (`runs/power_grid.rst`). The settings of signoff 1.6d, the version that ran
`signoff-11`, still have no key for that load.

## Releases

| release | commit | runs | what changed | main figures |
|---|---|---|---|---|
| 1.0 | 5980315 | `clean-5`, `signoff-5`, `release-5` | first release: the whole design, signed off | setup +10.7 ps and hold +4.3 ps at worst; 52.7%; 56,793 cells, 8,646.1 um2; 44.21 mW; IR load VDD 2.59%, VSS 2.29% |
| 1.1 | 98cc55b | `clean-6`, `signoff-6`, `release-6` | 69 groups of spare cells in the base layers; views kept in `views/` and held by `rebuilt`; post-route setup repair; pin swaps routed again; no RTL change | setup +5.0 ps and hold +3.3 ps at worst; 52.9%; 57,621 cells, 8,742.2 um2; 44.24 mW; IR load VDD 2.59%, VSS 2.29% at 49.4 mW |
| 1.2 | f79c4f8 | `clean-11`, `signoff-11`, `rec-9`, `release-9` | new layout from the RTL: interface revision 2 (`ID`, `BIST_STATUS` bit 18); `engine_busy` and `BLOCKS_IN` mended; scan ports timed against `scan_phase_clk`; test of a rep of exactly the nice length; post-route repair in four rounds with the capture mode's port budgets; Liberty views in a fixed order with a repeat check | setup +10.3 ps and hold +3.7 ps at worst; 52.8%; 57,302 cells, 8,722.3 um2; 44.20 mW; IR load VDD 2.80%, VSS 2.27% at 49.3 mW |

### Release 1.2

Release 1.2 is commit f79c4f8. `make signoff` at 8 threads from a fresh clone of it, with an empty build folder,
an empty HOME and the locked limits beside the clone, ran for 208 minutes and ended with exit 0
(`clean-11`): SIGNOFF PASS in the whole run (`signoff-11`) with the kept views equal to the build's and the
figures of `runs/signoff.csv` within 2%, and every project check passing. `signoff-11` compared the figures that commit
f79c4f8 holds, those of `rec-d1`, and gave those of `rec-9` to the last digit. `runs/signoff.csv` holds the
figures of `rec-9`, a run with `--record` on the database of `clean-9`, which is byte-equal to `clean-11`'s after the
post-route stage and in its final DEF, and `signoff run --release` with the renewed figures and its own output
folder on the same database (`release-9`) gave SIGNOFF PASS with 31 checks passing. The commits after f79c4f8
change only the README, `doc/` and `runs/`. The record of the
release, with the figures before and after, is `runs/release_1_2.rst`.

Release 1.2 is the full flow from the RTL, laid out anew, since its changes need new logic and delay that the
spare cells of release 1.1 could not give without a change of placement. `make signoff` builds every stage
from the RTL, as CI does to placement, and sign-off has no `[frozen]` table. It carries:

- interface revision 2 (`ID` 0x4C5A4502, `BIST_STATUS` bit 18 `fail`, design review case M1), RTL changed after
  freeze for that interface change;
- `engine_busy` high while a first beat waits in the skid register, also through a BIST run (case D1), and
  `BLOCKS_IN` counting a final beat at its handshake (case D2), RTL changed for these two faults, with bench
  runs `held_beat_bist` and `blocks_in_handshake` that fail before the mend and pass after it;
- the scan ports of group g timed in shift against `tclk_phase<g>_out` at the `scan_phase_clk[g]` pin, with the
  locked limits' scan entry `against = "pin"` (case D3): each scan input gets delay cells for hold in shift, and
  its setup to the SI pins is no path of func, where `scan_en` is low, with the scan check proving the structure
  that this exception rests on;
- a bench case for a rep of exactly the nice length, which ends the search ahead of a longer chain candidate
  (case `nice_length_order`, its fourth block, and the `[[fault]]` `tests/faults/rep_nice_length_strict.patch`),
  with no RTL change;
- a post-route repair in four rounds on extracted wires: three that split off or route again the loads across a
  macro and repair slew, setup and hold, timing the capture mode's port budgets on `tclk` beside the flow SDC's
  on `clk`, and a fourth of threshold voltage swaps alone, each in its cell's footprint and place, timed as
  sign-off's func session times setup;
- Liberty models whose timing groups stand in a fixed order in each pin (`scripts/views/sort_liberty.py`), and
  `make view-repeat` in `make signoff`, which writes the six kept views a second time from the final database and
  fails unless each equals the first write.

The hand-off set: `views/` holds the LEF, the Liberty models at SS, TT and FF, the pin order and the spare list.
`make signoff` or `make views` writes them with the rest of the set into `build/flow/views`: `lze.gds` (SHA-256
7f4ec0ad0324aeaba2deef487152de1c31213ca96897202fff7bc4bb95363c16 of `clean-11`; a rebuild gives the same layout, with
other dates in the GDS headers), the final netlist `lze.v`, `lze_slow.spef`, `lze_typical.spef` and `lze_fast.spef`, and
`lze_func.sdc`, `lze_shift.sdc` and `lze_capture.sdc`. The integration notes are `doc/integration.rst`. Macro
timing and power rest on typical-only fakeram views, so those figures are estimates.

The metal fix of interface revision 2 on release 1.1's database was not released, since sign-off's `routing` and
`drc` still found corner spacing between its new and held wires (`runs/metal_fix_1_1.rst`). Its scripts stay in
the tree outside the build and CI (`flow/metal_fix.mk`, `flow/metal_fix.py`, `flow/metal_fix_timing.tcl`,
`flow/gds_checks.mk`, `flow/base_1_1.digest`, `scripts/base/`, `scripts/checks/gds_layers*`,
`eco/metal_fix.edits`), and they run as `make signoff` at commit abf1348.

### Release 1.1

Release 1.1 is commit 98cc55b. `make signoff THREADS=12` from a fresh clone of it, with an empty build folder
and an empty HOME, ran for 110 minutes and ended with exit 0 (`clean-6`): SIGNOFF PASS in the whole run
with the figures of 1.0's `runs/signoff.csv` compared and the kept views equal to the build's (`signoff-6`), and
every project check passing. `runs/signoff.csv` was then renewed with `--record` on the same final DEF
(`record-s2`), and `signoff run --release` on the database of `clean-6` with the renewed figures and its own
output folder (`release-6`) gave SIGNOFF PASS with 30 checks passing. Its views are those of commit 98cc55b in
`views/`, and the record of the release is `runs/release_1_1.rst`. Three faults of release 1.1 are mended in
release 1.2: `engine_busy` read 0 while a first beat waited in the skid register through a BIST run (case D1),
`BLOCKS_IN` counted a one-beat block taken in the skid cycle only when its beat was written (case D2), and the
scan ports were timed in shift against the mean register arrival, not against `scan_phase_clk` (case D3). Its
hold margin inside the block was +3.3 ps in capture at FF (`signoff-6`).

### Release 1.0

Release 1.0 is commit 5980315. `make signoff THREADS=12` from a fresh clone of it ran for 128 minutes and ended
with exit 0 (`clean-5`): SIGNOFF PASS with 28 checks passing (`signoff-5`), and every project check passing.
`signoff run --release` on the same database (`release-5`) also gave SIGNOFF PASS. Its views are those of
commit 6439671 in `views/`, and its figures are in `runs/closure.rst`.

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
    make post-route    # four rounds on extracted wires, each routed again: three of loads across a macro split off or routed again and slew, setup and hold repair, then one of flavour swaps for setup
    make views view-checks    # the hand-off views and their checks against the final database
    make view-repeat   # the views written a second time from the final database, each equal to the first
    make view-repeat-faults   # view-repeat's comparison and the Liberty ordering on altered copies of the views
    make keep-views    # copy the LEF, Liberty models, pin order and spare list into views/
    make clock-report risk-report   # insertion delay and skew, and the known risks, on the final database
    make layout-picture LAYOUT_RUN=NAME   # runs/layout.png from the final DEF
    make signoff       # from a clean checkout: every stage, the views and their repeat, signoff's whole run, the project's checks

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
