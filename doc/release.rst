===========================================
Kortrijk-SPN release
===========================================

Kortrijk-SPN is released to the chip as one folder of views, build/views,
written from the routed and signed-off database of the block. The text views
of the release are also committed in the repository's views folder. The chip
places the macro six times in an abutted row, as described in the document
*Kortrijk-SPN integration notes*. Release 1.3 is run R6: the placed database
of release 1.2, unchanged, with the clock tree and every later stage built
again by the flow of commit 19d3d7b, signed off at commit 833bbaa and recorded in
*Release 1.3*. Releases 1.2 (run R5), 1.1 (run R4) and 1.0 (run R3) are
recorded in *Release 1.2*, *Release 1.1* and *Release 1.0*.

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
                                     release-1.3, the release whose views are committed)
   ``make views-commit``             The text views and the manifest copied into the
                                     repository's views folder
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

The main figures of the block at release 1.3 are given below, from the
whole sign-off run of R7r and the own checks of the make run at commit
8de5fb4 (*Release 1.3*). The integration notes derive the chip's
requirements from them.

.. table:: Figures of the block, release 1.3

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Outline                                   259.2 x 129.6 um, R0 only
   Clock                                     1.0 GHz at SS in func, 200 MHz in shift
   Setup slack at SS, func                   +134.2 ps (sign-off)
   Hold slack at FF, func and shift          +10.9 ps (sign-off)
   Clock insertion and skew at SS            285.4 ps and 66.6 ps over every sink
   Mean register clock arrival               257.2, 193.7 and 158.4 ps at SS, TT, FF
                                             (views), the integration SDC's insertions
   Allowed clock offset, east instance       +59.2 ps later, 512.1 ps earlier
   Latency                                   1,559 cycles, 9,354 for six
   Power on the workload, TT (sign-off)      50.91 mW, 305.5 mW for six; clock
                                             network 4.27 mW
   Power in the Liberty views                46.60, 50.31 and 57.56 mW at SS, TT, FF,
                                             SRAMs counted as in sign-off
   Static IR drop                            1.05% on VDD, 0.92% on VSS, limit 2%
   Liberty views against the macro           within 5.6 ps at SS, TT and FF, under an
                                             ideal ramp, the pair's slews and loads,
                                             the integration SDC and 300 ps with 80 fF
   Pair with the views against flat          within 2.6 ps, every port class
   Scan chains                               8, of 774, 774 and six times 773
                                             flip-flops
   Sign-off verdict                          SIGNOFF PASS, 28 checks, rebuilt judged;
                                             29 under the release bars
   ========================================  ==========================================

4. Open items
=============

Nothing stands on the pending list of the sign-off at release 1.3, and the
sign-off configuration lists no register as clocked apart. The items below
fall short of what was aimed for without breaking a limit, and the
integration notes list every known weakness with its figure (section 9).

- The total power fell by 6.83 mW against a clock saving of 6.94 mW. The
  registers took back 0.14 mW, since the smaller LVT leaf buffers give their
  clock pins 52.1 ps of transition at TT in place of 27.6 ps. Faster leaves
  would cost more clock power than they save.
- The earliest stream input register sits 44.9 ps before the mean register
  clock at SS, 5.1 ps inside sign-off's 50 ps.

The views of release 1.3 give other insertion delays than those of release
1.2 (4.1, 10.0 and 13.8 ps less at SS, TT and FF), so a chip tree balanced to
the release 1.2 views must be balanced again.
