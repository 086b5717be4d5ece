module clock_gen (
  input  logic clk_ln,
  input  logic test_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic clk_dsa,
  input  logic clk_dsb,
  output logic clk_ln_root,
  output logic clk_h,
  output logic clk_q,
  output logic clk_dsa_root,
  output logic clk_dsb_root,
  output logic rst_ln,
  output logic rst_h,
  output logic rst_q,
  output logic ln_phase,
  output logic h_phase
);

  logic rst_n_sync;
  logic divider_h;
  logic divider_q;
  logic divider_copy_h;
  logic divider_copy_q;
  logic reset_hold;
  logic [3:0] hold_count;

  // root mux
  clock_mux u_root_mux (
    .clk0    (clk_ln),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_ln_root)
  );

  // reset synchronizer
  sync_cell u_reset_sync (
    .clk (clk_ln_root),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst_ln = test_mode ? !rst_n : !rst_n_sync;

  // divider
  // Each register holds its clock inverted and drives the bypass mux from QN, so that no
  // gate sits between the divider and the mux. A synchronous load of ones holds both
  // clocks low under reset.
  logic divider_h_d;
  logic divider_q_d;

  assign divider_h_d = rst_ln | divider_h;
  assign divider_q_d = rst_ln | (divider_q ^ divider_h);

  clock_flop u_divider_h (
    .clk (clk_ln_root),
    .d   (divider_h_d),
    .q_n (divider_h)
  );

  clock_flop u_divider_q (
    .clk (clk_ln_root),
    .d   (divider_q_d),
    .q_n (divider_q)
  );

  // bypass muxes
  clock_mux u_h_mux (
    .clk0    (divider_h),
    .clk1    (clk_ln_root),
    .select  (test_mode),
    .clk_out (clk_h)
  );

  clock_mux u_q_mux (
    .clk0    (divider_q),
    .clk1    (clk_ln_root),
    .select  (test_mode),
    .clk_out (clk_q)
  );

  clock_mux u_dsa_mux (
    .clk0    (clk_dsa),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_dsa_root)
  );

  clock_mux u_dsb_mux (
    .clk0    (clk_dsb),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_dsb_root)
  );

  // phase flags
  // The copies sit on the clk_ln register tree, so that no data path starts at the
  // divider's early clock, and stay out of the scan chains with the divider. The q copy
  // changes only on the edges between clk_h edges, so that h_phase samples a stable value.
  always_ff @(posedge clk_ln_root) begin
    if (rst_ln) begin
      divider_copy_h <= 1'b0;
      divider_copy_q <= 1'b0;
    end else begin
      divider_copy_h <= !divider_copy_h;
      if (divider_copy_h)
        divider_copy_q <= !divider_copy_q;
    end
  end

  assign ln_phase = !divider_copy_h;

  always_ff @(posedge clk_h)
    h_phase <= divider_copy_q;

  // divided domain reset
  // Released 12 cycles after the divider starts, one clk_ln edge ahead of the edge where
  // clk_h and clk_q rise together. Both domains then see three clk_q cycles of reset and
  // leave it on that common edge.
  always_ff @(posedge clk_ln_root) begin
    if (rst_ln) begin
      reset_hold <= 1'b1;
      hold_count <= 4'd0;
    end else if (reset_hold) begin
      hold_count <= hold_count + 4'd1;
      if (hold_count == 4'd11)
        reset_hold <= 1'b0;
    end
  end

  assign rst_h = reset_hold;
  assign rst_q = reset_hold;

  always_ff @(posedge clk_ln_root)
    if (!rst_ln && !test_mode && reset_hold && hold_count == 4'd11)
      assert (divider_h && !divider_q);

endmodule
