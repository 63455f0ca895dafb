===========================================
Kortrijk-SPN release
===========================================

Kortrijk-SPN is released to the chip as one folder of views for each speed
grade, build/views and build/1g2/views, written from the routed database of
the grade. The text views of the release are also committed in the
repository's views folders, views/ and views/1g2/. The chip places the macro
six times in an abutted row, as described in the document *Kortrijk-SPN
integration notes*, whose section 11 covers the grades. Release 1.5 is
recorded in *Release 1.5*. Its 1.0 GHz grade (run R10) is signed off, and its
1.2 GHz grade (run G4) is not, for one port register's clock offset at SS
and its hold margin (integration notes section 9). Earlier releases are
recorded in *Release 1.4*, *Release 1.3*, *Release 1.2*, *Release 1.1* and
*Release 1.0*.

1. Deliverables
===============

The folder holds the files below. Each is written by the make target in the
last column, and the integration notes give the corner and the analysis that
each file serves (section 8). Every text view names on its first line the
last commit of its sources and the run that wrote it.

.. table:: Files of the views folder

   ================================  =================================================  ================
   File                              Content and use                                    Target
   ================================  =================================================  ================
   kortrijk_spn.gds                  Layout of the macro, for the chip's GDS merge      views
   kortrijk_spn.lef                  Abstract with pins, obstructions and M9 supply     views
                                     pins, for placement and routing
   kortrijk_spn_ss_late.lib          Liberty view at SS (0.63 V, 100 C), late           views
                                     analysis, for read_liberty -max
   kortrijk_spn_ss_early.lib         Liberty view at SS, early analysis, for            views
                                     read_liberty -min
   kortrijk_spn_tt_late.lib          Liberty views at TT (0.70 V, 25 C), late and       views
   kortrijk_spn_tt_early.lib         early
   kortrijk_spn_ff_late.lib          Liberty views at FF (0.77 V, 0 C), late and        views
   kortrijk_spn_ff_early.lib         early
   kortrijk_spn.v                    Netlist without supplies, for flat timing and      views
                                     gate-level simulation
   kortrijk_spn_pg.v                 Netlist with VDD and VSS, for LVS and supply       views
                                     connection
   kortrijk_spn_ss.spef              Parasitics for flat timing at SS                   views
   kortrijk_spn_tt.spef              Parasitics for flat timing at TT                   views
   kortrijk_spn_ff.spef              Parasitics for flat timing at FF                   views
   kortrijk_spn_integration.sdc      Constraints of one instance in the chip, by mode   views-sdc
                                     (func, shift) and corner, in ps and fF
   kortrijk_spn_scan_chains.txt      Scan chains, order and inversion of every          views
                                     flip-flop
   MANIFEST.txt                      Size and SHA-256 of every view, commits of the     views-manifest
                                     sources and of the checkout, database and run
                                     name
   logs/                             Logs of the views run and of the checks on the     views,
                                     views, and the constraints with which each         check-views
                                     corner's Liberty views were written (a record,
                                     not for timing)
   power/                            Workload activity and power figures of each        views
                                     corner
   checks/                           Figures of the flat runs that the view checks      check-views
                                     compare against
   ================================  =================================================  ================

The three SPEF files are one extraction, because ASAP7 has one
set of extraction rules. The integration SDC is kept in the repository as
flow/constraints/integration.sdc, and the folder holds a copy with the source
line. ``make views-commit`` copies the LEF, the six Liberty files, the
integration SDC, the scan chain list and the manifest into the repository's
views folder. The whole sign-off run compares the committed LEF and Liberty
files with those that make views has just built ([[rebuilt]] in the sign-off
configuration). The GDS, the netlists and the SPEF are build products, named
with their checksums in the manifest.

2. Make targets
===============

A release folder is made by ``make signoff``, which also writes the manifest,
and ``make views-commit`` then copies the text views into the repository. The
manifest lists only the views, so the checks that write into logs/ and
checks/ leave it unchanged. The targets are listed below.

.. table:: Make targets of the release

   ================================  ==========================================================
   Target                            Result
   ================================  ==========================================================
   ``make signoff``                  The flow to GDS, the views, the whole sign-off run and
                                     every own check, the checks on the views among them
   ``make views``                    The views alone, from 6_final.odb (VIEWS_STAGE=3_place
                                     gives early views of the placed database)
   ``make check-views``              The own checks on the views, among them the pin match,
                                     the Liberty views against the macro, two abutted
                                     instances and one instance with the integration SDC
   ``make views-sdc``                The integration SDC copied into the folder
   ``make views-manifest``           MANIFEST.txt, named by VIEWS_RUN (default
                                     release-1.5, the release whose views are committed)
   ``make views-commit``             The text views and the manifest copied into the
                                     repository's views folder
   ``make metal-eco``                A metal-only change on the released database from a
                                     patch in eco/ (ECO_PATCH), in build/metal_eco: GDS,
                                     netlist, SPEF of each corner, timing reports, picture
   ``make metal-eco-directed``       The change's directed test on the released RTL, the
                                     changed RTL and the changed netlist
   ``make metal-eco-signoff``        The sign-off run of the change's configuration
   ================================  ==========================================================

``make views-manifest`` fails, and writes no manifest, when the GDS, the LEF,
an early or late Liberty file of any corner, either netlist, the SPEF of any
corner or the integration SDC is missing or empty, when a file that is no view
stands among them, when the folder's integration SDC differs from the
repository's, when the insertion delays of the integration SDC differ
from the mean register clock arrival that the views' Liberty logs give, or when
the views come from another database than the one named. ``make
check-bad-inputs`` gives it a folder without the LEF, which it must reject.

3. Figures
==========

The main figures of each grade of release 1.5 are given below, from the
whole sign-off runs R10s and G4s at commit 63b9afb and the own checks of the
same make runs (*Release 1.5*, section 7). The integration notes give the
chip's requirements for the views in the views folders.

.. table:: Figures of the block, release 1.5

   ===============================  ============================  ============================
   Figure                           1.0 GHz grade (R10)           1.2 GHz grade (G4)
   ===============================  ============================  ============================
   Outline                          259.2 x 129.6 um, R0 only     Same
   Clock in func, shift             1.0 GHz, 200 MHz              1.2 GHz (833 ps), 200 MHz
   Setup slack at SS, func          +145.1 ps                     +44.0 ps
   Hold slack at FF, func and       +11.0 ps                      +7.1 ps
   shift
   Clock insertion and skew at SS   305.2 ps and 64.4 ps over     299.2 ps and 64.4 ps
                                    every sink
   Mean register clock arrival      275.2, 206.9 and 168.9 ps at  272.5, 205.0 and 167.3 ps
                                    SS, TT, FF
   Latency                          1,559 cycles, 9,354 for six   Same
   Power on the workload, TT        51.52 mW, 309.1 mW for six;   61.83 mW, 371.0 mW for six;
                                    clock network 4.74 mW         clock network 5.84 mW
   Power in the Liberty views       47.10, 50.91 and 58.37 mW at  56.43, 61.12 and 70.10 mW
                                    SS, TT, FF
   Static IR drop, limit 2%         1.05% on VDD, 0.99% on VSS    1.31% on VDD, 1.38% on VSS
   Liberty views against the macro  Within 5.6 ps at SS, TT, FF   Within 5.6 ps
                                    under four conditions
   Pair, views against flat         Within 0.9 ps on every class  Within 0.8 ps; the scan
                                                                  ports fail the pair check
                                                                  at SS (-296.2 ps)
   Scan chains                      8, of 782, 782 and six times  8, of four times 784 and four
                                    781 flip-flops, 64 spares     times 783, 82 spares
   Spare cells                      32 clusters, 704 gates, 64    41 clusters, 902 gates, 82
                                    flip-flops                    flip-flops
   Sign-off verdict                 SIGNOFF PASS, 29 checks       SIGNOFF OPEN, 28 checks
                                    (R10s); 30 with the record    passed, one port register
                                    (R10r)                        open (G4s)
   ===============================  ============================  ============================

4. Open items
=============

The pending list of release 1.5 holds the 1.2 GHz grade's port register,
its pair check and the hold goals of its change configuration. The 1.0 GHz
grade has no pending item. The integration notes list every known weakness of
the views with its figure (section 9).

- The 1.2 GHz grade is not signed off. Its stream input register
  u_frontend.front_valid sits 44.2 ps before the mean register clock at SS,
  over the 41.65 ps that 5% of 833 ps allows, and its hold at FF is +7.1 ps
  on an SRAM data input, under the +10 ps that the block keeps for the chip.
- The pair check of the 1.2 GHz grade times the scan ports in func with
  350 ps budgets at 833 ps and reads -296.2 ps on scan_en at SS. The
  integration SDC sets scan_en to 0 in func, and one instance timed with it
  meets every budget.
- The rehearsals of a metal-only change on R10 and G4 (E10, E11) rewired and
  routed their changes, but their directed tests failed to build the netlist
  bench in the make runs, because both grades' tests used one work folder at
  once, and their sign-off runs did not finish. The last judged rehearsal is
  E9 on R9.

The views of release 1.5 give insertion delays within 1.8 ps of release
1.4's at SS, TT and FF in both grades (``make check-drop-in``), so a chip
tree balanced to the release 1.4 views needs no change.
