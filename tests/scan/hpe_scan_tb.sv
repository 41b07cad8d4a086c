`timescale 1ns/1ps

module hpe_scan_tb;

  localparam int CHAINS = 18;
  localparam int MARGIN = 32;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // every functional input is held, since a shift takes only the scan inputs
  hpe dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .bank0_req_valid(),
    .bank0_req_ready(1'b0),
    .bank0_req_index(),
    .bank0_req_tag  (),
    .bank0_rsp_valid(1'b0),
    .bank0_rsp_tag  ('0),
    .bank0_rsp_data ('0),
    .bank1_req_valid(),
    .bank1_req_ready(1'b0),
    .bank1_req_index(),
    .bank1_req_tag  (),
    .bank1_rsp_valid(1'b0),
    .bank1_rsp_tag  ('0),
    .bank1_rsp_data ('0),
    .bank2_req_valid(),
    .bank2_req_ready(1'b0),
    .bank2_req_index(),
    .bank2_req_tag  (),
    .bank2_rsp_valid(1'b0),
    .bank2_rsp_tag  ('0),
    .bank2_rsp_data ('0),
    .bank3_req_valid(),
    .bank3_req_ready(1'b0),
    .bank3_req_index(),
    .bank3_req_tag  (),
    .bank3_rsp_valid(1'b0),
    .bank3_rsp_tag  ('0),
    .bank3_rsp_data ('0),
    .cmd_valid      (1'b0),
    .cmd_data       ('0),
    .cmd_ready      (),
    .res_valid      (),
    .res_data       (),
    .res_ready      (1'b0),
    .ring_in        ('0),
    .ring_out       (),
    .iso_en         (1'b0),
    .pwr_good       (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain lengths and inversions from the scan hand-off file
  int    length [CHAINS];
  int    inversions [CHAINS];
  string domain [CHAINS];
  string clock [CHAINS];
  int    longest;

  task automatic read_chains();
    string path;
    string line;
    string domain_name;
    string clock_name;
    string port_in;
    string port_out;
    int    file;
    int    chain;
    int    count;
    int    inverting;
    int    current;
    int    members [CHAINS];
    int    line_number;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "chain file %s cannot be opened", path);
    end
    foreach (length[index]) begin
      length[index] = -1;
      members[index] = 0;
    end
    current = -1;
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line.len() > 2 && line.substr(0, 1) == "  " && line[2] != " ") begin
        if (current < 0) begin
          $fatal(1, "%s:%0d: a member before the first chain", path, line_number);
        end
        members[current]++;
      end else if ($sscanf(line, "chain %d %s %s %d %s %s %d", chain, domain_name, clock_name, count, port_in, port_out,
                           inverting) == 7) begin
        if (chain < 0 || chain >= CHAINS || length[chain] >= 0 || count <= 0 || inverting < count) begin
          $fatal(1, "%s:%0d: chain %0d out of range, repeated or empty", path, line_number, chain);
        end
        if (port_in != $sformatf("scan_in[%0d]", chain) || port_out != $sformatf("scan_out[%0d]", chain)) begin
          $fatal(1, "%s:%0d: chain %0d names ports %s and %s", path, line_number, chain, port_in, port_out);
        end
        length[chain] = count;
        inversions[chain] = inverting;
        domain[chain] = domain_name;
        clock[chain] = clock_name;
        current = chain;
      end else begin
        $fatal(1, "%s:%0d: line not understood: %s", path, line_number, line);
      end
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] < 0) begin
        $fatal(1, "%s: chain %0d is missing", path, index);
      end
      if (members[index] != length[index]) begin
        $fatal(1, "%s: chain %0d lists %0d flops for a length of %0d", path, index, members[index], length[index]);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
  endtask

  // alternating bits, then a single one in a field of zeros, each longer than any chain
  function automatic logic pattern(int chain, int position);
    int span;
    span = longest + MARGIN;
    if (position < span) begin
      return logic'((position + chain) % 2);
    end
    if (position < 2 * span) begin
      return logic'(position - span == MARGIN / 2 + chain);
    end
    return 1'b0;
  endfunction

  // every scan flop has only QN, and repair may have added inverters, so a chain with an odd
  // number of inversions gives the complement
  int  matched [CHAINS];
  int  complemented [CHAINS];
  int  compared [CHAINS];
  int  first_miss [CHAINS];
  logic expected;
  int  cycle;
  int  failures;

  initial begin
    read_chains();
    foreach (length[index]) begin
      matched[index] = 0;
      complemented[index] = 0;
      compared[index] = 0;
      first_miss[index] = -1;
    end

    // shift, driving each bit after the falling edge and comparing after the rising edge
    for (cycle = 0; cycle < 2 * (longest + MARGIN) + longest; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < 2 * (longest + MARGIN)) begin
          expected = pattern(chain, cycle - length[chain]) ^ logic'(inversions[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            if (scan_out[chain] === ~expected) begin
              complemented[chain]++;
            end
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] > 0 && matched[chain] == compared[chain]) begin
        $display("chain %2d %s %s length %5d %s: pass", chain, domain[chain], clock[chain], length[chain],
                 inversions[chain] % 2 ? "inverting" : "true");
      end else begin
        failures++;
        $display("chain %2d %s %s length %5d %s: FAIL, %0d of %0d bits wrong (%0d complemented), first at shift %0d",
                 chain, domain[chain], clock[chain], length[chain], inversions[chain] % 2 ? "inverting" : "true",
                 compared[chain] - matched[chain], compared[chain], complemented[chain], first_miss[chain]);
      end
    end
    if (failures > 0) begin
      $error("scan shift FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift PASS: %0d chains, %0d shifts", CHAINS, cycle);
    end
    $finish;
  end

endmodule
