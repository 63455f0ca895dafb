===========================================
Kortrijk-SPN verification
===========================================

The block is verified at its ports by one self-checking testbench, written
from the document *Kortrijk-SPN interface* by an engineer who did not write
the RTL. The testbench holds its own reference model and checks every output
port in every cycle, including the rule that every stream output is low while
out_valid is low. A bit-exact Python model of the team (model/) generates
three cases whose expected outputs the testbench replays. The sign-off command
runs the testbench on the RTL, measures coverage and draws mutants.

1. Testbench runs
=================

The testbench has eleven runs, selected by ``+test``. They are listed below
with what each one covers.

.. table:: Testbench runs

   ==========  ==================================================================
   Run         Content
   ==========  ==================================================================
   workload    One 512 x 64 stripe at one beat per clock after a configuring
               packet, printing the throughput and latency figures
   edges       Stripe edges on all four sides, the row wrap, every offset code
               of every neighbour at the edges
   heights     H = 9, flat stripes of 1000 and 5000 back to back, a configuring
               packet right after a stripe, then H = 1, 2 and 3 at once
   packets     Hop counts 0 to 7 and 65535, forwarding, H = 0, bypass and
               reinject combinations, packets with sos or eor set
   arith       D = 0, rounding ties of both signs, clamps at 0 and 65535, the
               largest magnitudes of N, the neighbour order (a_k = 64 with only
               the pixel at base k at 2000 gives 2000 for every k)
   gaps        Idle gaps of 1, 2, L - 1, L, L + 1, L + 2 and 2L cycles before
               a stripe and before a lone packet
   reset       Reset in mid-stripe then idle, minimum reset from a random state,
               a beat at the first and at the second edge with rst_n high, and a
               full stripe at the reset height of 1440 rows
   memory      Rewrites of one memory word with fewer ones (0x1000 and 0x0001
               patterns in one column on alternating rows)
   random      Seeded random stripes of small H with random guidance, two seeds
   cases       Replay of the model's cases cfg_random, packets and edges
   ==========  ==================================================================

2. Coverage and mutants
=======================

The sign-off run at commit eca8240 gave 100% of lines (319 of 319) and 100% of
branches (88 of 88). It caught 29 of 30 mutants over all modules and 19 of 20 in
control logic. The two survivors were analysed and no port-level test can catch
either of them, so both stay as survivors.

.. table:: Surviving mutants

   ======  ========================================================  ==================================================
   Number  Mutant                                                    Reason
   ======  ========================================================  ==================================================
   9       The clock of guidance SRAM G1 inverted                    G1 then works half a cycle early. Its address and
                                                                     write enable come from registers and its write
                                                                     data from G0, all stable at the falling edge, and
                                                                     a read of the word being written returns the old
                                                                     word, so G2 receives the same data. Only timing
                                                                     differs, which a zero-delay simulation cannot see
   106     The clock gate enable held high (in_valid or idle count   The pipeline clock then never stops. The pipeline
           stuck at 1)                                               moves empty slots and the memories advance in
                                                                     wall time, which gives the same output in every
                                                                     cycle. Only power differs
   ======  ========================================================  ==================================================

3. Own checks on bad inputs
===========================

``make check-bad-inputs`` (scripts/bad_inputs.sh, run by ``make signoff``)
gives each own check one bad input made from the good one and fails unless
the check rejects it: an RTL copy whose out_valid is never reset (four-state
run), a final netlist with one chain broken (scan shift), the placed database
without a clock tree (insertion and skew), a LEF with one east pin moved 36 nm
(pin match), a netlist with every LVT cell swapped for SLVT (SLVT share), and
FF views with the input setup or hold constraints moved (views check,
abutment). Each was rejected in run R2 (runs/r2_eco.rst).

4. Weaknesses
=============

The following are known limits of the verification:

- scan_out is checked only for unknown values by the testbench, because the
  RTL ties it low and the layout connects it to the chains. The four-state
  script checks that it is known after reset on the RTL and on a netlist.
- The cases cover one instance. A chain is modelled (model/), but two
  instances are not simulated together.
- NEIGHBORS = 6 and 7 are covered only by unit tests outside the repository's
  testbench, because the testbench may not override parameters.
- The depth of a stripe that breaks the stream rules is not specified and not
  tested. Its flags and latency are.
- The clock insertion and skew check of run R1 ran without wire parasitics,
  because extract_parasitics does not reach the timer until its SPEF is read
  back. Its R1 figures (261.7 and 69.8 ps) were wrong; the check now reads the
  SPEF and fails when a loaded driver has none (runs/r2_eco.rst).
