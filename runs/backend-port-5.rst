backend-port-5: the partition rebuilt from an empty build folder
================================================================

The partition was rebuilt from the RTL on a new machine with ``build/`` empty, by
``make final-port final-views-port`` and ``make signoff-port RECORD=--record``, on the
thread counts that the Makefile pins (8 for every partition stage). Its flow is that of
backend-port-4; the shift-hold stage now reads an optional per-level shift margin, which the
partition does not set, so it repaired to its 14 ps hold margin as before. Synthesis to the
final views took about 25 minutes.

Stages
------

============================= =================== ================== ===============================
stage                         setup SS (ps)       hold (ps)          note
============================= =================== ================== ===============================
clock stage                   +84.1               +37.1 SS, +12.9 FF 694 hold buffers
shift hold, after repair      7,407.8 (SS, shift) +14.0 (FF)         12 hold buffers
global route, repaired        +76.5               +39.3 SS, +11.4 FF 733 hold buffers
final (extracted)             +79.9               +42.2 SS, +11.6 FF 24,789 cells
sign-off, worst of both modes +79.6               +11.6 (FF)
============================= =================== ================== ===============================

Sign-off
--------

``signoff run signoff/opn_port.toml -j 6 --record``::

    SIGNOFF PASS opn_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +79.6 ps (func, SS, ``copy_valid[0]`` to ``busy``), hold +11.6 ps (FF, both modes),
14.46 mW, static drop 0.13% on VDD and 0.12% on VSS, die 6,954.1 um2, 0 routing and 0 deck
violations, insertion delay 179.1 ps at SS with 9.8 ps of skew. The figures replace
backend-port-4's in ``runs/signoff.csv``.

The rebuild did not repeat backend-port-4 exactly: the cell area differs by 0.07 um2, and
setup and hold at sign-off came out 5.6 ps and 0.7 ps lower. The shift-hold stage gave
backend-port-4's figures (+12.9 to +14.0 ps, 12 buffers). The first figure that differs is
the routing stage's (+76.5 ps of setup at global route against +77.7). Its cause was not
looked for.

.. image:: images/backend-port-5.png
