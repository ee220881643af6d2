place-top-1: first top placement
================================

The top ``maradi_opn`` was floorplanned, placed globally and placed with the four partition
instances on the views of place-port-2 and the eight SRAMs in the spine. The three stages
took 9 min 35 s on 8 threads::

    outline: die 303.048 x 151.740 um, spine 52.70 um high, 15532 um2 of 14479 um2 needed
    [INFO GPL-1014] Final placement area: 6744.47 (-1.41%)
    worst slack max -101.74
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    worst slack max 68.54
    worst slack min -8.36

Global placement left six outputs short, all on the reset mask of the wakeup valids, which
one synchronizer flop drives across the die. Repair sized and rebuffered them, and the
placed top meets 1071.4 ps with 68.5 ps to spare::

    Startpoint: u_core_reset_sync.rst_sync_n$_DFF_PN0_
    Endpoint: wakeup_c1_valid[0] (output port clocked by core_clk)
    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ u_core_reset_sync.rst_sync_n$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
         3    2.5   44.6   73.5   73.5 v u_core_reset_sync.rst_sync_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         2    4.2   36.5   26.4   99.9 ^ _43599_/Y (INVx2_ASAP7_75t_L)
         1   12.9   85.5   55.9  155.8 ^ place3685/Y (BUFx2_ASAP7_75t_L)
         6   18.9   59.4   72.4  228.2 ^ place3684/Y (BUFx6f_ASAP7_75t_R)
         1    1.1   19.0   78.7  307.0 ^ _43617_/Y (AND2x2_ASAP7_75t_R)
         1   23.1   64.7   37.9  344.8 ^ place607/Y (BUFx6f_ASAP7_75t_R)
                   123.5   36.0  380.9 ^ wakeup_c1_valid[0] (out)
                                 380.9   data arrival time
                          -32.0 1039.4   clock uncertainty
                         -590.0  449.4   output external delay
                                  68.5   slack (MET)

The slew report had two faults that timing did not show::

    u_cfg_reset_sync.meta_n$_DFF_PN0_/D   320.00 14392.43 -14072.43 (VIOLATED)
    u_core_reset_sync.meta_n$_DFF_PN0_/SETN  320.00 2282.34 -1962.34 (VIOLATED)
    u_gate_landing3.u_icg/SE              320.00 1096.86 -776.86 (VIOLATED)
    u_core_root.u_mux/B2                  320.00  420.75 -100.75 (VIOLATED)

- Synthesis maps every constant to one tie cell (``hilomap -singleton``). Here one TIEHIx1
  drove 522 pins across the die, and ``repair_design`` does not buffer a constant net. The
  placement step now gives every load its own tie cell with ``repair_tie_fanout``.
- ``test_mode`` is held at 0 by case analysis, so its net to the eight clock gates and the
  two root muxes was left unbuffered. The placement step already lifted the case on
  ``scan_en`` for repair. It now does so for every port in the level's ``case_ports``, and the
  top lists ``test_mode`` there too.

We also timed the partition pins from the top. ``copy_cN_valid`` and ``credit_cN_return``
pass the reset mask, which sits in the spine because the top has no rows over a partition,
so both cross the partition's height twice on unbuffered wire. The top measured 131 ps from
the ``copy_c1_valid[0]`` port to the partition pin and 144 ps from the ``credit_return[0]``
pin to its port. The partition's budgets had allowed 50 ps for either, so we raised them to
630 ps and 680 ps in the partition's constraints. One pin of every other group that we
sampled (links, landing writes and credits, ``busy``, ``reset_n``) had 178 ps of slack or more
in the top.

The chains were stitched on this database once by hand to try the script: twelve chains,
the top's four of 2,236 and 2,237 flops, 9.4% under the mean of 2,468.6. The floorplan check
then failed on ``rf_grant_cN`` pins, which its pattern took for west-edge ports. The pattern
was fixed, and the pins are where the cluster pin order puts them.

Not checked: hold (-8.36 ps before the tree), routing, and the largest legalization move of
50 um, which we did not trace to its cell.
