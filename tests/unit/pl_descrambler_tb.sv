// ----------------------------------------------------------------------------
// pl_descrambler_tb.sv  Unit testbench of pl_descrambler against the model
// ----------------------------------------------------------------------------
module pl_descrambler_tb;

  localparam int MAX_REPORTS = 10;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        in_hdr_end;
  logic [15:0] in_freq;
  logic        in_freq_valid;
  logic [4:0]  cfg_modcod;
  logic        cfg_short;
  logic [17:0] cfg_gold_n;
  logic        out_valid;
  logic [39:0] out_data;
  logic [1:0]  out_kind;
  logic [1:0]  out_rot;
  logic [15:0] out_index;
  logic        out_hdr_end;
  logic [15:0] out_freq;
  logic        out_freq_valid;

  pl_descrambler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_hdr_end     (in_hdr_end),
    .in_freq        (in_freq),
    .in_freq_valid  (in_freq_valid),
    .cfg_modcod     (cfg_modcod),
    .cfg_short      (cfg_short),
    .cfg_gold_n     (cfg_gold_n),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_kind       (out_kind),
    .out_rot        (out_rot),
    .out_index      (out_index),
    .out_hdr_end    (out_hdr_end),
    .out_freq       (out_freq),
    .out_freq_valid (out_freq_valid)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  string       vectors;
  int          errors;
  int          checked;
  int          expected_file;
  bit          checking;
  logic [39:0] sent [$];

  // --------------------------------------------------------------------------
  // Output check on the falling edge
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (checking && rst_n && out_valid) begin
      logic [39:0] want_data;
      logic [1:0]  want_kind;
      logic [1:0]  want_rot;
      logic [15:0] want_index;
      logic        want_hdr_end;
      logic [15:0] want_freq;
      logic        want_freq_valid;
      int          fields;
      fields = $fscanf(expected_file, "%h %h %h %h %h %h\n", want_kind, want_rot, want_index,
                       want_hdr_end, want_freq, want_freq_valid);
      want_data = (sent.size() > 0) ? sent.pop_front() : 'x;
      if (fields != 6) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("output %0d: no expected line left", checked);
        end
      end else if (out_data !== want_data || out_kind !== want_kind || out_rot !== want_rot
                   || out_index !== want_index || out_hdr_end !== want_hdr_end
                   || out_freq !== want_freq || out_freq_valid !== want_freq_valid) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("output %0d: got %h %0d %0d %0d %b %h %b, want %h %0d %0d %0d %b %h %b", checked,
                   out_data, out_kind, out_rot, out_index, out_hdr_end, out_freq, out_freq_valid,
                   want_data, want_kind, want_rot, want_index, want_hdr_end, want_freq,
                   want_freq_valid);
        end
      end
      checked++;
    end
  end

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------
  task automatic run_case(input string name);
    int    config_file;
    int    input_file;
    string line;
    int    modcod;
    int    short_frame;
    int    code;
    int    input_count;
    int    gap;
    logic [39:0] word;
    logic        hdr_end;
    logic [15:0] freq;
    logic        freq_valid;
    int    errors_before;

    errors_before = errors;
    config_file   = $fopen({vectors, "/", name, ".cfg"}, "r");
    input_file    = $fopen({vectors, "/", name, ".in"}, "r");
    expected_file = $fopen({vectors, "/", name, ".out"}, "r");
    if (config_file == 0 || input_file == 0 || expected_file == 0) begin
      $display("case %s: vector files missing in %s", name, vectors);
      errors++;
      return;
    end
    void'($fgets(line, config_file));
    void'($fgets(line, input_file));
    void'($fgets(line, expected_file));
    void'($fscanf(config_file, "%h %h %h %h\n", modcod, short_frame, code, input_count));
    $fclose(config_file);

    // reset with the case configuration
    in_valid      = 1'b0;
    in_data       = '0;
    in_hdr_end    = 1'b0;
    in_freq       = '0;
    in_freq_valid = 1'b0;
    cfg_modcod    = modcod[4:0];
    cfg_short     = short_frame[0];
    cfg_gold_n    = code[17:0];
    rst_n         = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    checked  = 0;
    checking = 1'b1;

    // no unknown control output after reset
    @(negedge clk);
    if ($isunknown({out_valid, out_hdr_end, out_freq_valid, out_kind, out_rot, out_index})) begin
      $display("case %s: control output unknown after reset", name);
      errors++;
    end
    sent.delete();

    // stimulus
    for (int k = 0; k < input_count; k++) begin
      if ($fscanf(input_file, "%h %h %h %h %h\n", gap, word, hdr_end, freq, freq_valid) != 5) begin
        $display("case %s: input file ends at symbol %0d", name, k);
        errors++;
        break;
      end
      repeat (gap) begin
        @(posedge clk);
        #1 in_valid = 1'b0;
      end
      @(posedge clk);
      #1;
      in_valid      = 1'b1;
      in_data       = word;
      in_hdr_end    = hdr_end;
      in_freq       = freq;
      in_freq_valid = freq_valid;
      sent.push_back(word);
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (5) @(posedge clk);
    checking = 1'b0;
    $fclose(input_file);
    $fclose(expected_file);

    if (checked != input_count) begin
      $display("case %s: %0d outputs, want %0d", name, checked, input_count);
      errors++;
    end
    $display("case %s: %0d symbols, %0d outputs checked, %0d errors", name, input_count, checked,
             errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    errors   = 0;
    checking = 1'b0;
    rst_n    = 1'b0;
    in_valid = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/unit/pl_descrambler";
    end
    run_case("qpsk_short");
    run_case("psk8_short");
    run_case("apsk16_normal");
    run_case("apsk32_short");
    run_case("qpsk_normal");
    if (errors == 0) begin
      $display("BENCH PASS pl_descrambler");
    end else begin
      $display("BENCH FAIL pl_descrambler (%0d errors)", errors);
      $error("pl_descrambler mismatches");
    end
    $finish;
  end

endmodule
