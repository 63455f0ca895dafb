// ============================================================================
// kortrijk_spn_chain_tb.sv
// Six abutted instances replaying a chain case
// ============================================================================

module kortrijk_spn_chain_tb;

  localparam int INSTANCES     = 6;
  localparam int LATENCY       = 1559;
  localparam int CHAIN_LATENCY = INSTANCES * LATENCY;
  localparam int WIDTH         = 512;
  localparam int CASE_LINES    = 1 << 16;
  localparam int REPORT_LIMIT  = 10;

  // --------------------------------------------------------------------------
  // Chain
  // --------------------------------------------------------------------------

  logic         clk      = 1'b1;
  logic         rst_n    = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sos   = 1'b0;
  logic         in_eor   = 1'b0;
  logic         in_pkt   = 1'b0;
  logic [15:0]  in_depth = '0;
  logic [127:0] in_guide = '0;

  // Position 0 is the chain input and position i + 1 the output of instance i
  wire [INSTANCES:0] valid;
  wire [INSTANCES:0] sos;
  wire [INSTANCES:0] eor;
  wire [INSTANCES:0] pkt;
  wire [15:0]        depth [INSTANCES + 1];
  wire [127:0]       guide [INSTANCES + 1];
  wire [7:0]         scan_out [INSTANCES];

  assign valid[0] = in_valid;
  assign sos[0]   = in_sos;
  assign eor[0]   = in_eor;
  assign pkt[0]   = in_pkt;
  assign depth[0] = in_depth;
  assign guide[0] = in_guide;

  for (genvar i = 0; i < INSTANCES; i++) begin : g_instance
    kortrijk_spn u_spn (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .scan_in   (8'h00),
      .scan_out  (scan_out[i]),
      .in_valid  (valid[i]),
      .in_sos    (sos[i]),
      .in_eor    (eor[i]),
      .in_pkt    (pkt[i]),
      .in_depth  (depth[i]),
      .in_guide  (guide[i]),
      .out_valid (valid[i + 1]),
      .out_sos   (sos[i + 1]),
      .out_eor   (eor[i + 1]),
      .out_pkt   (pkt[i + 1]),
      .out_depth (depth[i + 1]),
      .out_guide (guide[i + 1])
    );
  end

  // The clock starts high, so the first falling edge sets up the inputs of
  // the first edge
  initial begin
    /* verilator lint_off ZERODLY */
    forever #0.5ns clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [151:0] case_input  [CASE_LINES];
  logic [183:0] case_output [CASE_LINES];
  string        case_name     = "chain_short";
  string        input_file;
  string        expected_file;
  int           input_lines   = 0;
  int           input_pixels  = 0;
  int           last_due      = 0;

  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  typedef struct {
    int           due;
    logic         sos;
    logic         eor;
    logic [15:0]  depth;
    logic [127:0] guide;
  } exit_packet_t;

  exit_packet_t exit_packets [$];
  bit           started       = 1'b0;
  int           cycle         = 0;
  int           cycle_limit   = 0;
  int           next_line     = 0;
  int           mismatches    = 0;
  int           beats_checked = 0;

  // Figures
  int           first_sos_in    = -1;
  int           first_sos_out [INSTANCES] = '{default: -1};
  int           first_pixel_out = -1;
  int           last_pixel_out  = -1;
  int           pixels_out      = 0;
  int           packets_out     = 0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void report(input string port, input logic [127:0] expected,
                                 input logic [127:0] actual);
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

  // --------------------------------------------------------------------------
  // Checks at every edge
  // --------------------------------------------------------------------------

  // Packets of a hop count above the last position pass every instance, and
  // are checked against the interface rule apart from the expected file
  function automatic void watch_input();
    exit_packet_t entry;
    if (!in_valid)
      return;
    if (!in_pkt && in_sos && first_sos_in < 0)
      first_sos_in = cycle;
    if (in_pkt && in_depth >= 16'(INSTANCES)) begin
      entry.due   = cycle + CHAIN_LATENCY;
      entry.sos   = in_sos;
      entry.eor   = in_eor;
      entry.depth = in_depth - 16'(INSTANCES);
      entry.guide = in_guide;
      exit_packets.push_back(entry);
    end
  endfunction

  function automatic void watch_instances();
    for (int i = 0; i < INSTANCES; i++)
      if (valid[i + 1] && sos[i + 1] && !pkt[i + 1] && first_sos_out[i] < 0)
        first_sos_out[i] = cycle;
  endfunction

  function automatic void check_exit_packet();
    exit_packet_t entry;
    if (exit_packets.size() == 0) begin
      bench_error($sformatf("packet with hop count %0d left the chain", depth[INSTANCES]));
      return;
    end
    entry = exit_packets.pop_front();
    if (entry.due != cycle)
      bench_error($sformatf("exit packet due at cycle %0d", entry.due));
    if (depth[INSTANCES] !== entry.depth)
      report("exit packet out_depth", 128'(entry.depth), 128'(depth[INSTANCES]));
    if ({sos[INSTANCES], eor[INSTANCES]} !== {entry.sos, entry.eor})
      report("exit packet out_sos, out_eor", 128'({entry.sos, entry.eor}),
             128'({sos[INSTANCES], eor[INSTANCES]}));
    if (guide[INSTANCES] !== entry.guide)
      report("exit packet out_guide", entry.guide, guide[INSTANCES]);
  endfunction

  // Every cycle that the expected file does not list must show all outputs low
  function automatic void check_last_output();
    logic [147:0] expected = '0;
    logic [183:0] line     = case_output[next_line];
    logic [147:0] actual   = {valid[INSTANCES], sos[INSTANCES], eor[INSTANCES], pkt[INSTANCES],
                              depth[INSTANCES], guide[INSTANCES]};

    if (line != '1 && int'(line[183:152]) < cycle) begin
      bench_error($sformatf("expected line %0d out of order", next_line));
      next_line++;
      line = case_output[next_line];
    end
    if (line != '1 && int'(line[183:152]) == cycle) begin
      expected = {line[151:148], line[143:0]};
      next_line++;
      beats_checked++;
    end

    if (actual[147] !== expected[147])
      report("out_valid", 128'(expected[147]), 128'(actual[147]));
    if (actual[146:144] !== expected[146:144])
      report("out_sos, out_eor, out_pkt", 128'(expected[146:144]), 128'(actual[146:144]));
    if (actual[143:128] !== expected[143:128])
      report("out_depth", 128'(expected[143:128]), 128'(actual[143:128]));
    if (actual[127:0] !== expected[127:0])
      report("out_guide", expected[127:0], actual[127:0]);

    if (valid[INSTANCES] && !pkt[INSTANCES]) begin
      if (first_pixel_out < 0)
        first_pixel_out = cycle;
      last_pixel_out = cycle;
      pixels_out++;
    end
    if (valid[INSTANCES] && pkt[INSTANCES]) begin
      packets_out++;
      check_exit_packet();
    end
  endfunction

  // Outputs are read at the rising edge before the design updates them, which
  // is the value that the next instance samples
  always @(posedge clk) begin
    if (started) begin
      watch_input();
      watch_instances();
      check_last_output();
      if (cycle >= cycle_limit) begin
        $display("WATCHDOG cycle %0d reached the limit of the run", cycle);
        $display("chain: FAIL, watchdog");
        $fatal(1);
      end
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic drive(input logic [151:0] line);
    @(negedge clk);
    rst_n    = 1'b1;
    in_valid = line[151];
    in_sos   = line[150];
    in_eor   = line[149];
    in_pkt   = line[148];
    in_depth = line[143:128];
    in_guide = line[127:0];
  endtask

  task automatic load_case();
    string hops = "";

    void'($value$plusargs("case=%s", case_name));
    input_file    = {"tests/cases/", case_name, ".in.hex"};
    expected_file = {"tests/cases/", case_name, ".out.hex"};
    void'($value$plusargs("expected=%s", expected_file));
    if (!readable(input_file) || !readable(expected_file)) begin
      $display("chain: FAIL, cannot open %s or %s", input_file, expected_file);
      $fatal(1);
    end

    foreach (case_input[i])
      case_input[i] = '1;
    foreach (case_output[i])
      case_output[i] = '1;
    $readmemh(input_file, case_input);
    $readmemh(expected_file, case_output);

    while (input_lines < CASE_LINES && case_input[input_lines] != '1) begin
      if (case_input[input_lines][151] && !case_input[input_lines][148])
        input_pixels++;
      if (case_input[input_lines][151] && case_input[input_lines][148] && input_pixels == 0)
        hops = $sformatf("%s %0d", hops, case_input[input_lines][143:128]);
      input_lines++;
    end
    for (int i = 0; i < CASE_LINES && case_output[i] != '1; i++)
      last_due = int'(case_output[i][183:152]);
    if (input_lines == CASE_LINES || input_pixels == 0 || last_due == 0) begin
      $display("chain: FAIL, %s or %s has no sentinel, pixel or expected beat", input_file,
               expected_file);
      $fatal(1);
    end

    cycle_limit = input_lines + CHAIN_LATENCY + 64;
    $display("case %s: %0d input lines, %0d pixels, hop counts ahead of the stripe:%s",
             case_name, input_lines, input_pixels, hops);
    $display("expected output %s, last beat at cycle %0d", expected_file, last_due);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int latency;
  int span;

  initial begin
    load_case();

    // Minimum reset, then the discarded edge. The next edge is cycle 0.
    repeat (2) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    drive('0);

    for (int i = 0; i < input_lines; i++) begin
      drive(case_input[i]);
      if (i == 0)
        started = 1'b1;
    end
    while (cycle <= last_due + 16)
      drive('0);

    // Final checks
    if (case_output[next_line] != '1)
      bench_error($sformatf("expected line %0d never came", next_line));
    if (exit_packets.size() != 0)
      bench_error($sformatf("%0d packets never left the chain", exit_packets.size()));
    if (first_sos_in < 0 || first_pixel_out < 0)
      bench_error("no stripe went through the chain");

    for (int i = 0; i < INSTANCES; i++)
      if (first_sos_out[i] - first_sos_in != (i + 1) * LATENCY)
        bench_error($sformatf("latency to the output of instance %0d is %0d, not %0d", i,
                              first_sos_out[i] - first_sos_in, (i + 1) * LATENCY));
    latency = first_sos_out[INSTANCES - 1] - first_sos_in;
    if (latency != CHAIN_LATENCY)
      bench_error($sformatf("chain latency %0d, not %0d", latency, CHAIN_LATENCY));

    span = last_pixel_out - first_pixel_out + 1;
    if (pixels_out != input_pixels)
      bench_error($sformatf("%0d pixels left the chain, %0d entered", pixels_out, input_pixels));
    if (span != pixels_out)
      bench_error($sformatf("%0d pixels left over %0d cycles", pixels_out, span));

    $display("FIGURE chain_pixels_per_kcycle %0d", (span > 0) ? (pixels_out * 1000) / span : 0);
    $display("FIGURE chain_latency_cycles %0d", latency);
    $display("run %s: %0d cycles, %0d beats checked, %0d pixels, %0d exit packets, %0d mismatches",
             case_name, cycle, beats_checked, pixels_out, packets_out, mismatches);

    if (mismatches != 0) begin
      $display("chain: FAIL, %0d mismatches", mismatches);
      $fatal(1);
    end
    $display("chain: PASS, %s, %0d pixels, %0d pixels per 1,000 cycles, latency %0d cycles (%0d x %0d) at the last output",
             case_name, pixels_out, (pixels_out * 1000) / span, latency, INSTANCES, LATENCY);
    $finish;
  end

endmodule
