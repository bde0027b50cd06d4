Power grid at the IR load
=========================

On the grid of run ``clean-3`` the IR estimate missed the specification's 3% on VDD at the IR load of 49.1 mW
(1.25 times the workload with the specified SRAM powers). The grid was rebuilt from the drop map at the power
grid database, where the estimate runs in about four minutes a grid. Every run below is ``scripts/ir_estimate.tcl``
at ``IR_POWER_MW=39.24`` on a database of the power grid stage, built from the floorplan database of run
``clean-3``, unless stated.

Cause
-----

The grid of ``clean-3`` read, with the estimate as it then stood::

    IR load 49.1 mW: memories 25.0 mW, cells 14.2 mW, factor 1.25
    rail VDD: worst 21.8 mV (3.46%), mean 5.9 mV, 13 of 54780 cell pins over 3%
    rail VSS: worst 17.7 mV (2.81%), mean 5.2 mV, 0 of 54780 cell pins over 3%

The worst VDD pin was the output FIFO macro's at (275.3, 16.1) um, 60 um south of the nearest VDD bump, and the
next were the cells along the keep-out's west and south edges and over the literal band. The mean drop of 5.9 mV
across the whole die showed that most of the drop lay in M8 and M9, whose 2 um straps stood one pair every 25 um.
The bump over the keep-out is a VDD bump, and the straps stopped at the keep-out's obstructions, so VDD had 11
bumps to the 12 of VSS.

The estimate also gave M8 and M9 the extraction rules' 8.4 and 8.9 ohm/um, 0.34 and 0.36 ohm a square at their
0.04 um width, where sign-off's IR check takes 0.401 ohm a square for both. At sign-off's figure, and with a bump
fed only where its pad meets a strap of its rail, the same grid reads VDD 3.62% (22.8 mV) and VSS 2.88%
(18.2 mV), which is the figure before the fix.

Fix
---

M8 and M9 carry their VSS and VDD pairs at 12.5 um, a quarter of the bump pitch, centred 6.25 um either side of
each bump row and column, so that every 20 um pad covers two straps of each rail on each layer. The power grid
stage lifts the keep-out's M8 and M9 obstructions for the grid generator and restores them, so that the straps of
both rails cross the keep-out and the bump over it feeds VDD. Nothing below M8 enters the keep-out. M1 to M7 and
the vias up to V6 are unchanged shape for shape (135, 34 and 51 or 52 shapes a rail on M5, M6 and M7, and the
same via counts up to V6, in both databases). Only the V7 and V8 via arrays grow (V7 from 352 to 755 on VDD),
where the new straps cross M7 and each other.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV, %)
     - VDD mean (mV)
     - VSS worst (mV, %)
     - VSS mean (mV)
   * - ``clean-3`` (pairs at 25 um, 11 VDD bumps)
     - 22.8, 3.62
     - 6.4
     - 18.2, 2.88
     - 5.6
   * - pairs at 12.5 um, straps stopped at the keep-out
     - 17.1, 2.72
     - 2.4
     - not run
     - 
   * - pairs at 12.5 um across the keep-out (commit 7f8eaf2)
     - 16.3, 2.59
     - 2.3
     - 14.4, 2.29
     - 2.0

The committed grid was built again by ``make pdn power-sources ir`` from a clone at commit 7f8eaf2::

    IR load 49.1 mW: memories 25.0 mW, cells 14.2 mW, factor 1.25
    rail VDD: worst 16.3 mV (2.59%), mean 2.3 mV, 0 of 54780 cell pins over 3%
    rail VSS: worst 14.4 mV (2.29%), mean 2.0 mV, 0 of 54780 cell pins over 3%
    bumps 24, fed 24, points VDD 134 VSS 144

Trials with the estimate's earlier M8 and M9 resistance gave VDD 3.45% for the keep-out crossing alone on the
grid of ``clean-3`` (the FIFO pin stayed worst), and VDD 2.40% and 2.34% for pairs at 50/6 um and at 6.25 um
with 1 um spacing, against 2.55% for pairs at 12.5 um. Denser straps gain little more, because the worst pins
that remain are single rows of the evenly spread cells at y = 138.5 and 172.5 um beside the literal band, where
large cells fall together in the estimate's spreading, so the grid keeps pairs at 12.5 um.

``scripts/power_sources.tcl`` now fails unless every bump meets a strap of its rail. On the power grid database
of ``clean-3`` it fails as it should::

    bump at 275.0 175.0 (VDD) meets no strap of its rail
    bumps 24, fed 23, points VDD 63 VSS 69
    FAIL 1 of 24 bumps meet no strap of their rail

Estimate against sign-off
-------------------------

At the workload's own power of 43.71 mW (``IR_POWER_MW=34.97``, since the script multiplies by 1.25) on the
power grid database of ``clean-3``, beside sign-off's IR check on the ECO database of that run (``signoff-3``):

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD worst
     - VSS worst
   * - sign-off's ``ir``, Liberty's macro power (29.75 mW of macros)
     - 2.83% (17.8 mV)
     - 1.14% (7.2 mV)
   * - estimate, M8 and M9 at 0.401 ohm a square (31.25 mW of macros)
     - 3.55% (22.3 mV)
     - 2.82% (17.8 mV)
   * - estimate, M8 and M9 at 8.4 and 8.9 ohm/um
     - 3.39% (21.4 mV)
     - 2.75% (17.3 mV)

The estimate is the more pessimistic of the two: it spreads the cells evenly by count and weights their power by
area, takes the specified SRAM powers, and feeds each bump over its whole 20 um pad, where sign-off feeds three
points a strap and weights each instance by its own power at its placed location. The gap is largest on VSS.

Not run
-------

Sign-off's ``ir`` check has not run on the new grid, since it needs a routed database. No trial placement or
global route was run, because no layer at or below M7 changed. Sign-off's DRC has not seen the denser V7 and V8
arrays or the straps over the keep-out, which lie over the keep-out's M8 and M9 obstructions. The estimate on
the ECO database of ``clean-3`` read VDD 71.7% over 773,529 pins including fill and was stopped before VSS; it
is not meant for a routed database and was not pursued.
