===========================================
Kortrijk-SPN release
===========================================

Kortrijk-SPN is released to the chip as one folder of views, build/views,
written from the routed and signed-off database of the block. The chip places
the macro six times in an abutted row, as described in the document
*Kortrijk-SPN integration notes*. The figures below are from run R2 (commit
2ee9bab, *R2: ECO round and sign-off*) and stand until a later run replaces
them.

1. Deliverables
===============

The folder holds the files below. Each is written by the make target in the
last column, and the integration notes give the corner and the analysis that
each file serves (section 8).

.. table:: Files of the views folder

   ================================  =================================================  ================
   File                              Content and use                                    Target
   ================================  =================================================  ================
   kortrijk_spn.gds                  Layout of the macro, for the chip's GDS merge      views
   kortrijk_spn.lef                  Abstract with pins, obstructions and M9 supply     views
                                     pins, for placement and routing
   kortrijk_spn_ss.lib               Liberty timing view at SS (0.63 V, 100 C), setup   views
   kortrijk_spn_tt.lib               Liberty timing view at TT (0.70 V, 25 C)           views
   kortrijk_spn_ff.lib               Liberty timing view at FF (0.77 V, 0 C), hold      views
   kortrijk_spn.v                    Netlist without supplies, for flat timing and      views
                                     gate-level simulation
   kortrijk_spn_pg.v                 Netlist with VDD and VSS, for LVS and supply       views
                                     connection
   kortrijk_spn_ss.spef              Parasitics for flat timing at SS                   views
   kortrijk_spn_tt.spef              Parasitics for flat timing at TT                   views
   kortrijk_spn_ff.spef              Parasitics for flat timing at FF                   views
   kortrijk_spn_ss.sdc               Constraints with which the SS view was written     views
   kortrijk_spn_tt.sdc               Constraints with which the TT view was written     views
   kortrijk_spn_ff.sdc               Constraints with which the FF view was written     views
   kortrijk_spn_integration.sdc      Constraints of one instance in the chip, by mode   views-sdc
                                     (func, shift) and corner, in ps and fF
   MANIFEST.txt                      Size and SHA-256 of every file, commit and state   views-manifest
                                     of the checkout, database and run name
   logs/                             Logs of the views run and of the checks on the     views,
                                     views                                              check-views
   checks/                           Figures of the flat runs that the view checks      check-views
                                     compare against
   ================================  =================================================  ================

A Liberty file written for one side of a corner, early or late, is added as a
row of its own. The three SPEF files are one extraction, because ASAP7 has one
set of extraction rules. The integration SDC is kept in the repository as
flow/constraints/integration.sdc, and the folder holds a copy.

2. Make targets
===============

A release folder is made by ``make signoff`` followed by ``make views-sdc``
and ``make views-manifest``. The manifest is written last, because the checks
on the views write into logs/ and checks/. The targets are listed below.

.. table:: Make targets of the release

   ================================  ==========================================================
   Target                            Result
   ================================  ==========================================================
   ``make signoff``                  The flow to GDS, the views, the whole sign-off run and
                                     every own check, the checks on the views among them
   ``make views``                    The views alone, from 6_final.odb (VIEWS_STAGE=3_place
                                     gives early views of the placed database)
   ``make check-views``              The own checks on the views, among them the pin match,
                                     the Liberty views against the macro and two abutted
                                     instances
   ``make views-sdc``                The integration SDC copied into the folder
   ``make views-manifest``           MANIFEST.txt, named by VIEWS_RUN (default unnamed),
                                     for example ``make views-manifest VIEWS_RUN=R2``
   ================================  ==========================================================

``make views-manifest`` fails, and writes no manifest, when the GDS, the LEF,
a Liberty file of any corner, either netlist, the SPEF of any corner or the
integration SDC is missing or empty, when the folder's integration SDC differs
from the repository's, when the insertion delays of the integration SDC differ
from the mean register clock arrival that the views' Liberty logs give, or when
the views come from another database than the one named. ``make
check-bad-inputs`` gives it a folder without the LEF, which it must reject.

3. Figures
==========

The main figures of the block are given below from run R2. The integration
notes derive the chip's requirements from them.

.. table:: Figures of the block, R2

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Outline                                   259.2 x 129.6 um, R0 only
   Clock                                     1.0 GHz at SS in func, 200 MHz in shift
   Setup slack at SS, func                   +168.8 ps (sign-off)
   Hold slack at FF, func and shift          +4.7 ps (sign-off)
   Clock insertion and skew at SS            339.1 ps and 41.3 ps over every sink
   Allowed clock offset, east instance       +64.6 ps later, 513.2 ps earlier
   Latency                                   1,559 cycles, 9,354 for six
   Power on the workload, TT                 59.73 mW, 358.4 mW for six
   Static IR drop                            1.14% on VDD and VSS, limit 2%
   Scan chains                               8, of 774, 774 and six times 773
                                             flip-flops
   Sign-off verdict                          SIGNOFF PASS, 28 checks
   ========================================  ==========================================

4. Open items
=============

The items below are open at run R2. The integration notes list every known
weakness with its figure (section 9).

- The GDS of R2 leaves the 148 stream pins open at the seam, because their
  metal ends 0.176 to 0.228 um short of the die edge. The GDS stream has been
  changed to draw the port shapes on the metal, and the GDS of the next run
  must pass the seam check.
- The early clock-to-output of the SS and TT Liberty views is 15.9 and 11.7 ps
  later than the macro's own, against a limit of 10 ps. It stands on the
  pending list of the sign-off.
- The scan chain order is written by the flow but is not a file of the views
  folder.
