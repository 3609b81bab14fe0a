// ----------------------------------------------------------------------------
// timing_recovery.sv  Symbol timing recovery, two T/2 interpolants
// ----------------------------------------------------------------------------
module timing_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        in_ready,
  input  logic [31:0] cfg_step,
  input  logic [3:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic [15:0] status_error
);

  logic               issue;
  logic [25:0]        step;
  logic [79:0]        mid_window;
  logic [79:0]        on_window;
  logic [7:0]         mid_mu;
  logic [7:0]         on_mu;
  logic signed [9:0]  mid_i;
  logic signed [9:0]  mid_q;
  logic signed [9:0]  on_i;
  logic signed [9:0]  on_q;
  logic signed [21:0] error;
  logic signed [19:0] integrator;
  logic [9:1]         stage_valid;

  // Window and NCO
  tr_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .step       (step),
    .issue      (issue),
    .mid_window (mid_window),
    .on_window  (on_window),
    .mid_mu     (mid_mu),
    .on_mu      (on_mu)
  );

  // Interpolators
  tr_farrow u_farrow_mid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue),
    .window  (mid_window),
    .mu      (mid_mu),
    .out_i   (mid_i),
    .out_q   (mid_q)
  );

  tr_farrow u_farrow_on (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue),
    .window  (on_window),
    .mu      (on_mu),
    .out_i   (on_i),
    .out_q   (on_q)
  );

  // Timing error and loop
  tr_gardner u_gardner (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (issue),
    .in_valid (stage_valid[6]),
    .mid_i    (mid_i),
    .mid_q    (mid_q),
    .on_i     (on_i),
    .on_q     (on_q),
    .error    (error)
  );

  tr_loop_filter u_loop_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (issue),
    .in_valid   (stage_valid[9]),
    .error      (error),
    .cfg_step   (cfg_step),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .step       (step),
    .integrator (integrator)
  );

  // Pipeline occupancy, advanced only on an issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      out_valid <= issue && stage_valid[5];
      if (issue) begin
        stage_valid <= {stage_valid[8:1], 1'b1};
      end
    end
  end

  assign out_data     = {on_q, on_i, mid_q, mid_i};
  assign status_error = integrator[19:4];

endmodule
