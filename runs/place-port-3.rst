place-port-3: tie repair before the parasitics
==============================================

The first run with ``repair_tie_fanout`` in the placement step stopped right after it::

    [INFO RSZ-0042] Inserted 2 tie TIELOx1_ASAP7_75t_R instances.
    [ERROR EST-0104] inconsistent parasitics state

The step estimated the placement parasitics before it split the tie nets, and the estimator
refused the new nets. The tie repair now comes first and the estimate follows it. The
global placement of this run was kept, and place-port-4 repeated only the placement step.

Nothing was placed in this run, so there are no figures to compare.
