diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -59,7 +59,8 @@
 pixel beats in consecutive cycles, with no gap, idle cycle or packet inside it.
 Its first beat has in_sos high. The last beat of each row (column 511) has
 in_eor high. All other pixel beats have both low. H is the stripe height of
-the active configuration (section 4).
+the active configuration (section 4). A row also ends after its 512th pixel
+beat when in_eor is low there, and out_eor of that beat then stays low.
 
 Between stripes, any number of idle cycles and packet beats may be sent, in any
 order, including none. A packet may follow the last beat of a stripe directly,
@@ -88,7 +89,7 @@
    8k+7 : 8k          a_k            Affinity of neighbour k, two's complement
    64+6k+2 : 64+6k    o_row,k        Row offset of neighbour k, two's complement
    64+6k+5 : 64+6k+3  o_col,k        Column offset of neighbour k, two's complement
-   127 : 112          m              Measured depth, 0 means no measurement
+   127 : 112          m              Measured depth, 0 and 0xFFFF mean no measurement
    =================  =============  ==========================================
 
 Each neighbour has a base position in the 3 x 3 block around the centre pixel.
@@ -188,7 +189,7 @@
    Order  Condition                            out_depth
    =====  ===================================  =========================
    1      bypass is 1                          c
-   2      reinject is 1 and m is not 0         m
+   2      reinject is 1, m is not 0 or 0xFFFF  m
    3      D is 0                               c
    4      otherwise                            c + q, clamped to 0..65535
    =====  ===================================  =========================
@@ -279,6 +280,7 @@
    Beat at the second edge with rst_n high     The beat is accepted
    Beat after an idle gap of any length        The beat is accepted and leaves after L cycles
    Packet with in_sos or in_eor high           Forwarded with the flags unchanged, position unaffected
+   512th pixel of a row with in_eor low        The row ends there, the next pixel starts the next row
    ==========================================  ========================================================
 
 8. Scan
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -153,7 +153,8 @@
 pair. The sequencer gives four limits of two bits each: up = min(r, 3),
 down = min(H - 1 - r, 3), left = min(c, 3) and right = min(511 - c, 3). The
 gather computes the saturated target row offset base_row,k + sat(o_row,k) and
-clamps it to -up..down, and likewise for the column with -left..right. The
+clamps it to -up..down, and likewise for the column with -left..right. A row
+ends at an in_eor beat or at its 512th pixel, whichever comes first. The
 clamped offsets always lie within two of the base, so the selects are 5-to-1 in
 each direction, over the 5 x 5 pixels around the base. A clamped target inside
 the stripe always lies in the centre's stripe, so no window column needs to be
@@ -167,7 +168,10 @@
 needs 11 bits. The divider computes floor((2 abs(N) + D) / (2 D)) with two
 quotient bits per stage. The quotient is at most 65,535, so 16 bits are enough.
 The normalize stage applies the sign, adds c, clamps, and chooses the output by
-the rules of the interface, section 3.2. A forwarded packet leaves with its
+the rules of the interface, section 3.2. A measured depth of 0xFFFF, the
+sensor's saturation code, is flagged by a register of the guidance pipeline one
+stage ahead of the normalize stage's copy, and the divider's last stage clears
+the beat's reinject bit with it. A forwarded packet leaves with its
 depth decremented. A packet with hop count zero is marked invalid at the decode
 point, so it leaves no beat.
 
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,7 +20,11 @@
 
 The interface leaves the depth of a broken stripe unspecified, so the model
 raises ``StreamError`` for a stream that breaks the stripe rules, rather than
-invent a result. The functions used by other scripts are listed below.
+invent a result. A row ends after 512 pixel beats, so a last pixel without eor
+is accepted, while eor on any other column is still an error. A measured depth
+of 0xFFFF is the sensor's saturation code and is treated as no measurement,
+while the guidance still leaves unchanged. The functions used by other scripts
+are listed below.
 
 .. table:: Model functions
 
diff -ruN a/model/spn_model.py b/model/spn_model.py
--- a/model/spn_model.py
+++ b/model/spn_model.py
@@ -16,6 +16,7 @@
 STRIPE_WIDTH = 512
 NEIGHBORS    = 8
 DEPTH_MAX    = 0xFFFF
+SATURATED    = 0xFFFF
 
 NEIGHBOR_BASE = [
     (-1, -1),
@@ -143,6 +144,9 @@
 
 def output_depth(centre, numerator, divisor, measured, config):
     """Return (rule, quotient, depth) for the first output rule that applies."""
+    # The sensor's saturation code is not a measurement
+    if measured == SATURATED:
+        measured = 0
     if config.bypass:
         return 1, 0, centre
     if config.reinject and measured != 0:
@@ -212,9 +216,10 @@
         elif beat.sos:
             raise StreamError(f"cycle {cycle}: sos inside a stripe")
 
+        # A row ends after 512 pixels, so eor may be missing on the last column
         col = len(stripe.cycles) % STRIPE_WIDTH
-        if beat.eor != (col == STRIPE_WIDTH - 1):
-            raise StreamError(f"cycle {cycle}: eor does not match column {col}")
+        if beat.eor and col != STRIPE_WIDTH - 1:
+            raise StreamError(f"cycle {cycle}: eor on column {col}")
 
         stripe.cycles.append(cycle)
         if len(stripe.cycles) == config.height * STRIPE_WIDTH:
diff -ruN a/rtl/kortrijk_spn.sv b/rtl/kortrijk_spn.sv
--- a/rtl/kortrijk_spn.sv
+++ b/rtl/kortrijk_spn.sv
@@ -169,6 +169,7 @@
   logic [127:0] decode_guide;
   logic [63:0]  affinity;
   logic [15:0]  measured_depth;
+  logic         measured_saturated;
   logic [127:0] result_guide;
 
   spn_guidance_delay u_guidance_delay (
@@ -178,8 +179,9 @@
     .front_guide    (front_guide),
     .decode_guide   (decode_guide),
     .affinity       (affinity),
-    .measured_depth (measured_depth),
-    .result_guide   (result_guide)
+    .measured_depth     (measured_depth),
+    .measured_saturated (measured_saturated),
+    .result_guide       (result_guide)
   );
 
   // ==========================================================================
@@ -294,28 +296,29 @@
   logic [15:0] quotient;
 
   spn_divider u_divider (
-    .clk               (clk_divide),
-    .reset             (reset),
-    .sum_valid         (sum_valid),
-    .sum_sos           (sum_sos),
-    .sum_eor           (sum_eor),
-    .sum_pkt           (sum_pkt),
-    .sum_bypass        (sum_bypass),
-    .sum_reinject      (sum_reinject),
-    .sum_centre        (sum_centre),
-    .sum_negative      (sum_negative),
-    .sum_magnitude     (sum_magnitude),
-    .sum_weight        (sum_weight),
-    .quotient_valid    (quotient_valid),
-    .quotient_sos      (quotient_sos),
-    .quotient_eor      (quotient_eor),
-    .quotient_pkt      (quotient_pkt),
-    .quotient_bypass   (quotient_bypass),
-    .quotient_reinject (quotient_reinject),
-    .quotient_centre   (quotient_centre),
-    .quotient_negative (quotient_negative),
-    .quotient_zero     (quotient_zero),
-    .quotient          (quotient)
+    .clk                (clk_divide),
+    .reset              (reset),
+    .sum_valid          (sum_valid),
+    .sum_sos            (sum_sos),
+    .sum_eor            (sum_eor),
+    .sum_pkt            (sum_pkt),
+    .sum_bypass         (sum_bypass),
+    .sum_reinject       (sum_reinject),
+    .sum_centre         (sum_centre),
+    .sum_negative       (sum_negative),
+    .sum_magnitude      (sum_magnitude),
+    .sum_weight         (sum_weight),
+    .measured_saturated (measured_saturated),
+    .quotient_valid     (quotient_valid),
+    .quotient_sos       (quotient_sos),
+    .quotient_eor       (quotient_eor),
+    .quotient_pkt       (quotient_pkt),
+    .quotient_bypass    (quotient_bypass),
+    .quotient_reinject  (quotient_reinject),
+    .quotient_centre    (quotient_centre),
+    .quotient_negative  (quotient_negative),
+    .quotient_zero      (quotient_zero),
+    .quotient           (quotient)
   );
 
   logic        result_valid;
diff -ruN a/rtl/spn_divider.sv b/rtl/spn_divider.sv
--- a/rtl/spn_divider.sv
+++ b/rtl/spn_divider.sv
@@ -19,6 +19,7 @@
   input  logic [26:0] sum_magnitude,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [10:0] sum_weight,
+  input  logic        measured_saturated,
   output logic        quotient_valid,
   output logic        quotient_sos,
   output logic        quotient_eor,
@@ -73,8 +74,18 @@
     end
   end
 
+  // A saturated measurement is not re-injected
+  localparam int REINJECT = 17;
+
+  logic [21:0] last_beat;
+
+  always_comb begin
+    last_beat           = stage_beat[6];
+    last_beat[REINJECT] = stage_beat[6][REINJECT] & ~measured_saturated;
+  end
+
   always_ff @(posedge clk) begin
-    stage_beat <= {stage_beat[6:0],
+    stage_beat <= {last_beat, stage_beat[5:0],
                    {sum_sos, sum_eor, sum_pkt, sum_bypass, sum_reinject, sum_negative, sum_centre}};
   end
 
diff -ruN a/rtl/spn_guidance_delay.sv b/rtl/spn_guidance_delay.sv
--- a/rtl/spn_guidance_delay.sv
+++ b/rtl/spn_guidance_delay.sv
@@ -14,6 +14,7 @@
   output logic [127:0] decode_guide,
   output logic [63:0]  affinity,
   output logic [15:0]  measured_depth,
+  output logic         measured_saturated,
   output logic [127:0] result_guide
 );
 
@@ -108,6 +109,12 @@
     end
   end
 
+  // All ones is the sensor's saturation code. The flag is taken one stage
+  // ahead of the measured depth, beside the divider's last stage.
+  always_ff @(posedge clk) begin
+    measured_saturated <= &stage_guide[MEASURED_STAGE - 2][127:112];
+  end
+
   assign affinity       = stage_guide[AFFINITY_STAGE][63:0];
   assign measured_depth = stage_guide[MEASURED_STAGE][127:112];
   assign result_guide   = stage_guide[RESULT_STAGE];
diff -ruN a/rtl/spn_sequencer.sv b/rtl/spn_sequencer.sv
--- a/rtl/spn_sequencer.sv
+++ b/rtl/spn_sequencer.sv
@@ -72,10 +72,15 @@
   logic [8:0]  column;
   logic        row_end;
 
+  logic        count_last;
+
   assign count_pixel = count_valid & ~count_flags[PKT];
   assign count_sos   = count_flags[SOS];
   assign count_eor   = count_flags[EOR];
 
+  // A row ends after 512 pixels even without end-of-row
+  assign count_last  = count_eor | (~count_sos & ~row_end & (column == 9'd510));
+
   // Reset parks the row at all ones with row_end set. A stripe that arrives
   // without sos then still starts at row 0, column 0.
   always_ff @(posedge clk) begin
@@ -83,7 +88,7 @@
       row     <= '1;
       row_end <= 1'b1;
     end else if (count_pixel) begin
-      row_end <= count_eor;
+      row_end <= count_last;
       if (count_sos) begin
         row <= '0;
       end else if (row_end) begin
diff -ruN a/tests/eco/README.rst b/tests/eco/README.rst
--- a/tests/eco/README.rst
+++ b/tests/eco/README.rst
@@ -0,0 +1,73 @@
+===========================================
+Kortrijk-SPN directed ECO cases
+===========================================
+
+The files in ``tests/eco/cases`` hold the directed cases of the row length
+and saturation change. A row ends after 512 pixel beats whether or not its last beat
+carries in_eor, and a measured depth of 0xFFFF, the sensor's saturation code,
+is treated as no measurement. The cases are generated by
+``tests/eco/gen_eco_cases.py`` from fixed seeds, with the expected outputs
+computed by the reference model, and are rebuilt from the top of the
+repository with
+
+.. code-block:: sh
+
+   python3 tests/eco/gen_eco_cases.py
+
+They are never edited by hand, and two runs write identical files. The file
+layout is that of the replay cases (*Kortrijk-SPN replay cases*, sections 2
+and 3), with cycle 0 at the second rising edge with rst_n high.
+
+1. Cases
+========
+
+The testbench ``tests/eco/kortrijk_spn_eco_tb.sv`` replays one case in each
+run, selected by ``+case=NAME``, and compares every output port in every cycle
+with the expected file. The cases are listed below.
+
+.. table:: Cases
+
+   ==========  ================================================================
+   Case        Content
+   ==========  ================================================================
+   rows        A stripe of H = 4 with no in_eor on any row, a forwarded packet
+               with in_sos and in_eor set, then H = 3 with in_eor on the middle
+               row only and H = 2 with in_eor on the first row only. Each row
+               has its own depth level and the edge columns are pulled apart,
+               with random row offsets and outward column offsets at the edges
+   saturated   H = 2 with re-injection on, where measured depths of 0xFFFF sit
+               next to other measured depths (every code one bit from 0xFFFF,
+               0x0001, 0x8000, 0x1234 and random ones) and to unmeasured pixels.
+               Packets carrying 0xFFFF in guidance bits 127 to 112, then one
+               row each with re-injection off and with bypass on
+   ==========  ================================================================
+
+2. Check groups
+===============
+
+The testbench counts each output slot in the group of the input beat that
+fills it, using the configuration and stripe position of that beat, and
+prints the slots and mismatches of every group at the end of the run. A
+pixel falls in the first group of the table that applies.
+
+.. table:: Check groups
+
+   ==================  ===========================================================
+   Group               Input beat
+   ==================  ===========================================================
+   idle slots          None, or a consumed packet
+   forwarded packets   Packet with a nonzero hop count
+   bypass pixels       Pixel with bypass on
+   saturated pixels    Pixel with re-injection on and a measured depth of 0xFFFF
+   measured pixels     Pixel with re-injection on and any other nonzero measured
+                       depth
+   first-row pixels    Other pixel in row 0 of its stripe
+   later-row pixels    Other pixel in a later row
+   ==================  ===========================================================
+
+The project's ``scripts/eco_directed.sh`` builds the testbench in Verilator
+against the released RTL (``released``), a folder of changed RTL
+(``changed=PATH``) or a gate-level netlist (``netlist=PATH``), runs every case
+and prints one verdict line that names the wrong groups of each failed case.
+The testbench reads the cases from ``tests/eco/cases``, or from the folder
+that ``+cases=PATH`` gives.
diff -ruN a/tests/eco/gen_eco_cases.py b/tests/eco/gen_eco_cases.py
--- a/tests/eco/gen_eco_cases.py
+++ b/tests/eco/gen_eco_cases.py
@@ -0,0 +1,245 @@
+#!/usr/bin/env python3
+# ============================================================================
+# gen_eco_cases.py
+# Generates the directed row length and saturation ECO cases
+# ============================================================================
+
+import argparse
+import random
+import sys
+from collections import Counter
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parent.parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+sys.path.insert(0, str(ROOT / "tests"))
+
+import spn_model as model
+from spn_model import IDLE, SATURATED, STRIPE_WIDTH, Beat
+from gen_cases import config_packet, pack_guidance, packet, random_affinity
+
+GUIDE_MEASURED = 112
+
+
+# ============================================================================
+# Stripe builder
+# ============================================================================
+
+def stripe_beats(depths, guides, eor_rows):
+    """Stripe whose row r carries eor on its last pixel only where eor_rows[r] is set."""
+    beats = []
+    for row, (depth_row, guide_row) in enumerate(zip(depths, guides)):
+        for col in range(STRIPE_WIDTH):
+            eor = int(col == STRIPE_WIDTH - 1 and eor_rows[row])
+            beats.append(Beat(1, int(row == 0 and col == 0), eor, 0,
+                              depth_row[col], guide_row[col]))
+    return beats
+
+
+def nonzero_affinity(rng):
+    affinity = random_affinity(rng, zero_rate=0.1)
+    if not any(affinity):
+        affinity[rng.randrange(8)] = rng.choice([-1, 1])
+    return affinity
+
+
+# ============================================================================
+# Row length
+# ============================================================================
+
+# Column offsets near the west and east edges point outwards, so a column
+# count that is one off at a row start moves the clamp
+WEST_CODES = [-4, -3, -2]
+EAST_CODES = [2, 3]
+
+
+def row_depths(rng, height):
+    # Every row at its own level, far from the others, and the first and last
+    # columns pulled apart, so a neighbour read from the wrong row or column
+    # changes the result by thousands
+    levels = rng.sample(range(6000, 58000, 4000), height)
+    depths = []
+    for level in levels:
+        depth_row = []
+        for col in range(STRIPE_WIDTH):
+            edge = 4000 if col < 3 else -4000 if col >= STRIPE_WIDTH - 3 else 0
+            depth_row.append(level + edge + rng.randint(-300, 300))
+        depths.append(depth_row)
+    return depths
+
+
+def row_guidance(rng, col):
+    row_offset = [rng.randint(-4, 3) for _ in range(8)]
+    if col < 3:
+        col_offset = [rng.choice(WEST_CODES) for _ in range(8)]
+    elif col >= STRIPE_WIDTH - 3:
+        col_offset = [rng.choice(EAST_CODES) for _ in range(8)]
+    else:
+        col_offset = [rng.randint(-4, 3) for _ in range(8)]
+    return pack_guidance(nonzero_affinity(rng), row_offset, col_offset)
+
+
+def row_stripe(rng, eor_rows):
+    height = len(eor_rows)
+    depths = row_depths(rng, height)
+    guides = [[row_guidance(rng, col) for col in range(STRIPE_WIDTH)] for _ in range(height)]
+    return stripe_beats(depths, guides, eor_rows)
+
+
+def case_rows(rng):
+    beats = []
+
+    # no row carries eor
+    beats.append(config_packet(rng, height=4, bypass=0, reinject=1))
+    beats += row_stripe(rng, [0, 0, 0, 0])
+
+    # a forwarded packet with both flags set must not move the position
+    beats.append(packet(3, rng.getrandbits(128), sos=1, eor=1))
+
+    # eor on the middle row only, then on the first row only
+    beats.append(config_packet(rng, height=3, bypass=0, reinject=1))
+    beats += row_stripe(rng, [0, 1, 0])
+    beats.append(config_packet(rng, height=2, bypass=0, reinject=1))
+    beats += row_stripe(rng, [1, 0])
+    beats += [IDLE] * 3
+    return beats
+
+
+# ============================================================================
+# Saturated measurement
+# ============================================================================
+
+# Every code one bit away from saturation, so a compare on part of the field
+# fails, and some ordinary measurements
+CONTROLS = [SATURATED ^ (1 << bit) for bit in range(16)] + [0x0001, 0x8000, 0x1234]
+
+# Saturated pixels next to measured and unmeasured ones in both orders, so a
+# flag taken one beat early or late shows
+BLOCKS = [
+    ["S"],
+    ["S", "C"],
+    ["C", "S"],
+    ["S", "S"],
+    ["S", "S", "S"],
+    ["C", "S", "C"],
+    ["0", "S", "0"],
+    ["S", "0", "S"],
+    ["C", "C"],
+]
+
+
+def measured_row(rng, controls):
+    measured = []
+    while len(measured) < STRIPE_WIDTH:
+        for symbol in rng.choice(BLOCKS):
+            if symbol == "S":
+                measured.append(SATURATED)
+            elif symbol == "C":
+                measured.append(next(controls))
+            else:
+                measured.append(0)
+        measured += [0] * rng.randint(0, 2)
+    return measured[:STRIPE_WIDTH]
+
+
+def cycle_controls(rng):
+    while True:
+        order = list(CONTROLS) + [rng.randint(1, SATURATED - 1)]
+        rng.shuffle(order)
+        yield from order
+
+
+def saturated_stripe(rng, height, controls):
+    depths = []
+    guides = []
+    for _ in range(height):
+        depths.append([rng.randint(2000, 60000) for _ in range(STRIPE_WIDTH)])
+        guide_row = []
+        for measured in measured_row(rng, controls):
+            # some pixels have D = 0, where the centre depth is the result
+            affinity = [0] * 8 if rng.random() < 0.05 else nonzero_affinity(rng)
+            row_offset = [rng.randint(-4, 3) for _ in range(8)]
+            col_offset = [rng.randint(-4, 3) for _ in range(8)]
+            guide_row.append(pack_guidance(affinity, row_offset, col_offset, measured))
+        guides.append(guide_row)
+    return stripe_beats(depths, guides, [1] * height)
+
+
+def with_saturated_field(beat):
+    return beat._replace(guide=beat.guide | (SATURATED << GUIDE_MEASURED))
+
+
+def case_saturated(rng):
+    controls = cycle_controls(rng)
+    beats = []
+
+    # re-injection on
+    beats.append(config_packet(rng, height=2, bypass=0, reinject=1))
+    beats += saturated_stripe(rng, 2, controls)
+
+    # packets whose guidance holds the saturation code in the measured field
+    beats.append(with_saturated_field(packet(1, rng.getrandbits(128))))
+    beats.append(packet(0xFFFF, (1 << 128) - 1))
+
+    # re-injection off
+    beats.append(with_saturated_field(config_packet(rng, height=1, bypass=0, reinject=0)))
+    beats += saturated_stripe(rng, 1, controls)
+    beats.append(IDLE)
+
+    # bypass ahead of re-injection
+    beats.append(with_saturated_field(config_packet(rng, height=1, bypass=1, reinject=1)))
+    beats += saturated_stripe(rng, 1, controls)
+    beats += [IDLE] * 3
+    return beats
+
+
+CASES = [
+    ("rows",      11, case_rows),
+    ("saturated", 12, case_saturated),
+]
+
+
+# ============================================================================
+# Output
+# ============================================================================
+
+def summary(name, beats, outputs, trace):
+    rules = Counter(result.rule for result in trace)
+    packets = sum(1 for beat in beats if beat.valid and beat.pkt)
+    valid_out = sum(1 for beat in outputs if beat.valid)
+    saturated = sum(1 for beat in beats
+                    if beat.valid and not beat.pkt and beat.guide >> GUIDE_MEASURED == SATURATED)
+    rows = 0
+    missing_eor = 0
+    position = 0
+    for beat in beats:
+        if not beat.valid or beat.pkt:
+            continue
+        position = 0 if beat.sos else position + 1
+        if position % STRIPE_WIDTH == STRIPE_WIDTH - 1:
+            rows += 1
+            missing_eor += 1 - beat.eor
+    return (f"{name:<10} cycles {len(beats):>5}  packets {packets:>2}  out beats {valid_out:>5}  "
+            f"rows {rows}, {missing_eor} without eor  saturated pixels {saturated}  "
+            f"rules {rules[1]}/{rules[2]}/{rules[3]}/{rules[4]}")
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description="Generate the directed ECO cases.")
+    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "eco" / "cases",
+                        help="output folder (default tests/eco/cases)")
+    args = parser.parse_args(argv)
+
+    args.out.mkdir(parents=True, exist_ok=True)
+    for name, seed, build in CASES:
+        rng = random.Random(seed)
+        beats = build(rng)
+        trace = []
+        outputs = model.run_instance(beats, trace=trace)
+        model.write_input_hex(args.out / f"{name}.in.hex", beats)
+        model.write_output_hex(args.out / f"{name}.out.hex", outputs)
+        print(summary(name, beats, outputs, trace))
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/tests/eco/kortrijk_spn_eco_tb.sv b/tests/eco/kortrijk_spn_eco_tb.sv
--- a/tests/eco/kortrijk_spn_eco_tb.sv
+++ b/tests/eco/kortrijk_spn_eco_tb.sv
@@ -0,0 +1,354 @@
+// ============================================================================
+// kortrijk_spn_eco_tb.sv
+// Directed replay of the row length and saturation cases
+// ============================================================================
+
+module kortrijk_spn_eco_tb;
+
+  localparam int LATENCY      = 1559;
+  localparam int WIDTH        = 512;
+  localparam int CASE_LINES   = 1 << 14;
+  localparam int RESET_EDGES  = 4;
+  localparam int REPORT_LIMIT = 10;
+  localparam int DRAIN_EDGES  = 16;
+
+  // --------------------------------------------------------------------------
+  // Design under test
+  // --------------------------------------------------------------------------
+
+  logic         clk      = 1'b1;
+  logic         rst_n    = 1'b0;
+  logic         scan_en  = 1'b0;
+  logic [7:0]   scan_in  = '0;
+  logic [7:0]   scan_out;
+  logic         in_valid = 1'b0;
+  logic         in_sos   = 1'b0;
+  logic         in_eor   = 1'b0;
+  logic         in_pkt   = 1'b0;
+  logic [15:0]  in_depth = '0;
+  logic [127:0] in_guide = '0;
+  logic         out_valid;
+  logic         out_sos;
+  logic         out_eor;
+  logic         out_pkt;
+  logic [15:0]  out_depth;
+  logic [127:0] out_guide;
+
+  kortrijk_spn dut (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .scan_en   (scan_en),
+    .scan_in   (scan_in),
+    .scan_out  (scan_out),
+    .in_valid  (in_valid),
+    .in_sos    (in_sos),
+    .in_eor    (in_eor),
+    .in_pkt    (in_pkt),
+    .in_depth  (in_depth),
+    .in_guide  (in_guide),
+    .out_valid (out_valid),
+    .out_sos   (out_sos),
+    .out_eor   (out_eor),
+    .out_pkt   (out_pkt),
+    .out_depth (out_depth),
+    .out_guide (out_guide)
+  );
+
+  // --------------------------------------------------------------------------
+  // Clock
+  // --------------------------------------------------------------------------
+
+  // The clock starts high, so the first falling edge sets up edge 0
+  real period_ns = 1.0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    /* verilator lint_off ZERODLY */
+    forever #(period_ns * 0.5ns) clk = ~clk;
+    /* verilator lint_on ZERODLY */
+  end
+
+  // --------------------------------------------------------------------------
+  // Case files
+  // --------------------------------------------------------------------------
+
+  logic [151:0] case_input  [CASE_LINES];
+  logic [183:0] case_output [CASE_LINES];
+  int           input_lines  = 0;
+  int           output_lines = 0;
+  int           last_due     = 0;
+
+  // --------------------------------------------------------------------------
+  // Check groups
+  // --------------------------------------------------------------------------
+
+  // Every output slot is judged in the group of the input beat that fills it,
+  // with the configuration and position that beat has in the stream
+  typedef enum int {
+    GROUP_IDLE,
+    GROUP_PACKET,
+    GROUP_BYPASS,
+    GROUP_SATURATED,
+    GROUP_MEASURED,
+    GROUP_FIRST_ROW,
+    GROUP_LATER_ROWS,
+    GROUP_COUNT
+  } group_t;
+
+  string  group_names [GROUP_COUNT] = '{"idle slots", "forwarded packets", "bypass pixels",
+                                        "saturated pixels", "measured pixels",
+                                        "first-row pixels", "later-row pixels"};
+  int     group_beats [GROUP_COUNT] = '{default: 0};
+  int     group_wrong [GROUP_COUNT] = '{default: 0};
+
+  group_t line_group  [CASE_LINES];
+  int     line_row    [CASE_LINES];
+  int     line_column [CASE_LINES];
+
+  function automatic void classify_lines();
+    bit          bypass   = 1'b0;
+    bit          reinject = 1'b1;
+    int          position = 0;
+    logic [15:0] measured;
+
+    for (int line = 0; line < input_lines; line++) begin
+      line_group[line]  = GROUP_IDLE;
+      line_row[line]    = -1;
+      line_column[line] = -1;
+      measured          = case_input[line][127:112];
+      if (!case_input[line][151])
+        continue;
+
+      // Packets
+      if (case_input[line][148]) begin
+        if (case_input[line][143:128] == 16'd0) begin
+          bypass   = case_input[line][16];
+          reinject = case_input[line][17];
+        end else
+          line_group[line] = GROUP_PACKET;
+        continue;
+      end
+
+      // Pixels
+      position          = case_input[line][150] ? 0 : position + 1;
+      line_row[line]    = position / WIDTH;
+      line_column[line] = position % WIDTH;
+      if (bypass)
+        line_group[line] = GROUP_BYPASS;
+      else if (reinject && measured == 16'hffff)
+        line_group[line] = GROUP_SATURATED;
+      else if (reinject && measured != 16'd0)
+        line_group[line] = GROUP_MEASURED;
+      else if (line_row[line] == 0)
+        line_group[line] = GROUP_FIRST_ROW;
+      else
+        line_group[line] = GROUP_LATER_ROWS;
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Output check
+  // --------------------------------------------------------------------------
+
+  // The reset register blanks the output register from edge 1, so outputs are
+  // judged from edge 2 on, also in a netlist that starts from random state
+  int edge_count   = 0;
+  int case_base    = -1;
+  int check_from   = 2;
+  int output_next  = 0;
+  int mismatches   = 0;
+  int errors       = 0;
+  int slots_judged = 0;
+
+  function automatic void bench_error(input string message);
+    errors++;
+    $display("BENCH ERROR edge %0d: %s", edge_count, message);
+  endfunction
+
+  // Bus order: valid, sos, eor, pkt, depth, guide
+  function automatic string wrong_ports(input logic [147:0] expected, input logic [147:0] actual);
+    string names [6] = '{"out_valid", "out_sos", "out_eor", "out_pkt", "out_depth", "out_guide"};
+    int    high  [6] = '{147, 146, 145, 144, 143, 127};
+    int    low   [6] = '{147, 146, 145, 144, 128, 0};
+    logic [147:0] mask;
+    string        text = "";
+    for (int i = 0; i < 6; i++) begin
+      mask = ((148'd1 << (high[i] - low[i] + 1)) - 148'd1) << low[i];
+      if ((actual & mask) !== (expected & mask))
+        text = {text, " ", names[i]};
+    end
+    return text;
+  endfunction
+
+  function automatic void check_slot();
+    logic [147:0] expected = '0;
+    logic [147:0] actual   = {out_valid, out_sos, out_eor, out_pkt, out_depth, out_guide};
+    logic [183:0] line;
+    int           slot     = edge_count - case_base;
+    int           source   = slot - LATENCY;
+    int           row      = -1;
+    int           column   = -1;
+    group_t       group    = GROUP_IDLE;
+
+    if (case_base >= 0 && source >= 0 && source < input_lines) begin
+      group  = line_group[source];
+      row    = line_row[source];
+      column = line_column[source];
+    end
+
+    if (case_base >= 0 && output_next < output_lines) begin
+      line = case_output[output_next];
+      if (int'(line[183:152]) < slot) begin
+        bench_error($sformatf("expected line %0d for slot %0d was passed over", output_next,
+                              int'(line[183:152])));
+        output_next++;
+      end else if (int'(line[183:152]) == slot) begin
+        expected = {line[151:148], line[143:0]};
+        output_next++;
+      end
+    end
+
+    slots_judged++;
+    group_beats[group]++;
+    if (scan_out !== 8'h00)
+      bench_error($sformatf("scan_out is %h with scan_en low", scan_out));
+    if (actual === expected)
+      return;
+
+    mismatches++;
+    group_wrong[group]++;
+    if (mismatches <= REPORT_LIMIT)
+      $display("MISMATCH slot %0d, %s at row %0d column %0d:%s, depth expected %h actual %h",
+               slot, group_names[group], row, column, wrong_ports(expected, actual),
+               expected[143:128], actual[143:128]);
+  endfunction
+
+  // Outputs are read at the rising edge before the design updates them, which
+  // is the value the next instance samples
+  always @(posedge clk) begin
+    if (edge_count >= check_from)
+      check_slot();
+    edge_count++;
+  end
+
+  // --------------------------------------------------------------------------
+  // Watchdog
+  // --------------------------------------------------------------------------
+
+  int edge_limit = CASE_LINES + 2 * LATENCY;
+
+  always @(posedge clk)
+    if (edge_count > edge_limit) begin
+      $display("WATCHDOG edge %0d passed the limit of the run", edge_count);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+  // --------------------------------------------------------------------------
+  // Stimulus
+  // --------------------------------------------------------------------------
+
+  task automatic drive(input logic [151:0] beat);
+    @(negedge clk);
+    in_valid = beat[151];
+    in_sos   = beat[150];
+    in_eor   = beat[149];
+    in_pkt   = beat[148];
+    in_depth = beat[143:128];
+    in_guide = beat[127:0];
+  endtask
+
+  string case_folder = "tests/eco/cases";
+
+  task automatic load_case(input string name);
+    string input_file  = {case_folder, "/", name, ".in.hex"};
+    string output_file = {case_folder, "/", name, ".out.hex"};
+    int    handle;
+
+    foreach (case_input[i])
+      case_input[i] = '1;
+    foreach (case_output[i])
+      case_output[i] = '1;
+
+    handle = $fopen(input_file, "r");
+    if (handle == 0) begin
+      bench_error({"cannot open ", input_file});
+      return;
+    end
+    $fclose(handle);
+    handle = $fopen(output_file, "r");
+    if (handle == 0) begin
+      bench_error({"cannot open ", output_file});
+      return;
+    end
+    $fclose(handle);
+
+    $readmemh(input_file, case_input);
+    $readmemh(output_file, case_output);
+    while (input_lines < CASE_LINES && case_input[input_lines] != '1)
+      input_lines++;
+    while (output_lines < CASE_LINES && case_output[output_lines] != '1)
+      output_lines++;
+
+    // An empty file fails the run, and so does one that fills the array,
+    // because it may have been cut short
+    if (input_lines == 0 || input_lines == CASE_LINES)
+      bench_error($sformatf("%s holds %0d lines before its sentinel", input_file, input_lines));
+    if (output_lines == 0 || output_lines == CASE_LINES)
+      bench_error($sformatf("%s holds %0d lines before its sentinel", output_file, output_lines));
+    if (output_lines > 0)
+      last_due = int'(case_output[output_lines - 1][183:152]);
+    $display("case %s: %0d input lines, %0d expected beats", name, input_lines, output_lines);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sequence
+  // --------------------------------------------------------------------------
+
+  string case_name  = "";
+  int    case_edges = 0;
+
+  initial begin
+    void'($value$plusargs("cases=%s", case_folder));
+    if (!$value$plusargs("case=%s", case_name))
+      bench_error("no +case=NAME given");
+    else
+      load_case(case_name);
+    classify_lines();
+    case_edges = (input_lines > last_due) ? input_lines : last_due;
+    edge_limit = RESET_EDGES + case_edges + DRAIN_EDGES + 64;
+
+    // Reset, then the discarded edge with rst_n high
+    repeat (RESET_EDGES) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // Cycle 0 of the case is the second edge with rst_n high
+    case_base = edge_count + 1;
+    for (int line = 0; line < input_lines; line++)
+      drive(case_input[line]);
+    while (edge_count <= case_base + last_due + DRAIN_EDGES)
+      drive('0);
+
+    if (output_next != output_lines)
+      bench_error($sformatf("expected line %0d of %0d never came", output_next, output_lines));
+    if (slots_judged == 0 || group_beats[GROUP_IDLE] == slots_judged)
+      bench_error("no beat was checked");
+
+    for (int group = 0; group < GROUP_COUNT; group++)
+      if (group_beats[group] != 0)
+        $display("CHECK %s: %0d slots, %0d wrong", group_names[group], group_beats[group],
+                 group_wrong[group]);
+    $display("run case %s: %0d slots, %0d mismatches, %0d bench errors", case_name,
+             slots_judged, mismatches, errors);
+    if (mismatches == 0 && errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
