===========================================
Kortrijk-SPN runs
===========================================

Every flow run that decided something is listed below, with the stage it
reached. Slack is in ps at SS for setup and at FF for hold, from the flow's own
timing unless the stage says sign-off. A dash means that the stage did not
produce the figure.

.. table:: Runs

   ====  ========  ==============  ========  ======  ======  ========  ===  ========  ===========
   Run   Commit    Stage reached   WNS       TNS     Hold    Overflow  DRC  Cells     Cell area
   ====  ========  ==============  ========  ======  ======  ========  ===  ========  ===========
   S1    77b9b17   Synthesis       -         -       -       -         -    27,288    3,735 um2
   P1    408151c   Placement       +125.7    0       +22.4   -         -    27,101    4,184 um2
   C1    521ecf9   Clock tree      +2.1      0       +9.9    -         -    37,753    5,164 um2
   R1    891d7a2   Detailed route  -2.2      -2.2    -4.7    0         0    37,885    5,174 um2
   R1s   891d7a2   Sign-off        +164.8    0       -4.7    -         0    37,885    5,174 um2
   R2    2ee9bab   ECO round       +17.5     0       +4.7    0         0    37,919    5,178 um2
   R2s   2ee9bab   Sign-off        +168.8    0       +4.7    -         0    37,919    5,178 um2
   ====  ========  ==============  ========  ======  ======  ========  ===  ========  ===========

Records:

- S1 and P1: first synthesis and placement (p1_placement.rst)
- C1, R1 and R1s: clock tree, routing, the ECO stage and the whole sign-off
  run (r1_route.rst). R1s is the sign-off command's own timing (func mode),
  whose setup misses of the flow's SDC on scan_en do not exist. Its figures
  are in signoff.csv.
- R2 and R2s: the ECO stage on R1's routed database, GDS, the whole sign-off
  run and every own check (r2_eco.rst). Its sign-off figures are in
  signoff.csv.
