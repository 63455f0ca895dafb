// ============================================================================
// kortrijk_spn_tb.sv
// Top-level testbench with reference model and scoreboard
// ============================================================================

module kortrijk_spn_tb;

  localparam int LATENCY      = 1559;
  localparam int WIDTH        = 512;
  localparam int RESET_HEIGHT = 1440;
  localparam int NEIGHBORS    = 8;
  localparam int HISTORY      = 4096;
  localparam int REPORT_LIMIT = 10;
  localparam int CASE_LINES   = 1 << 15;
  localparam int CASE_COUNT   = 3;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk      = 1'b1;
  logic         rst_n    = 1'b0;
  logic         scan_en  = 1'b0;
  logic [7:0]   scan_in  = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_sos   = 1'b0;
  logic         in_eor   = 1'b0;
  logic         in_pkt   = 1'b0;
  logic [15:0]  in_depth = '0;
  logic [127:0] in_guide = '0;
  logic         out_valid;
  logic         out_sos;
  logic         out_eor;
  logic         out_pkt;
  logic [15:0]  out_depth;
  logic [127:0] out_guide;

  kortrijk_spn dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_sos    (in_sos),
    .in_eor    (in_eor),
    .in_pkt    (in_pkt),
    .in_depth  (in_depth),
    .in_guide  (in_guide),
    .out_valid (out_valid),
    .out_sos   (out_sos),
    .out_eor   (out_eor),
    .out_pkt   (out_pkt),
    .out_depth (out_depth),
    .out_guide (out_guide)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // The clock starts high, so the first falling edge sets up the inputs of
  // edge 0.
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  int unsigned random_state = 32'd1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int one_in);
    return pick(1, one_in) == 1;
  endfunction

  function automatic logic [127:0] random_bits();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // --------------------------------------------------------------------------
  // Neighbour geometry and guidance fields
  // --------------------------------------------------------------------------

  function automatic int base_row(input int k);
    return (k < 3) ? -1 : (k < 5) ? 0 : 1;
  endfunction

  function automatic int base_column(input int k);
    case (k)
      0, 3, 5: return -1;
      1, 6:    return 0;
      default: return 1;
    endcase
  endfunction

  function automatic int saturate(input int offset);
    return (offset < -2) ? -2 : (offset > 2) ? 2 : offset;
  endfunction

  function automatic int limit(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic logic [127:0] set_neighbour(input logic [127:0] guide, input int k,
                                                 input int affinity, input int row_code,
                                                 input int column_code);
    guide[8*k +: 8]        = 8'(affinity);
    guide[64 + 6*k +: 3]   = 3'(row_code);
    guide[64 + 6*k + 3 +: 3] = 3'(column_code);
    return guide;
  endfunction

  function automatic logic [127:0] set_measured(input logic [127:0] guide,
                                                input logic [15:0] measured);
    guide[127:112] = measured;
    return guide;
  endfunction

  // Offset code that reaches a target delta from the base, using the
  // saturating codes at random where they give the same offset.
  function automatic int offset_code(input int delta);
    if (delta <= -2)
      return pick(-4, -2);
    if (delta >= 2)
      return pick(2, 3);
    return delta;
  endfunction

  // Affinity styles: 0 uniform, 1 nonzero, 2 small positive, 3 mixed
  function automatic int random_affinity(input int style);
    int value;
    case (style)
      0: value = pick(-128, 127);
      1: begin
        value = pick(-128, 126);
        if (value >= 0)
          value++;
      end
      2: value = pick(0, 15);
      default: begin
        case (pick(0, 7))
          0:       value = 0;
          1:       value = chance(2) ? 127 : -128;
          2:       value = pick(-16, -1);
          default: value = pick(1, 24);
        endcase
      end
    endcase
    return value;
  endfunction

  function automatic logic [127:0] random_guide(input int style, input int measured_one_in);
    logic [127:0] guide = random_bits();
    for (int k = 0; k < NEIGHBORS; k++)
      guide[8*k +: 8] = 8'(random_affinity(style));
    if (measured_one_in == 0 || !chance(measured_one_in))
      guide[127:112] = '0;
    return guide;
  endfunction

  // Depth styles: 0 uniform, 1 smooth surface, 2 extremes
  function automatic logic [15:0] random_depth(input int style, input int row, input int column);
    case (style)
      0: return 16'(next_random());
      1: return 16'(4000 + 29 * row + 7 * column + pick(0, 255));
      default: begin
        case (pick(0, 3))
          0:       return 16'h0000;
          1:       return 16'hffff;
          default: return 16'(next_random());
        endcase
      end
    endcase
  endfunction

  function automatic logic [127:0] packet_payload(input int height, input bit bypass,
                                                  input bit reinject);
    logic [127:0] payload = random_bits();
    payload[10:0] = 11'(height);
    payload[16]   = bypass;
    payload[17]   = reinject;
    return payload;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  typedef struct {
    int           due;
    bit           optional;
    bit           pixel;
    bit           sos;
    bit           eor;
    logic [15:0]  depth;
    logic [127:0] guide;
    int           start;
    int           height;
    int           row;
    int           column;
    bit           bypass;
    bit           reinject;
    int           expected;
  } entry_t;

  entry_t       scoreboard [$];
  int           directed [int];
  int           cycle           = 0;
  int           check_from      = 2;
  int           cycle_limit     = 100000;
  int           mismatches      = 0;
  int           beats_checked   = 0;
  bit           rst_n_previous  = 1'b0;

  int           config_height   = RESET_HEIGHT;
  bit           config_bypass   = 1'b0;
  bit           config_reinject = 1'b1;
  bit           stripe_open     = 1'b0;
  int           stripe_start    = 0;
  int           stripe_height   = 0;

  int           history_cycle [HISTORY] = '{default: -1};
  logic [15:0]  history_depth [HISTORY];

  // Coverage of the gathers
  bit [7:0]     seen_row_code    [NEIGHBORS] = '{default: 8'h00};
  bit [7:0]     seen_column_code [NEIGHBORS] = '{default: 8'h00};
  bit [3:0]     seen_clamp      = '0;
  bit [1:0]     seen_wrap       = '0;

  // Figures
  int           first_sos_in    = -1;
  int           first_sos_out   = -1;
  int           first_pixel_out = -1;
  int           last_pixel_out  = -1;
  int           pixels_out      = 0;

  // Case replay
  logic [151:0] case_input  [CASE_LINES];
  logic [183:0] case_output [CASE_LINES];
  bit           case_active = 1'b0;
  int           case_base   = 0;
  int           case_next   = 0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void report(input string port, input logic [147:0] expected,
                                 input logic [147:0] actual);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d port %s expected %0h actual %0h", cycle, port, expected,
               actual);
  endfunction

  function automatic void bench_error(input string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Bus order: valid, sos, eor, pkt, depth, guide
  function automatic void compare_ports(input string prefix, input logic [147:0] expected,
                                        input logic [147:0] actual);
    string names [6] = '{"out_valid", "out_sos", "out_eor", "out_pkt", "out_depth", "out_guide"};
    int    high  [6] = '{147, 146, 145, 144, 143, 127};
    int    low   [6] = '{147, 146, 145, 144, 128, 0};
    logic [147:0] mask;
    for (int i = 0; i < 6; i++) begin
      mask = ((148'd1 << (high[i] - low[i] + 1)) - 148'd1) << low[i];
      if ((actual & mask) !== (expected & mask))
        report({prefix, names[i]}, (expected & mask) >> low[i], (actual & mask) >> low[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  function automatic int depth_at(input int at);
    int slot = at % HISTORY;
    if (at < 0 || history_cycle[slot] != at) begin
      bench_error($sformatf("depth of cycle %0d is no longer held", at));
      return 0;
    end
    return int'(history_depth[slot]);
  endfunction

  function automatic void note_coverage(input entry_t entry, input int k, input int row_code,
                                        input int column_code, input int row, input int column);
    seen_row_code[k][row_code + 4]       = 1'b1;
    seen_column_code[k][column_code + 4] = 1'b1;
    if (row < 0)
      seen_clamp[0] = 1'b1;
    if (row > entry.height - 1)
      seen_clamp[1] = 1'b1;
    if (column < 0)
      seen_clamp[2] = 1'b1;
    if (column > WIDTH - 1)
      seen_clamp[3] = 1'b1;
    if (column > WIDTH - 1 && entry.row < entry.height - 1)
      seen_wrap[0] = 1'b1;
    if (column < 0 && entry.row > 0)
      seen_wrap[1] = 1'b1;
  endfunction

  function automatic logic [15:0] pixel_result(input entry_t entry);
    int numerator   = 0;
    int denominator = 0;
    int centre      = int'(entry.depth);
    int measured    = int'(entry.guide[127:112]);
    int quotient;
    int result;

    if (entry.bypass)
      return entry.depth;
    if (entry.reinject && measured != 0)
      return 16'(measured);

    for (int k = 0; k < NEIGHBORS; k++) begin
      logic signed [7:0] affinity    = entry.guide[8*k +: 8];
      logic signed [2:0] row_code    = entry.guide[64 + 6*k +: 3];
      logic signed [2:0] column_code = entry.guide[64 + 6*k + 3 +: 3];
      int row    = entry.row + base_row(k) + saturate(int'(row_code));
      int column = entry.column + base_column(k) + saturate(int'(column_code));
      int neighbour;
      if (affinity != 0)
        note_coverage(entry, k, int'(row_code), int'(column_code), row, column);
      row         = limit(row, 0, entry.height - 1);
      column      = limit(column, 0, WIDTH - 1);
      neighbour   = depth_at(entry.start + row * WIDTH + column);
      numerator   += int'(affinity) * (neighbour - centre);
      denominator += (affinity < 0) ? -int'(affinity) : int'(affinity);
    end

    if (denominator == 0)
      return entry.depth;
    quotient = (2 * ((numerator < 0) ? -numerator : numerator) + denominator) / (2 * denominator);
    result   = centre + ((numerator < 0) ? -quotient : quotient);
    return 16'(limit(result, 0, 65535));
  endfunction

  function automatic logic [147:0] expected_bus(input entry_t entry);
    if (!entry.pixel)
      return {1'b1, entry.sos, entry.eor, 1'b1, entry.depth - 16'd1, entry.guide};
    return {1'b1, entry.sos, entry.eor, 1'b0, pixel_result(entry), entry.guide};
  endfunction

  // A reset first sampled at this edge may still let the beat due at the next
  // edge out. Every later beat is dropped.
  function automatic void flush_scoreboard();
    entry_t kept [$];
    foreach (scoreboard[i])
      if (scoreboard[i].due == cycle + 1) begin
        entry_t entry = scoreboard[i];
        entry.optional = 1'b1;
        kept.push_back(entry);
      end
    scoreboard = kept;
  endfunction

  function automatic void model_inputs();
    entry_t entry;
    bit     accepted = rst_n && rst_n_previous && in_valid;
    int     position;

    history_cycle[cycle % HISTORY] = cycle;
    history_depth[cycle % HISTORY] = in_depth;

    if (!rst_n) begin
      if (rst_n_previous)
        flush_scoreboard();
      config_height   = RESET_HEIGHT;
      config_bypass   = 1'b0;
      config_reinject = 1'b1;
      stripe_open     = 1'b0;
    end
    rst_n_previous = rst_n;

    entry.expected = -1;
    if (directed.exists(cycle)) begin
      entry.expected = directed[cycle];
      directed.delete(cycle);
    end

    if (stripe_open && !(accepted && !in_pkt)) begin
      bench_error("stripe interrupted by an idle cycle or a packet");
      stripe_open = 1'b0;
    end
    if (!accepted)
      return;

    entry.due      = cycle + LATENCY;
    entry.optional = 1'b0;
    entry.pixel    = !in_pkt;
    entry.sos      = in_sos;
    entry.eor      = in_eor;
    entry.depth    = in_depth;
    entry.guide    = in_guide;
    entry.bypass   = config_bypass;
    entry.reinject = config_reinject;

    // Packets
    if (in_pkt) begin
      if (in_depth == 16'd0) begin
        if (in_guide[10:0] != 11'd0)
          config_height = int'(in_guide[10:0]);
        config_bypass   = in_guide[16];
        config_reinject = in_guide[17];
      end else
        scoreboard.push_back(entry);
      return;
    end

    // Pixels
    if (in_sos) begin
      stripe_open   = 1'b1;
      stripe_start  = cycle;
      stripe_height = config_height;
      if (first_sos_in < 0)
        first_sos_in = cycle;
    end
    if (!stripe_open) begin
      bench_error("pixel beat outside a stripe");
      return;
    end
    position     = cycle - stripe_start;
    entry.start  = stripe_start;
    entry.height = stripe_height;
    entry.row    = position / WIDTH;
    entry.column = position % WIDTH;
    if (in_eor != (entry.column == WIDTH - 1))
      bench_error("eor flag off the last column");
    if (position == stripe_height * WIDTH - 1)
      stripe_open = 1'b0;
    scoreboard.push_back(entry);
  endfunction

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  function automatic void check_case_file(input logic [147:0] model);
    logic [147:0] expected = '0;
    logic [183:0] line;

    while (case_output[case_next] != '1 && int'(case_output[case_next][183:152]) < cycle - case_base) begin
      bench_error($sformatf("case line %0d out of order", case_next));
      case_next++;
    end
    line = case_output[case_next];
    if (line != '1 && int'(line[183:152]) == cycle - case_base) begin
      expected = {line[151:148], line[143:0]};
      case_next++;
    end

    compare_ports("model vs file ", expected, model);
    compare_ports("file ", expected, {out_valid, out_sos, out_eor, out_pkt, out_depth, out_guide});
  endfunction

  function automatic void check_outputs();
    logic [147:0] expected = '0;
    logic [147:0] actual   = {out_valid, out_sos, out_eor, out_pkt, out_depth, out_guide};
    bit           optional = 1'b0;
    entry_t       entry;

    while (scoreboard.size() != 0 && scoreboard[0].due < cycle) begin
      bench_error("scoreboard entry missed its slot");
      void'(scoreboard.pop_front());
    end
    if (scoreboard.size() != 0 && scoreboard[0].due == cycle) begin
      entry    = scoreboard.pop_front();
      expected = expected_bus(entry);
      optional = entry.optional;
      if (entry.expected >= 0 && int'(expected[143:128]) != entry.expected)
        report("directed out_depth", 148'(entry.expected), 148'(expected[143:128]));
    end

    if (out_valid && !out_pkt) begin
      if (first_pixel_out < 0)
        first_pixel_out = cycle;
      last_pixel_out = cycle;
      pixels_out++;
      if (out_sos && first_sos_out < 0)
        first_sos_out = cycle;
    end

    if (cycle < check_from)
      return;
    if (optional && actual == '0)
      return;
    if (expected[147])
      beats_checked++;

    if ($isunknown(scan_out))
      report("scan_out", '0, 148'(scan_out));

    if (case_active) begin
      check_case_file(expected);
      return;
    end

    compare_ports("", expected, actual);
  endfunction

  // --------------------------------------------------------------------------
  // Clock gating
  // --------------------------------------------------------------------------

  // The gated clocks are observed at the SRAM clock pins, through the rising
  // edges that every instance of the SRAM model counts in its package. No
  // name inside the design is used, so the check binds the same way in RTL
  // and netlist runs, and a run without any SRAM model instance fails.
  //
  // A beat at edge b keeps the pipeline clock running at edges b + 1 to
  // b + L + 1, and it must be stopped from b + L + 2 on. A reset at edge k
  // reaches the idle counter through the reset register one edge later, so
  // it keeps the clock running to k + L + 2. Before the first reset the clock
  // is not judged.
  int      gating_from        = -1;
  int      gating_until       = -1;
  int      gating_edge        = -1;
  realtime gating_time        = 0.0;
  bit      gating_running     = 1'b0;
  bit      gating_was_running = 1'b1;
  int      gating_rises       = 0;
  int      gating_edges       = 0;
  int      gating_stops       = 0;
  int      gating_restarts    = 0;

  // Called at every rising edge, with the pins as the design samples them
  function automatic void gating_sample();
    gating_edge    = (gating_from >= 0 && cycle >= gating_from) ? cycle : -1;
    gating_time    = $realtime;
    gating_running = cycle <= gating_until;
    if (!rst_n && gating_from < 0)
      gating_from = cycle + 1;
    if (!rst_n && gating_until < cycle + LATENCY + 2)
      gating_until = cycle + LATENCY + 2;
    if (in_valid && gating_until < cycle + LATENCY + 1)
      gating_until = cycle + LATENCY + 1;
  endfunction

  // Half a cycle later every SRAM clock edge of that rising edge has happened
  always @(negedge clk) begin
    int      instances;
    int      rises;
    int      latest;
    realtime latest_time;
    string   where;

    instances    = fakeram7_256x256_clocks::instances;
    rises        = fakeram7_256x256_clocks::rises - gating_rises;
    latest       = fakeram7_256x256_clocks::rises_at_time;
    latest_time  = fakeram7_256x256_clocks::rise_time;
    gating_rises = fakeram7_256x256_clocks::rises;
    if (gating_edge >= 0) begin
      gating_edges++;
      where = "";
      if (!gating_was_running)
        where = " after an idle gap";
      if (gating_running && (rises != instances || latest != instances || latest_time != gating_time))
        bench_error({$sformatf("clock gating: %0d SRAM clock edges in the cycle, the last %0d at %0.3f ns, ",
                               rises, latest, latest_time),
                     $sformatf("where all %0d SRAM clocks must rise at edge %0d (%0.3f ns)%s",
                               instances, gating_edge, gating_time, where)});
      if (!gating_running && rises != 0)
        bench_error($sformatf("clock gating: %0d SRAM clock edges at edge %0d, where the clock must be stopped",
                              rises, gating_edge));
      if (!gating_running && gating_was_running)
        gating_stops++;
      if (gating_running && !gating_was_running)
        gating_restarts++;
      gating_was_running = gating_running;
    end
    gating_edge = -1;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // Outputs are read at the rising edge before the design updates them, which
  // is the value the next instance samples.
  always @(posedge clk) begin
    check_outputs();
    model_inputs();
    gating_sample();
    if (cycle >= cycle_limit) begin
      $display("WATCHDOG cycle %0d reached the limit of the run", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int last_beat_cycle = 0;
  int drive_cycle     = 0;
  int stripe_rows     = RESET_HEIGHT;

  // The cycle counter already names the next rising edge at the falling edge.
  task automatic drive(input logic valid, input logic sos, input logic eor, input logic pkt,
                       input logic [15:0] depth, input logic [127:0] guide,
                       input int expected = -1);
    @(negedge clk);
    rst_n       = 1'b1;
    in_valid    = valid;
    in_sos      = sos;
    in_eor      = eor;
    in_pkt      = pkt;
    in_depth    = depth;
    in_guide    = guide;
    scan_in     = 8'(next_random());
    drive_cycle = cycle;
    if (valid)
      last_beat_cycle = cycle;
    if (expected >= 0)
      directed[cycle] = expected;
  endtask

  task automatic idle(input int cycles);
    logic [31:0] flags;
    repeat (cycles) begin
      flags = next_random();
      drive(1'b0, flags[0], flags[1], flags[2], flags[31:16], random_bits());
    end
  endtask

  // Beats presented during reset are random and must all be discarded
  task automatic reset_pulse(input int edges);
    logic [31:0] flags;
    repeat (edges) begin
      flags = next_random();
      @(negedge clk);
      rst_n    = 1'b0;
      in_valid = flags[0];
      in_sos   = flags[1];
      in_eor   = flags[2];
      in_pkt   = flags[3];
      in_depth = flags[31:16];
      in_guide = random_bits();
      scan_in  = flags[15:8];
      if (flags[0])
        last_beat_cycle = cycle;
    end
    stripe_rows = RESET_HEIGHT;
  endtask

  task automatic send_packet(input logic [15:0] hop, input logic [127:0] guide,
                             input logic sos = 1'b0, input logic eor = 1'b0);
    drive(1'b1, sos, eor, 1'b1, hop, guide);
  endtask

  task automatic configure(input int height, input bit bypass, input bit reinject,
                           input logic sos = 1'b0, input logic eor = 1'b0);
    send_packet(16'd0, packet_payload(height, bypass, reinject), sos, eor);
    if (height != 0)
      stripe_rows = height;
  endtask

  task automatic send_pixel(input int row, input int column, input logic [15:0] depth,
                            input logic [127:0] guide, input int expected = -1);
    drive(1'b1, row == 0 && column == 0, column == WIDTH - 1, 1'b0, depth, guide, expected);
  endtask

  task automatic send_random_stripe(input int depth_style, input int affinity_style,
                                    input int measured_one_in);
    for (int row = 0; row < stripe_rows; row++)
      for (int column = 0; column < WIDTH; column++)
        send_pixel(row, column, random_depth(depth_style, row, column),
                   random_guide(affinity_style, measured_one_in));
  endtask

  function automatic logic [15:0] random_hop();
    case (pick(0, 3))
      0:       return 16'hffff;
      1:       return 16'(pick(1, 7));
      default: return 16'(pick(1, 65535));
    endcase
  endfunction

  task automatic drain();
    while (scoreboard.size() != 0 || cycle <= last_beat_cycle + LATENCY + 8)
      idle(1);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    cycle_limit = 40000;
    configure(64, 1'b0, 1'b1);
    send_random_stripe(1, 3, 32);
  endtask

  // --------------------------------------------------------------------------
  // Run: edges
  // --------------------------------------------------------------------------

  function automatic int outward_code(input int position, input int size);
    return (2 * position < size - 1) ? pick(-4, -2) : pick(2, 3);
  endfunction

  task automatic run_edges();
    logic [127:0] guide;
    logic [15:0]  depth;
    bit           north, south, west, east;

    cycle_limit = 40000;

    // Random codes at every position
    configure(8, 1'b0, 1'b0);
    send_random_stripe(0, 1, 0);

    // Every neighbour pushed towards the nearer edges
    configure(5, 1'b0, 1'b0);
    for (int row = 0; row < 5; row++)
      for (int column = 0; column < WIDTH; column++) begin
        guide = random_guide(1, 0);
        for (int k = 0; k < NEIGHBORS; k++)
          guide = set_neighbour(guide, k, int'(guide[8*k +: 8]), outward_code(row, 5),
                                outward_code(column, WIDTH));
        send_pixel(row, column, random_depth(0, row, column), guide);
      end

    // Edge pixels aimed past the edge clamp back onto themselves, so each must
    // leave with its own depth. Columns 0 and 511 differ widely to expose a
    // gather that wraps into the next or previous row.
    for (int height = 3; height <= 4; height++) begin
      configure(height, 1'b0, 1'b1);
      for (int row = 0; row < height; row++)
        for (int column = 0; column < WIDTH; column++) begin
          north = (row == 0);
          south = (row == height - 1);
          west  = (column == 0);
          east  = (column == WIDTH - 1);
          depth = west ? 16'(60000 + row) : east ? 16'(100 + row) : random_depth(0, row, column);
          guide = random_guide(1, 0);
          if (north || south || west || east) begin
            for (int k = 0; k < NEIGHBORS; k++)
              guide = set_neighbour(guide, k, int'(guide[8*k +: 8]),
                                    north ? pick(-4, -2) : south ? pick(2, 3) : -base_row(k),
                                    west ? pick(-4, -2) : east ? pick(2, 3) : -base_column(k));
            send_pixel(row, column, depth, guide, int'(depth));
          end else
            send_pixel(row, column, depth, guide);
        end
    end
  endtask

  function automatic int coverage_holes();
    int holes = 0;
    for (int k = 0; k < NEIGHBORS; k++) begin
      if (seen_row_code[k] != 8'hff || seen_column_code[k] != 8'hff) begin
        $display("COVERAGE neighbour %0d row codes %b column codes %b", k, seen_row_code[k],
                 seen_column_code[k]);
        holes++;
      end
    end
    if (seen_clamp != 4'hf || seen_wrap != 2'b11) begin
      $display("COVERAGE clamps %b wraps %b", seen_clamp, seen_wrap);
      holes++;
    end
    return holes;
  endfunction

  // --------------------------------------------------------------------------
  // Run: heights
  // --------------------------------------------------------------------------

  task automatic send_flat_stripe(input logic [15:0] depth);
    bit edge_row;
    bit edge_column;
    for (int row = 0; row < stripe_rows; row++)
      for (int column = 0; column < WIDTH; column++) begin
        edge_row    = row <= 3 || row >= stripe_rows - 3;
        edge_column = column <= 2 || column >= WIDTH - 3;
        send_pixel(row, column, depth, random_guide(1, 0),
                   (edge_row && edge_column) ? int'(depth) : -1);
      end
  endtask

  task automatic run_heights();
    cycle_limit = 40000;

    // Larger height
    configure(9, 1'b0, 1'b1);
    send_random_stripe(0, 3, 8);
    idle(pick(1, 10));

    // Flat stripes back to back, none may see the other
    configure(6, 1'b0, 1'b0);
    send_flat_stripe(16'd1000);
    send_flat_stripe(16'd5000);
    configure(4, 1'b0, 1'b1);
    send_flat_stripe(16'd5000);
    send_flat_stripe(16'd1000);
    idle(pick(1, 10));

    // Packet in the first cycle after a stripe toggles bypass and reinject
    configure(2, 1'b1, 1'b0);
    send_random_stripe(0, 3, 4);
    configure(1, 1'b0, 1'b1);
    send_random_stripe(0, 0, 4);
    configure(2, 1'b0, 1'b1);
    send_random_stripe(0, 0, 4);
    configure(3, 1'b0, 1'b1);
    send_random_stripe(0, 0, 4);
  endtask

  // --------------------------------------------------------------------------
  // Run: packets
  // --------------------------------------------------------------------------

  task automatic run_packets();
    logic [31:0] flags;

    cycle_limit = 40000;
    configure(2, 1'b0, 1'b0);

    // Every small hop count and the largest, back to back
    for (int hop = 1; hop <= 7; hop++) begin
      flags = next_random();
      send_packet(16'(hop), random_bits(), flags[0], flags[1]);
    end
    send_packet(16'hffff, random_bits(), 1'b1, 1'b1);
    idle(3);

    // A forwarded packet must not configure this instance
    send_packet(16'd1, packet_payload(5, 1'b1, 1'b1));
    send_random_stripe(0, 3, 4);

    // Height zero keeps H but loads the flags
    configure(0, 1'b1, 1'b0, 1'b1, 1'b1);
    send_random_stripe(0, 3, 4);
    send_packet(16'd2, random_bits(), 1'b1, 1'b0);
    configure(0, 1'b0, 1'b1, 1'b0, 1'b1);
    send_random_stripe(0, 3, 4);

    // Two configuring packets in a row
    configure(5, 1'b1, 1'b1);
    configure(3, 1'b0, 1'b0);
    send_random_stripe(0, 3, 4);
    send_packet(16'd3, random_bits(), 1'b1, 1'b0);

    // Packet burst with gaps, the last configuration sets up a stripe
    repeat (96) begin
      flags = next_random();
      case (flags[2:0])
        3'd0, 3'd1:
          configure(flags[3] ? 0 : pick(1, 4), flags[4], flags[5], flags[6], flags[7]);
        3'd2:
          idle(pick(1, 4));
        default:
          send_packet(random_hop(), random_bits(), flags[6], flags[7]);
      endcase
    end
    send_random_stripe(0, 3, 4);
    configure(0, 1'b0, 1'b1);
    send_random_stripe(0, 3, 4);
    send_packet(16'd1, random_bits());
  endtask

  // --------------------------------------------------------------------------
  // Run: arith
  // --------------------------------------------------------------------------

  // Each case sits in a slot of eight columns of an H = 1 stripe. The centre
  // is at column 8 slot + 4 and its neighbours reach columns +1 to +7 of the
  // slot. Filler pixels have zero affinity and leave with their own depth.
  logic [15:0]  slot_depth    [WIDTH];
  logic [127:0] slot_guide    [WIDTH];
  int           slot_computed [WIDTH];
  int           slot_measured [WIDTH];

  task automatic place_centre(input int slot, input int centre, input int measured,
                              input int computed);
    int column = 8 * slot + 4;
    slot_depth[column]    = 16'(centre);
    slot_guide[column]    = set_measured(slot_guide[column], 16'(measured));
    slot_computed[column] = computed;
    slot_measured[column] = measured;
  endtask

  task automatic place_neighbour(input int slot, input int k, input int affinity,
                                 input int delta, input int depth);
    int column = 8 * slot + 4;
    if (delta - base_column(k) < -2 || delta - base_column(k) > 2)
      bench_error($sformatf("neighbour %0d cannot reach column delta %0d", k, delta));
    slot_guide[column] = set_neighbour(slot_guide[column], k, affinity, pick(-4, 3),
                                       offset_code(delta - base_column(k)));
    if (delta != 0)
      slot_depth[column + delta] = 16'(depth);
  endtask

  task automatic send_arith_stripe(input bit bypass, input bit reinject);
    int expected;
    configure(1, bypass, reinject);
    for (int column = 0; column < WIDTH; column++) begin
      expected = int'(slot_depth[column]);
      if (!bypass && reinject && slot_measured[column] != 0)
        expected = slot_measured[column];
      else if (!bypass && slot_computed[column] >= 0)
        expected = slot_computed[column];
      send_pixel(0, column, slot_depth[column], slot_guide[column], expected);
    end
  endtask

  // Neighbour order: only a_k is set, and only the pixel at base k differs,
  // so a wrong order or a field packed from the other end leaves 1000
  task automatic send_order_stripe();
    logic [127:0] guide;
    logic [15:0]  depth;
    int           expected;
    int           centre;
    int           position;

    configure(3, 1'b0, 1'b1);
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < WIDTH; column++) begin
        depth    = 16'd1000;
        guide    = '0;
        expected = -1;
        for (int k = 0; k < NEIGHBORS; k++) begin
          centre   = 8 * k + 4;
          position = (k < 4) ? k : k + 1;
          if (row == position / 3 && column == centre + position % 3 - 1)
            depth = 16'd2000;
          if (row == 1 && column == centre) begin
            guide[8 * k +: 8] = 8'd64;
            expected          = 2000;
          end
        end
        send_pixel(row, column, depth, guide, expected);
      end
  endtask

  task automatic run_arith();
    int slot = 0;

    cycle_limit = 20000;
    for (int column = 0; column < WIDTH; column++) begin
      slot_depth[column]    = random_depth(0, 0, column);
      slot_guide[column]    = set_measured(random_guide(0, 0), 0);
      slot_computed[column] = -1;
      slot_measured[column] = 0;
      for (int k = 0; k < NEIGHBORS; k++)
        slot_guide[column][8*k +: 8] = 8'd0;
    end

    // D is zero, with and without a measurement
    place_centre(slot++, 1234, 0, 1234);
    place_centre(slot++, 1234, 777, 1234);

    // Ties and near ties: N / D of +1/2, -1/2, 1/3, 2/3, -2/3, -5/2, +5/2
    place_centre(slot, 100, 0, 101);
    place_neighbour(slot, 0, 1, -1, 101);
    place_neighbour(slot++, 1, 1, 0, 0);
    place_centre(slot, 100, 0, 99);
    place_neighbour(slot, 0, 1, -1, 99);
    place_neighbour(slot++, 1, 1, 0, 0);
    place_centre(slot, 100, 0, 100);
    place_neighbour(slot, 0, 1, -1, 101);
    place_neighbour(slot, 1, 1, 0, 0);
    place_neighbour(slot++, 2, 1, 0, 0);
    place_centre(slot, 100, 0, 101);
    place_neighbour(slot, 0, 1, -1, 101);
    place_neighbour(slot, 3, 1, -1, 101);
    place_neighbour(slot++, 1, 1, 0, 0);
    place_centre(slot, 100, 0, 99);
    place_neighbour(slot, 0, 1, -1, 99);
    place_neighbour(slot, 3, 1, -1, 99);
    place_neighbour(slot++, 1, 1, 0, 0);
    place_centre(slot, 1000, 0, 997);
    place_neighbour(slot, 0, 1, -1, 995);
    place_neighbour(slot++, 1, 1, 0, 0);
    place_centre(slot, 1000, 0, 1003);
    place_neighbour(slot, 0, 1, -1, 1005);
    place_neighbour(slot++, 1, 1, 0, 0);

    // Negative affinity ties: N / D of -1/2, +3/6, -9/6
    place_centre(slot, 1000, 0, 999);
    place_neighbour(slot, 0, -1, -1, 1001);
    place_neighbour(slot++, 1, 1, 0, 0);
    place_centre(slot, 500, 0, 501);
    place_neighbour(slot, 0, 3, -1, 501);
    place_neighbour(slot++, 1, -3, 0, 0);
    place_centre(slot, 500, 0, 498);
    place_neighbour(slot, 0, -3, -1, 503);
    place_neighbour(slot++, 1, 3, 0, 0);

    // Clamps at 0 and 65535, and exact hits of both
    place_centre(slot, 10, 0, 0);
    place_neighbour(slot++, 0, -128, -1, 65535);
    place_centre(slot, 65000, 0, 65535);
    place_neighbour(slot++, 0, -128, -1, 0);
    place_centre(slot, 1000, 0, 0);
    place_neighbour(slot++, 0, 1, -1, 0);
    place_centre(slot, 65000, 0, 65535);
    place_neighbour(slot++, 0, 1, -1, 65535);

    // Largest magnitudes of N
    place_centre(slot, 65535, 0, 65535);
    for (int k = 0; k < NEIGHBORS; k++)
      place_neighbour(slot, k, -128, -1, 0);
    slot++;
    place_centre(slot, 0, 0, 0);
    for (int k = 0; k < NEIGHBORS; k++)
      place_neighbour(slot, k, -128, -1, 65535);
    slot++;
    place_centre(slot, 0, 0, 65535);
    for (int k = 0; k < NEIGHBORS; k++)
      place_neighbour(slot, k, 127, 1, 65535);
    slot++;
    place_centre(slot, 65535, 0, 0);
    for (int k = 0; k < NEIGHBORS; k++)
      place_neighbour(slot, k, 127, 1, 0);
    slot++;

    // Mixed signs over the full reach: N = 43700, D = 310
    place_centre(slot, 30000, 0, 30141);
    place_neighbour(slot, 0, 100, -3, 30100);
    place_neighbour(slot, 1, -100, -2, 29900);
    place_neighbour(slot, 2, 50, 3, 30500);
    place_neighbour(slot, 3, -50, 1, 30010);
    place_neighbour(slot, 4, 1, 2, 31000);
    place_neighbour(slot, 5, 2, -3, 30100);
    place_neighbour(slot, 6, 3, 0, 0);
    place_neighbour(slot++, 7, -4, 3, 30500);

    // Measurement over a computed result
    place_centre(slot, 100, 4321, 101);
    place_neighbour(slot, 0, 1, -1, 101);
    place_neighbour(slot++, 1, 1, 0, 0);

    send_arith_stripe(1'b0, 1'b1);
    send_arith_stripe(1'b0, 1'b0);
    idle(pick(1, 5));
    send_arith_stripe(1'b1, 1'b1);
    send_arith_stripe(1'b0, 1'b1);
    send_order_stripe();
  endtask

  // --------------------------------------------------------------------------
  // Run: gaps
  // --------------------------------------------------------------------------

  task automatic run_gaps();
    int gaps [7] = '{1, 2, LATENCY - 1, LATENCY, LATENCY + 1, LATENCY + 2, 2 * LATENCY};

    cycle_limit = 60000;
    configure(2, 1'b0, 1'b1);
    foreach (gaps[i]) begin
      idle(gaps[i]);
      send_random_stripe(0, 3, 8);
      idle(gaps[i]);
      send_packet(random_hop(), random_bits());
    end

    // Lone configuring packets between long gaps
    idle(2 * LATENCY);
    configure(3, 1'b1, 1'b0);
    idle(LATENCY + 1);
    send_random_stripe(0, 3, 8);
    idle(LATENCY);
    configure(1, 1'b0, 1'b0);
    idle(LATENCY + 2);
    send_random_stripe(0, 3, 8);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset
  // --------------------------------------------------------------------------

  task automatic run_reset();
    logic [31:0] flags;
    int          cut;
    int          rows = RESET_HEIGHT;

    void'($value$plusargs("reset_rows=%d", rows));
    rows        = limit(rows, 1, RESET_HEIGHT);
    cycle_limit = 40000 + rows * WIDTH;

    // Reset in mid-stripe, nothing of the stripe may leave afterwards
    configure(4, 1'b1, 1'b0);
    for (int position = 0; position < 1800; position++)
      send_pixel(position / WIDTH, position % WIDTH, random_depth(0, 0, 0), random_guide(0, 4));
    reset_pulse(3);
    idle(2 * LATENCY);

    // Reset with the pipeline clock stopped. The packet at the first edge
    // with rst_n high is discarded, the one at the second edge is taken.
    reset_pulse(2);
    send_packet(16'd1, random_bits(), 1'b1, 1'b0);
    configure(3, 1'b0, 1'b0);
    send_random_stripe(0, 3, 4);
    idle(pick(0, 20));

    // Random traffic, cut by a minimum reset inside a stripe
    configure(2, 1'b1, 1'b0);
    send_random_stripe(0, 3, 4);
    send_packet(random_hop(), random_bits());
    configure(4, 1'b0, 1'b0);
    cut = pick(LATENCY, 4 * WIDTH - 1);
    for (int position = 0; position < cut; position++)
      send_pixel(position / WIDTH, position % WIDTH, random_depth(0, 0, 0), random_guide(3, 4));
    reset_pulse(2);

    // The discarded beat would change the configuration, and the stripe
    // that follows at once has the reset height. All 1440 rows are sent,
    // because only the last rows show that height. +reset_rows=N cuts the
    // stripe short with a last reset, for slow gate-level runs.
    flags = next_random();
    drive(1'b1, flags[0], flags[1], 1'b1, 16'd0, packet_payload(2, 1'b1, 1'b0));
    for (int position = 0; position < rows * WIDTH; position++)
      send_pixel(position / WIDTH, position % WIDTH,
                 random_depth(1, position / WIDTH, position % WIDTH), random_guide(3, 16));
    if (rows < RESET_HEIGHT)
      reset_pulse(2);
  endtask

  // --------------------------------------------------------------------------
  // Run: memory
  // --------------------------------------------------------------------------

  // Rows alternate between patterns where one has ones only where the other
  // has them too, so a memory that merges a write into the old word fails.
  task automatic run_memory();
    logic [127:0] dense;
    logic [127:0] sparse;
    logic [127:0] guide;
    logic [15:0]  depth;
    bit           odd;

    cycle_limit = 40000;
    dense  = '1;
    sparse = '0;
    for (int k = 0; k < NEIGHBORS; k++) begin
      dense  = set_neighbour(dense, k, 127, 3, -base_column(k));
      sparse = set_neighbour(sparse, k, 1, 1, -base_column(k));
    end
    dense  = set_measured(dense, 16'hffff);
    sparse = set_measured(sparse, 16'h0001);

    configure(12, 1'b0, 1'b0);
    for (int row = 0; row < 12; row++)
      for (int column = 0; column < WIDTH; column++) begin
        odd = row[0];
        send_pixel(row, column, odd ? 16'h0001 : 16'h1000, odd ? sparse : dense);
      end

    configure(8, 1'b0, 1'b0);
    for (int row = 0; row < 8; row++)
      for (int column = 0; column < WIDTH; column++) begin
        odd   = row[0] ^ column[1];
        depth = odd ? 16'h0001 : 16'h1000;
        guide = odd ? sparse : dense;
        guide = set_neighbour(guide, 1, odd ? 1 : 127, odd ? 1 : 3, odd ? 1 : 3);
        send_pixel(row, column, depth, guide);
      end
  endtask

  // --------------------------------------------------------------------------
  // Run: random
  // --------------------------------------------------------------------------

  task automatic run_random();
    logic [31:0] flags;

    cycle_limit = 80000;
    configure(pick(1, 6), chance(8), chance(2));
    while (cycle < 30000) begin
      flags = next_random();
      case (pick(0, 10))
        0, 1, 2, 3: begin
          if (flags[0])
            configure(pick(1, 6), chance(8), flags[1]);
          send_random_stripe(pick(0, 2), pick(0, 3), flags[2] ? 0 : 8);
        end
        4, 5:
          repeat (pick(1, 4))
            send_packet(random_hop(), random_bits(), flags[3], flags[4]);
        6:
          configure(0, chance(8), flags[1], flags[3], flags[4]);
        7, 8:
          idle(pick(0, 40));
        9:
          idle(pick(LATENCY - 4, LATENCY + 4));
        default: begin
          reset_pulse(pick(2, 3));
          idle(pick(1, 3));
          configure(pick(1, 6), chance(8), chance(2));
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: cases
  // --------------------------------------------------------------------------

  string case_names [CASE_COUNT] = '{"edges", "packets", "cfg_random"};

  task automatic run_cases();
    string input_file;
    string output_file;
    int    handle;
    int    lines;
    int    last_due;

    cycle_limit = 60000;
    foreach (case_names[i]) begin
      input_file  = {"tests/cases/", case_names[i], ".in.hex"};
      output_file = {"tests/cases/", case_names[i], ".out.hex"};
      handle = $fopen(input_file, "r");
      if (handle == 0) begin
        bench_error({"cannot open ", input_file});
        continue;
      end
      $fclose(handle);
      handle = $fopen(output_file, "r");
      if (handle == 0) begin
        bench_error({"cannot open ", output_file});
        continue;
      end
      $fclose(handle);

      foreach (case_input[j])
        case_input[j] = '1;
      foreach (case_output[j])
        case_output[j] = '1;
      $readmemh(input_file, case_input);
      $readmemh(output_file, case_output);
      lines = 0;
      while (lines < CASE_LINES && case_input[lines] != '1)
        lines++;
      last_due = 0;
      for (int j = 0; j < CASE_LINES && case_output[j] != '1; j++)
        last_due = int'(case_output[j][183:152]);
      $display("case %s: %0d input lines", case_names[i], lines);

      reset_pulse(2);
      idle(1);
      for (int j = 0; j < lines; j++) begin
        drive(case_input[j][151], case_input[j][150], case_input[j][149], case_input[j][148],
              case_input[j][143:128], case_input[j][127:0]);
        if (j == 0) begin
          case_base   = drive_cycle;
          case_next   = 0;
          case_active = 1'b1;
        end
      end
      while (cycle <= case_base + last_due + 8)
        idle(1);
      drain();
      if (case_output[case_next] != '1)
        bench_error($sformatf("case %s: expected line %0d never came", case_names[i], case_next));
      case_active = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string test_name = "workload";
  int    seed      = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9e3779b9;
    if (random_state == 0)
      random_state = 32'd1;

    // Power-up reset at the minimum length, then the discarded edge
    reset_pulse(2);
    idle(1);

    case (test_name)
      "workload": run_workload();
      "edges":    run_edges();
      "heights":  run_heights();
      "packets":  run_packets();
      "arith":    run_arith();
      "gaps":     run_gaps();
      "reset":    run_reset();
      "memory":   run_memory();
      "random":   run_random();
      "cases":    run_cases();
      default:    bench_error({"unknown test ", test_name});
    endcase
    drain();

    if (test_name == "workload") begin
      $display("FIGURE pixels_per_kcycle %0d",
               (last_pixel_out > first_pixel_out) ?
               (pixels_out * 1000) / (last_pixel_out - first_pixel_out + 1) : 0);
      $display("FIGURE latency_cycles %0d", first_sos_out - first_sos_in);
    end
    if (test_name == "edges" && coverage_holes() != 0)
      bench_error("gather coverage incomplete");
    if (beats_checked == 0)
      bench_error("no beat was checked");

    $display("clock gating: %0d SRAM clocks, %0d edges, %0d idle gaps and %0d restarts checked",
             fakeram7_256x256_clocks::instances, gating_edges, gating_stops, gating_restarts);
    if (fakeram7_256x256_clocks::instances == 0)
      bench_error("clock gating: no SRAM model instance, so no gated clock was seen");
    if (gating_stops == 0)
      bench_error("clock gating: no idle gap was long enough to stop the clock");

    $display("run %s seed %0d: %0d cycles, %0d beats checked, %0d mismatches", test_name, seed,
             cycle, beats_checked, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
