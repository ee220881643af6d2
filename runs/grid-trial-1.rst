grid-trial-1: the top's power grid against the SRAMs' current
=============================================================

The top's sign-off run of backend-top-2 missed its static drop: 1.48% on VDD (10.4 mV at
``u_landing2.u_bank1.u_ram``) and 1.41% on VSS (9.87 mV at ``u_landing1.u_bank0.u_ram``),
against 1%. Every SRAM was worse than every other node: the eight SRAMs read 7.6 to 10.4 mV,
the worst standard cell 3.5 mV (a trunk buffer beside an SRAM).

What was run
------------

OpenROAD's static solver (``analyze_power_grid -net VDD``) on the floorplan database of the
upright SRAM floorplan, on ``THREADS=4``, once for the stock grid and once for each variant.
Each variant was the floorplan's grid script with its strap settings changed, applied after
``pdngen -ripup`` and ``pdngen -reset`` on the same database. Layer resistances were those
that sign-off uses for the kit (M5 0.463, M6 0.38 and M7 0.401 ohm a square; V4 and V5
11.8 ohm, V6 8.2 ohm a cut). Only the eight SRAMs drew current, each 10.1 mW, the power that
the sign-off run of backend-top-2 gave them; the partitions and the spine's cells drew none.
The sources were the grid's own supply pins, the M7 straps. The trial was run by hand in a
scratch folder; its script is not part of the flow, and only the figures below are kept.

The stock grid read 11.1 mV in the trial against 10.4 mV at sign-off with every load, so the
trial ranks the variants on the SRAMs' own path rather than predicting the sign-off figure.

Results
-------

========================================================== ===============
variant                                                    worst drop (mV)
========================================================== ===============
stock: SRAM M5 0.12 um at 2.976 um, M7 0.288 um at 10.8 um 11.1
SRAM M5 0.312 um at 2.976 um                               9.3
SRAM M5 0.12 um at 1.488 um                                9.6
SRAM M5 0.312 um at 1.488 um                               8.4
M7 at 5.4 um                                               7.8
SRAM M5 0.312 um at 1.488 um, M7 at 5.4 um                 4.7
SRAM M5 0.312 um at 1.488 um, M7 at 3.6 um                 4.1
SRAM M5 0.312 um at 1.488 um, M6 at 2.16 um, M7 at 5.4 um  4.0
SRAM M5 0.312 um at 1.488 um, M7 0.544 um at 5.4 um        4.8
SRAM M5 0.12 um at 0.768 um, M7 at 5.4 um                  4.3
SRAM M5 0.312 um at 0.96 um, M7 at 5.4 um                  4.1
SRAM M5 0.216 um at 0.96 um, M7 at 5.4 um                  4.1
========================================================== ===============

A first try at M5 straps of 0.288 um stopped with ``PDN-0114``: M5 takes widths of 0.024,
0.12, 0.216 and 0.312 um and so on, so the wider variants use 0.312 um.

Diagnosis
---------

Two terms made most of the drop: the run along an M6 strap from the SRAM to the nearest M7
pin, up to 5.4 um at a pitch of 10.8 um, and the few V4 and V5 cuts of the three VDD straps
that crossed each SRAM. Halving the M7 pitch alone took 3.3 mV off, more straps over the
SRAMs alone 1.5 to 2.7 mV, and both together 6.4 to 7 mV. Below about 4 mV more copper
bought little: the rest is in the SRAM's own M4 strips and the first cuts.

Decision
--------

M7 at 5.4 um and, over each SRAM, M5 straps of 0.12 um at 0.768 um: 4.3 mV in the trial.
The 0.312 um straps at 0.96 um read 0.2 mV less, but they would bring via cuts and strap
widths that the deck has not yet seen on this design; the chosen grid keeps the widths and
cuts of backend-top-2, whose GDS passed the deck. Denser M6 (4.0 mV) would close the
east-west tracks over the SRAMs. The derivation and the note for the chip are in the
specification, Supplies. The new grid has no sign-off figure yet: backend-top-3, the first run on
it, had not reached sign-off when this was written.
