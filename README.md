# Peppermint-LZE

Peppermint-LZE is one of the 32 LZMA compression engines of a storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2,
ended by the end-of-stream marker) on a 64-bit AXI4-Stream, which a standard LZMA1 decoder with an 8 KB
dictionary accepts. The block is one flat level, `lze`, in ASAP7 at 800 MHz, with 12 SRAM macros, full scan
with staggered shift on four phase clocks, memory BIST, and 69 groups of spare cells for fixes in metal alone.
Release 1.1 is signed off: one `make signoff` from a fresh clone of commit 98cc55b with an empty build folder
(run `clean-6`) built the final database and gave SIGNOFF PASS in the signoff command's whole run, the record and
the kept views included, and every project check passed (section Releases). The IR load stands on the project's
estimate, since sign-off's `ir` check cannot take it (section What is closed and what is open).
Release 1.2 is in progress and not signed off (section Release 1.2 in progress). It is a new layout from the
RTL, with interface revision 2 and the mends of `engine_busy`, `BLOCKS_IN` and the scan port timing.

![Layout of run clean-6](runs/layout.png)

The layout of run `clean-6` from its final DEF (`make layout-picture`): the 12 macros in sand, named by
wrapper, standard cells coloured by unit (gates without a unit in their name take the unit of the cells on
their nets), the spare cell groups in black, the M8 and M9 straps with VDD in dark red and VSS in light red, and
the hatched keep-out at the northeast corner.

## Targets

Measured figures name the run that gave them. Runs are listed in `runs/README.rst`, and release 1.1 is recorded
in `runs/release_1_1.rst`. `clean-6` is `make signoff THREADS=12` from a fresh clone of commit 98cc55b, with an
empty build folder and an empty HOME, through every stage, the views, the signoff command's whole run
(`signoff-6`) and the project's checks. Figures of release 1.0 are in the section Releases and in
`runs/closure.rst`.

| target | specification | measured | run |
|---|---|---|---|
| incompressible blocks, steady state | at most 18.05 cycles a byte | 17.966 | `signoff-6` (bench, goals) |
| compressible workload | recorded | 8.675 cycles a byte | `signoff-6` (bench) |
| streams decoded by liblzma | every case | every case | `make model-test` |
| bench, mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `signoff-6` |
| coverage, in CI | 90% lines and branches | 99.5% lines, 99.4% branches | `signoff-6`, `function` (CI) |
| bench on the synthesised and final netlists | every run passes | 24 of 24 | `signoff-6` (gatesim) |
| final netlist against synthesis and against the RTL | proved equal | proved, every `rtl` item passes, spare cells in | `signoff-6` (equiv, rtl) |
| setup, every mode, SS, TT and FF, routed | no negative slack | met: func +5.0 ps at SS, +281.8 at TT, +368.0 at FF; shift +1,038.6 and capture +996.8 ps at SS | `signoff-6` |
| hold, every mode, SS, TT and FF, routed | no negative slack | met: func +24.4, +15.8, +3.8 ps; shift +34.8, +24.1, +3.8 ps; capture +34.8, +13.9, +3.3 ps (SS, TT, FF); outputs met | `signoff-6` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met: slew at most 0.270 ns at SS (0.32 ns) | `signoff-6` |
| clock slew, port skew, clock tree | sign-off's limits | met: clock pins 54.7 ps at most at TT (60 ps); `clk` port registers within 45.4 ps of their mean at SS (62.5 ps); `tclk` buffered | `signoff-6` |
| insertion delay, mean at the registers | recorded | `clk` 536.3, 388.8, 307.6 ps; `pclk` 383.3, 267.4, 201.5 ps (SS, TT, FF) | `signoff-6` |
| utilization (cells, taps, macros over core less keep-out) | 53% at the final database | 52.9% with the spare cells; sign-off's own figure 52.1% | `clean-6` (`make check`), `signoff-6` |
| outline | 282 x 188 um, 52,500 to 53,016 um2, 1.49 to 1.51 | 282 x 188 um, 53,016 um2, 1.5 | `signoff-6` (goals) |
| cells | recorded | 57,621 cells, 8,742.2 um2 without taps | `signoff-6` |
| spare cells | 1 to 2% of cell area, placed, tied, unused, kept from repair | 69 groups, 828 cells, 95.6 um2 (1.09% of cell area); every row site within 21.2 um of a group | `clean-6`, `make checks` |
| SLVT share of cells | at most 25% | 11.57% (6,665 of 57,621 cells) | `clean-6`, `make checks` |
| hold buffers | under 8% of cell area | 2.34% (204.7 um2) | `clean-6`, `make checks` |
| power, func workload and shift | recorded | 44.24 mW in func (29.75 mW of it Liberty's macro power), 9.36 mW in shift with random fill | `signoff-6` (power), `clean-6` (`make checks`) |
| static IR drop at the workload's power, SS | within 3% per rail | 2.06% at 44.24 mW | `signoff-6` (ir) |
| static IR drop at the IR load (1.25 x the larger of workload and shift, specified SRAM powers) | within 3% per rail | VDD 2.59%, VSS 2.29% at 49.4 mW (project's estimate) | `clean-6`, `make checks` |
| scan groups and chains | balanced within 5% | 16 chains of 512 or 513 flops, four groups of 2,048 to 2,050; 69 spare flops off the chains | `clean-6`, `make check` |
| routing overflow | none | none at every global route | `clean-6` |
| DRC, LVS, antennas | clean | DRC, LVS and the router check pass; the kit has no antenna rules | `signoff-6` |
| hand-off views | GDS, LEF, Liberty per corner, pin order, netlist, SPEF, SDC | written from the final database, one corner a session; LEF and Liberty checks pass; LEF, Liberty, pin order and spare list kept in `views/` and equal to the build's | `clean-6`, `make views view-checks`, `signoff-6` (rebuilt) |
| scan shift simulation of the final netlist | every chain shifts, each group on its own phase, memories disabled | passes from every start of the phase counter, 13 memory enables low throughout | `clean-6`, `make checks` |
| BIST on the synthesised and final netlists, one background | correct status for every macro | passes, clean and with a fault in each macro | `clean-6`, `make checks` |
| four-state reset simulation (Icarus) | no unknown control output | passes | `clean-6`, `make checks` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL with three compare lanes, the
self-checking bench (12 runs), mutants and coverage (both in CI), the constraints of the three modes and of the
flow, and every stage to GDS as a make target: synthesis, floorplan, power grid, scan insertion in four groups
of four chains, global placement, spare cells, placement repair, clock tree, global route with the clock
balance and repair, detailed route, fill, the ECO in every sign-off mode and corner, the post-route repair of
slew and setup, and the hand-off views with their checks. The spare cells have a project check that is run on
bad copies too, and the LEF, Liberty models, pin order and spare list are kept in `views/`, held to every build
by sign-off's `rebuilt` check. One `make signoff` from a fresh clone of commit 98cc55b (`clean-6`) built the final
database, and on it the signoff command's whole run gives SIGNOFF PASS (29 checks passing, the record's 19 items and the six kept views among them), and every project
check passes. RTL freeze stands at commit a2d0e6d, and release 1.1 changed no RTL. Interface revision 2
changes `rtl/lze_apb.sv` and `rtl/lze_apb_engine.sv` after freeze (`ID` 0x4C5A4502, `BIST_STATUS` bit 18 the
OR of the fail flags, design review case M1), and the mends of cases D1 and D2 change `rtl/lze_ingest.sv`,
`rtl/lze_front.sv`, `rtl/lze.sv`, `rtl/lze_apb.sv` and `rtl/lze_apb_engine.sv`, for release 1.2.

Open for release 1.1:

- Three faults of release 1.1, mended for release 1.2: `engine_busy` reads 0 while a first beat waits in the
  skid register through a BIST run (case D1); `BLOCKS_IN` counts a one-beat block taken in the skid cycle only
  when its beat is written (case D2); the scan ports were timed in shift against the mean register arrival, not
  against `scan_phase_clk`, so hold at every chain's first flop was never checked against a controller that
  launches `scan_in` from that pin's edge (case D3).

- The IR load, which sign-off's `ir` check cannot take (below). It is the only row in `signoff/pending`.
- Sign-off's `structure` check does not name the spare cells. It has no finding for them, since their outputs
  have no nets, and an `[[allow]]` entry that matches no finding fails the check, so they are not listed there.
  The project's spare cell check names every one.
- Hold margin inside the block is small: +3.3 ps in capture and +3.8 ps in func and shift at FF (`signoff-6`).
- The path into `u_front.u_match.b_window[0][57]` hangs on one 80 um net. The ECO's router left it at -27.0
  and -52.5 ps in two runs, and the post-route repair's setup pass brought it back (`runs/release_1_1.rst`).

Sign-off's `ir` check judges the drop at the workload's power and has no setting for the specification's IR
load. That item stays open in `signoff/pending` with a reason starting 'tool:', and the project's estimate
(`scripts/ir_estimate.tcl`, run by `make checks` from the same run's workload and shift figures) stands in. On
the grid of commit 7f8eaf2, with M8 and M9 straps that cross the keep-out to its VDD bump, it reads VDD 2.59%, VSS 2.29% at 49.4 mW in
`clean-6`. At the workload's power the estimate reads about 0.7 point above sign-off on VDD
(`runs/power_grid.rst`). The settings of signoff 1.6d, the version that ran `signoff-6`, still have no key for
that load.

### Release 1.2 in progress

Release 1.2 is the full flow from the RTL, laid out anew, since its changes need new logic and delay that the
spare cells of release 1.1 could not give without a change of placement. `make signoff` again builds every stage
from the RTL, as CI does to placement, and sign-off has no `[frozen]` table. The record of the work is
`runs/release_1_2.rst`. It carries:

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
  (case `nice_length_order`, its fourth block), with no RTL change;
- a post-route repair that also times the capture mode's port budgets, and a fourth round of threshold voltage
  swaps alone, timed as sign-off's func session times setup;
- Liberty models whose timing groups stand in a fixed order in each pin (`scripts/views/sort_liberty.py`), and
  `make view-repeat` in `make signoff`, which writes the six kept views a second time from the final database and
  fails unless each equals the first write.

The metal fix of interface revision 2 on release 1.1's database was not released, since sign-off's `routing` and
`drc` still found corner spacing between its new and held wires (`runs/metal_fix_1_1.rst`). Its scripts stay in
the tree outside the build and CI (`flow/metal_fix.mk`, `flow/metal_fix.py`, `flow/metal_fix_timing.tcl`,
`flow/gds_checks.mk`, `flow/base_1_1.digest`, `scripts/base/`, `scripts/checks/gds_layers*`,
`eco/metal_fix.edits`), and they run as `make signoff` at commit abf1348.

Open for release 1.2, so no commit is release 1.2 yet (runs `a-1`, `signoff-a1`, `d-1`, `signoff-d1t`,
`rec-d1`, `clean-9`, `clean-10` and `rec-9`, `runs/release_1_2.rst`):

- The layout that the flow of commit 4ebe32a builds (run `d-1`) passes sign-off's timing checks: setup +12.6 ps
  and hold +12.7 ps at worst, every mode and corner (`signoff-d1t`). A whole sign-off run on it with its own views
  (`rec-d1`) gave SIGNOFF PASS. `d-1` is not a release build: it began as a fresh clone of
  commit 02fb9d8, and its post-route stage, stopped once for want of memory, ran again on 4ebe32a, which changes
  only `flow/post_route.tcl`. On `a-1` (round 4 in its first form) every sign-off check but three passed:
  `slack`, on one port path at -2.05 ps (setup in func at SS, `m_axis_tready` to `u_packer.bytes_sent[1]`, which
  the fourth round now times as sign-off does), `rebuilt` and `record` (below).
- `views/` holds the views of run `clean-9`, a clean build of commit 4869b93, whose layout differs from `d-1`'s
  from the clock tree stage on (below), and `runs/signoff.csv` the figures of `rec-9`, a whole sign-off run with
  `--record` on `clean-9`'s database from a clone of commit f79c4f8: SIGNOFF PASS, 30 checks passing, `lock` and
  `rebuilt` among them. `clean-9` itself failed `rebuilt` alone, since its commit held `d-1`'s models; every
  other sign-off check and every project check passed on it: setup +10.3 ps, hold +3.7 ps at FF, IR load VDD
  2.80%, VSS 2.27% at 49.3 mW.
- The release build of commit f79c4f8 (`clean-11`), a fresh clone with an empty build folder, had not finished
  at this commit.
- Two builds of the same inputs on this machine gave two layouts: `d-1` and `a-1` (and a clean build of
  commit e2ea84b on another machine) mirror 21,398 cells after the clock tree and read setup -28.3 ps at
  global route; `clean-9` and a second clean build of 4869b93, stopped at global route, mirror 21,397 and read
  -17.7 ps. The clock tree stage's inputs and the placed database are byte-equal between them. What makes the
  clock tree stage differ was not found, so a build may give either layout, and only one of them equals
  `views/`.
- The README release row and targets table from the release build.
- Hold inside the block is +3.7 ps at worst at FF (`signoff-9`), and the fourth round judges its swaps at SS
  alone, so hold after them is judged by sign-off only.
- The IR load's 'tool:' row stands. The project's estimate on `clean-9` reads VDD 2.80%, VSS 2.27% at 49.3 mW
  (`make checks`). Signoff 1.6d, read again for this release, still has no setting for that load.

Closed for release 1.2 by these runs: a rep of exactly the nice length, 64 bytes, ends the search, and a fourth
block of case `nice_length_order` shows it at the ports: with the rep test made strict
(`tests/faults/rep_nice_length_strict.patch`, a `[[fault]]` of sign-off) the bench's smoke run fails, where before
every bench run passed (`func-2`). The post-route repair times the capture mode's port budgets on `tclk` beside
the flow SDC's on `clk`, so its hold repair meets both: on `a-1` hold passes in every mode and corner, where
the flow SDC alone read `m_axis_tready` to `u_packer.m_axis_tvalid` 89 ps better than the capture mode (`cmp-1`).
The BIST compare path of `signoff-c8` no longer limits setup (`signoff-a1`). Every project check passed on
`a-1`'s final database: utilization 52.8%, SLVT share 9.83%, hold buffers 1.93%, the spare cells, scan shift,
the four-state reset and BIST on both netlists.

Closed for release 1.2 by `clean-8`: utilization 52.8% at the final database (`clean-7`: 53.2%), after
placement's slew repair without BUFx16f and BUFx24 and hold repair with the delay cells at the clock tree
stage; no pin over the slew limit after any post-route round, since a data net whose loads all lie across a
macro is now routed again (`net3764` of `clean-7` was 0.350 ns, from a detour that the ECO's routing gave it).
The post-route repair routes globally in its own session, which two crashes of the router's record called for,
and synthesis runs the platform flow with `-j1`, since `make -j2` ran it twice at once (`clean-8a`).

## Releases

| release | commit | runs | what changed | main figures |
|---|---|---|---|---|
| 1.0 | 5980315 | `clean-5`, `signoff-5`, `release-5` | first release: the whole design, signed off | setup +10.7 ps and hold +4.3 ps at worst; 52.7%; 56,793 cells, 8,646.1 um2; 44.21 mW; IR load VDD 2.59%, VSS 2.29% |
| 1.1 | 98cc55b | `clean-6`, `signoff-6`, `release-6` | 69 groups of spare cells in the base layers; views kept in `views/` and held by `rebuilt`; post-route setup repair; pin swaps routed again; no RTL change | setup +5.0 ps and hold +3.3 ps at worst; 52.9%; 57,621 cells, 8,742.2 um2; 44.24 mW; IR load VDD 2.59%, VSS 2.29% at 49.4 mW |

### Release 1.1

Release 1.1 is commit 98cc55b. `make signoff THREADS=12` from a fresh clone of it, with an empty build folder
and an empty HOME, ran for 110 minutes and ended with exit 0 (`clean-6`): SIGNOFF PASS in the whole run
with the figures of 1.0's `runs/signoff.csv` compared and the kept views equal to the build's (`signoff-6`), and
every project check passing. `runs/signoff.csv` was then renewed with `--record` on the same final DEF (`record-s2`), and `signoff run --release` on the database of `clean-6` with the renewed figures and its own output folder (`release-6`) gave SIGNOFF PASS with 30 checks passing. The commits after 98cc55b change only the README, `doc/` and
`runs/`. The record of the release, with the figures before and after, is `runs/release_1_1.rst`.

The hand-off set: `views/` holds the LEF, the Liberty models at SS, TT and FF, the pin order and the spare list.
`make signoff` or `make views` writes them with the rest of the set into `build/flow/views`: `lze.gds` (SHA-256
a24c085f1fa1c66c0773ee558e7ab2701614c83cace4b7006b32b450e9b43ccd of `clean-6`; a rebuild gives the same layout, with
other dates in the GDS headers), the final netlist `lze.v`, `lze_slow.spef`, `lze_typical.spef` and `lze_fast.spef`, and `lze_func.sdc`,
`lze_shift.sdc` and `lze_capture.sdc`. The integration notes are `doc/integration.rst`.

Macro timing and power rest on typical-only fakeram views, so those figures are estimates.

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
