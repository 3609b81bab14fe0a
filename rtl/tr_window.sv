// ----------------------------------------------------------------------------
// tr_window.sv  Sample window and symbol timing NCO
// ----------------------------------------------------------------------------
module tr_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        in_ready,
  input  logic [25:0] step,
  output logic        issue,
  output logic [79:0] mid_window,
  output logic [79:0] on_window,
  output logic [7:0]  mid_mu,
  output logic [7:0]  on_mu
);

  localparam int SLOTS = 10;
  localparam int NEEDED = 7;

  logic [19:0] slot [SLOTS];
  logic [19:0] slot_next [SLOTS];
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  keep;
  logic [23:0] mu;
  logic [25:0] on_point;
  logic [26:0] advance_point;
  logic [2:0]  advance;
  logic        pop;

  // NCO
  assign issue         = (count >= 4'(NEEDED));
  assign on_point      = {2'b00, mu} + step;
  assign advance_point = {3'b000, mu} + {step, 1'b0};
  assign advance       = advance_point[26:24];

  // Window fill
  assign pop        = in_valid && in_ready;
  assign keep       = issue ? count - {1'b0, advance} : count;
  assign count_next = pop ? keep + 4'd2 : keep;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_next[index] = slot[index];
      for (int shift = 1; shift <= 5; shift++) begin
        if (issue && advance == 3'(shift) && index + shift < SLOTS) begin
          slot_next[index] = slot[index + shift];
        end
      end
      if (pop && keep == 4'(index)) begin
        slot_next[index] = in_data[19:0];
      end
      if (pop && keep == 4'(index - 1)) begin
        slot_next[index] = in_data[39:20];
      end
    end
  end

  // Control state. Below a step of 1.0 an issue can free a single slot, so
  // in_ready falls while the window is full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      count    <= 4'd0;
      mu       <= 24'd0;
    end else begin
      in_ready <= (count_next < 4'(SLOTS));
      count    <= count_next;
      if (issue) begin
        mu <= advance_point[23:0];
      end
    end
  end

  // Samples
  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      slot[index] <= slot_next[index];
    end
  end

  // Issue clock
  logic clk_issue;

  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (clk_issue)
  );

  // Interpolator inputs
  always_ff @(posedge clk_issue) begin
    mid_window <= {slot[3], slot[2], slot[1], slot[0]};
    case (on_point[25:24])
      2'd0:    on_window <= {slot[3], slot[2], slot[1], slot[0]};
      2'd1:    on_window <= {slot[4], slot[3], slot[2], slot[1]};
      2'd2:    on_window <= {slot[5], slot[4], slot[3], slot[2]};
      default: on_window <= {slot[6], slot[5], slot[4], slot[3]};
    endcase
    mid_mu <= mu[23:16];
    on_mu  <= on_point[23:16];
  end

endmodule
