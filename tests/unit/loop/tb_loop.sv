// Unit testbench of the loop datapath against vectors from the reference model.
`timescale 1ns/1ps

module tb_loop;

  localparam int MAX_VECTORS = 32768;
  localparam int LATENCY = 27;
  localparam int ACC_HOLD = 50;
  localparam int PASS_SPACING = 62;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  // DESIGN
  logic         pass_done = 1'b0;
  logic         pass_ray = 1'b0;
  logic         two_basis = 1'b0;
  logic [703:0] acc = '0;
  logic [127:0] ray_counts = '0;
  logic [119:0] ray_coef = '0;
  logic         upd_valid;
  logic         upd_ray;
  logic [59:0]  upd_coef;
  logic         upd_failed;
  logic [47:0]  upd_var;

  logic [399:0] product;
  logic [23:0]  reciprocal;
  logic [7:0]   bin_issue;
  logic [7:0]   bin_accumulate;
  logic [7:0]   bin_negate;
  logic         bin_merge;
  logic [199:0] bin_operand_a;
  logic [199:0] bin_operand_b;
  logic         bin_recip_load;
  logic [23:0]  bin_recip_value;
  logic [4:0]   bin_shift;
  logic [4:0]   bin_deriv_shift;
  logic [4:0]   bin_ratio_gap;
  logic         bin_resid_scaled;
  logic [7:0]   solver_issue;
  logic [7:0]   solver_accumulate;
  logic [7:0]   solver_negate;
  logic         solver_merge;
  logic [199:0] solver_operand_a;
  logic [199:0] solver_operand_b;
  logic         solver_recip_load;
  logic [23:0]  solver_recip_value;

  // In solver mode the bench replaces the bin stage's requests with its own.
  logic         solver_mode = 1'b0;
  logic [7:0]   unit_issue;
  logic [7:0]   unit_accumulate;
  logic [7:0]   unit_negate;
  logic         unit_merge;
  logic [199:0] unit_operand_a;
  logic [199:0] unit_operand_b;
  logic         unit_recip_load;
  logic [23:0]  unit_recip_value;
  logic [4:0]   unit_shift;
  logic [4:0]   unit_deriv_shift;
  logic [4:0]   unit_ratio_gap;
  logic         unit_resid_scaled;
  logic [7:0]   direct_issue;
  logic [7:0]   direct_accumulate;
  logic [199:0] direct_operand_a;
  logic [199:0] direct_operand_b;
  logic [4:0]   direct_shift = '0;
  logic [4:0]   direct_deriv_shift = '0;
  logic [4:0]   direct_ratio_gap = '0;
  logic         direct_resid_scaled = 1'b0;

  bde_bin u_bin (
    .clk(clk),
    .rst_n(rst_n),
    .pass_done(pass_done),
    .pass_ray(pass_ray),
    .two_basis(two_basis),
    .acc(acc),
    .ray_counts(ray_counts),
    .product(product),
    .reciprocal(reciprocal),
    .bin_issue(bin_issue),
    .bin_accumulate(bin_accumulate),
    .bin_negate(bin_negate),
    .bin_merge(bin_merge),
    .bin_operand_a(bin_operand_a),
    .bin_operand_b(bin_operand_b),
    .bin_recip_load(bin_recip_load),
    .bin_recip_value(bin_recip_value),
    .bin_shift(bin_shift),
    .bin_deriv_shift(bin_deriv_shift),
    .bin_ratio_gap(bin_ratio_gap),
    .bin_resid_scaled(bin_resid_scaled)
  );

  bde_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .pass_done(pass_done),
    .pass_ray(pass_ray),
    .two_basis(two_basis),
    .ray_coef(ray_coef),
    .bin_shift(unit_shift),
    .bin_deriv_shift(unit_deriv_shift),
    .bin_ratio_gap(unit_ratio_gap),
    .bin_resid_scaled(unit_resid_scaled),
    .product(product),
    .reciprocal(reciprocal),
    .solver_issue(solver_issue),
    .solver_accumulate(solver_accumulate),
    .solver_negate(solver_negate),
    .solver_merge(solver_merge),
    .solver_operand_a(solver_operand_a),
    .solver_operand_b(solver_operand_b),
    .solver_recip_load(solver_recip_load),
    .solver_recip_value(solver_recip_value),
    .upd_valid(upd_valid),
    .upd_ray(upd_ray),
    .upd_coef(upd_coef),
    .upd_failed(upd_failed),
    .upd_var(upd_var)
  );

  bde_loop_mul u_loop_mul (
    .clk(clk),
    .rst_n(rst_n),
    .bin_issue(unit_issue),
    .bin_accumulate(unit_accumulate),
    .bin_negate(unit_negate),
    .bin_merge(unit_merge),
    .bin_operand_a(unit_operand_a),
    .bin_operand_b(unit_operand_b),
    .bin_recip_load(unit_recip_load),
    .bin_recip_value(unit_recip_value),
    .solver_issue(solver_issue),
    .solver_accumulate(solver_accumulate),
    .solver_negate(solver_negate),
    .solver_merge(solver_merge),
    .solver_operand_a(solver_operand_a),
    .solver_operand_b(solver_operand_b),
    .solver_recip_load(solver_recip_load),
    .solver_recip_value(solver_recip_value),
    .product(product),
    .reciprocal(reciprocal)
  );

  assign unit_issue = solver_mode ? direct_issue : bin_issue;
  assign unit_accumulate = solver_mode ? direct_accumulate : bin_accumulate;
  assign unit_negate = solver_mode ? 8'd0 : bin_negate;
  assign unit_merge = solver_mode ? 1'b0 : bin_merge;
  assign unit_operand_a = solver_mode ? direct_operand_a : bin_operand_a;
  assign unit_operand_b = solver_mode ? direct_operand_b : bin_operand_b;
  assign unit_recip_load = solver_mode ? 1'b0 : bin_recip_load;
  assign unit_recip_value = solver_mode ? 24'd0 : bin_recip_value;
  assign unit_shift = solver_mode ? direct_shift : bin_shift;
  assign unit_deriv_shift = solver_mode ? direct_deriv_shift : bin_deriv_shift;
  assign unit_ratio_gap = solver_mode ? direct_ratio_gap : bin_ratio_gap;
  assign unit_resid_scaled = solver_mode ? direct_resid_scaled : bin_resid_scaled;

  // DIRECT FISHER MATRIX AND GRADIENT
  // Each element is multiplied by 2^24 four times into its multiplier, where
  // the solver reads it: F00, F01, F02, F11, F12 in 0 to 4 and F22 in 6 over
  // steps 6 to 9, g0 in 5 over 8 to 11, g1 in 7 over 10 to 13, g2 in 5 over 12 to 15.
  // As the bin stage does, two-basis mode gives F02 = F12 = g2 = 0 and F22 = 2^23.
  logic [15:1]  direct_timeline = '0;
  logic [23:0]  direct_fisher [6];
  logic [23:0]  direct_gradient [3];

  always_ff @(posedge clk) begin
    direct_timeline <= {direct_timeline[14:1], pass_done};
  end

  always_comb begin
    logic fisher_window;
    logic [24:0] gradient_operand;
    gradient_operand = '0;
    direct_issue = '0;
    direct_accumulate = '0;
    direct_operand_a = '0;
    direct_operand_b = '0;
    fisher_window = |direct_timeline[9:6];
    for (int m = 0; m < 7; m++) begin
      if (m != 5 && fisher_window) begin
        direct_issue[m] = 1'b1;
        direct_accumulate[m] = ~direct_timeline[6];
        direct_operand_a[m*25 +: 25] = {1'b0, direct_fisher[m == 6 ? 5 : m]};
        direct_operand_b[m*25 +: 25] = 25'h80_0000;
      end
    end
    if (|direct_timeline[15:8]) begin
      gradient_operand = |direct_timeline[11:8] ? {direct_gradient[0], 1'b0} : {direct_gradient[2], 1'b0};
      direct_issue[5] = 1'b1;
      direct_accumulate[5] = ~direct_timeline[8] & ~direct_timeline[12];
      direct_operand_a[5*25 +: 25] = gradient_operand;
      direct_operand_b[5*25 +: 25] = 25'h80_0000;
    end
    if (|direct_timeline[13:10]) begin
      direct_issue[7] = 1'b1;
      direct_accumulate[7] = ~direct_timeline[10];
      direct_operand_a[7*25 +: 25] = {direct_gradient[1], 1'b0};
      direct_operand_b[7*25 +: 25] = 25'h80_0000;
    end
  end

  // VECTORS
  logic [1067:0] vectors [MAX_VECTORS];
  logic [1067:0] current;
  int            cycle = 0;
  int            started = -1000;
  int            checked = 0;
  int            errors = 0;
  int            modes [2] = '{0, 0};
  logic          pending = 1'b0;
  logic          next_loaded = 1'b0;

  task automatic compare();
    logic [59:0] want_coef;
    logic        want_failed;
    logic [47:0] want_var;
    want_coef = current[1013:954];
    want_failed = current[1014];
    want_var = current[1062:1015];
    if (!pending) begin
      errors++;
      $display("ERROR cycle %0d: update without a pass", cycle);
    end else if (cycle - started != LATENCY) begin
      errors++;
      $display("ERROR vector %0d: update %0d cycles after pass_done", checked, cycle - started);
    end else if (upd_coef !== want_coef || upd_failed !== want_failed || upd_var !== want_var || upd_ray !== current[952]) begin
      errors++;
      $display("ERROR vector %0d: coef %h failed %b var %h ray %b, model coef %h failed %b var %h ray %b",
               checked, upd_coef, upd_failed, upd_var, upd_ray, want_coef, want_failed, want_var, current[952]);
    end
    pending = 1'b0;
    checked++;
  endtask

  // One cycle: outputs are checked and inputs changed at the falling edge.
  task automatic tick();
    @(negedge clk);
    cycle++;
    pass_done = 1'b0;
    if (upd_valid === 1'b1) begin
      compare();
    end else if (upd_valid !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: upd_valid unknown", cycle);
    end else if (pending && cycle - started > LATENCY) begin
      errors++;
      pending = 1'b0;
      $display("ERROR vector %0d: no update", checked);
    end
    // A ray's counts and coefficients hold from the first issue of its pass
    // until its update, and the accumulators for 50 cycles after pass_done.
    if (!next_loaded && $urandom_range(0, 7) == 0) begin
      ray_counts[(pass_ray ? 0 : 64) +: 64] = {$urandom, $urandom};
      ray_coef[(pass_ray ? 0 : 60) +: 60] = {$urandom, $urandom};
    end
    if (cycle - started >= ACC_HOLD) begin
      for (int i = 0; i < 22; i++) begin
        acc[i*32 +: 32] = $urandom;
      end
    end
    if (cycle - started > 0 && $urandom_range(0, 15) == 0) begin
      two_basis = ~two_basis;
    end
  endtask

  initial begin
    string file;
    int seed;
    int gap;
    int lead;
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "tests/unit/loop/vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(file, vectors);

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    for (int i = 0; i < MAX_VECTORS && vectors[i][1067] === 1'b1; i++) begin
      gap = PASS_SPACING + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : 0);
      lead = $urandom_range(1, 30);
      if (started + gap < cycle + lead) begin
        started = cycle + lead - gap;
      end
      while (cycle - started < gap) begin
        if (cycle - started == gap - lead) begin
          ray_counts[vectors[i][952]*64 +: 64] = vectors[i][704 + vectors[i][952]*64 +: 64];
          ray_coef[vectors[i][952]*60 +: 60] = vectors[i][832 + vectors[i][952]*60 +: 60];
          next_loaded = 1'b1;
        end
        tick();
      end
      current = vectors[i];
      solver_mode = current[1063];
      modes[current[1063]]++;
      pass_ray = current[952];
      two_basis = current[953];
      ray_counts[(1 - current[952])*64 +: 64] = current[704 + (1 - current[952])*64 +: 64];
      ray_coef[(1 - current[952])*60 +: 60] = current[832 + (1 - current[952])*60 +: 60];
      next_loaded = 1'b0;
      acc = solver_mode ? '0 : current[703:0];
      for (int e = 0; e < 6; e++) begin
        direct_fisher[e] = current[e*24 +: 24];
      end
      for (int k = 0; k < 3; k++) begin
        direct_gradient[k] = current[144 + k*24 +: 24];
      end
      if (current[953]) begin
        direct_fisher[2] = '0;
        direct_fisher[4] = '0;
        direct_fisher[5] = 24'h80_0000;
        direct_gradient[2] = '0;
      end
      direct_shift = current[220:216];
      direct_deriv_shift = current[225:221];
      direct_ratio_gap = current[230:226];
      direct_resid_scaled = current[231];
      pass_done = 1'b1;
      started = cycle;
      pending = 1'b1;
      @(negedge clk);
      cycle++;
      pass_done = 1'b0;
    end
    while (pending) begin
      tick();
    end
    repeat (40) tick();

    $display("LOOP vectors %0d (bin stage %0d, solver only %0d), latency %0d, errors %0d",
             checked, modes[0], modes[1], LATENCY, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "LOOP FAIL");
    end
    $display("LOOP PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "LOOP FAIL: watchdog");
  end

endmodule
