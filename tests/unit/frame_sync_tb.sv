// ----------------------------------------------------------------------------
// frame_sync_tb.sv  Unit testbench of frame_sync against the model
// ----------------------------------------------------------------------------
module frame_sync_tb;

  localparam int MAX_REPORTS = 10;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic [4:0]  cfg_modcod;
  logic        cfg_short;
  logic [15:0] cfg_threshold;
  logic        out_valid;
  logic [39:0] out_data;
  logic        out_hdr_end;
  logic [15:0] out_freq;
  logic        out_freq_valid;
  logic        status_lock;
  logic [15:0] status_frames;

  frame_sync dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .cfg_modcod     (cfg_modcod),
    .cfg_short      (cfg_short),
    .cfg_threshold  (cfg_threshold),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_hdr_end    (out_hdr_end),
    .out_freq       (out_freq),
    .out_freq_valid (out_freq_valid),
    .status_lock    (status_lock),
    .status_frames  (status_frames)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  string vectors;
  int    errors;
  int    checked;
  int    expected_file;
  bit    checking;

  // --------------------------------------------------------------------------
  // Output check on the falling edge
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (checking && rst_n && out_valid) begin
      logic [39:0] want_data;
      logic        want_hdr_end;
      logic [15:0] want_freq;
      logic        want_freq_valid;
      logic        want_lock;
      logic [15:0] want_frames;
      int          fields;
      fields = $fscanf(expected_file, "%h %h %h %h %h %h\n", want_data, want_hdr_end, want_freq,
                       want_freq_valid, want_lock, want_frames);
      if (fields != 6) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("output %0d: no expected line left", checked);
        end
      end else if (out_data !== want_data || out_hdr_end !== want_hdr_end
                   || out_freq_valid !== want_freq_valid || status_lock !== want_lock
                   || status_frames !== want_frames
                   || (want_freq_valid && out_freq !== want_freq)) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("output %0d: got %h %b %h %b %b %h, want %h %b %h %b %b %h", checked,
                   out_data, out_hdr_end, out_freq, out_freq_valid, status_lock, status_frames,
                   want_data, want_hdr_end, want_freq, want_freq_valid, want_lock, want_frames);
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
    int    threshold;
    int    input_count;
    int    output_count;
    int    gap;
    logic [39:0] word;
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
    void'($fscanf(config_file, "%h %h %h %h %h\n", modcod, short_frame, threshold,
                  input_count, output_count));
    $fclose(config_file);

    // reset with the case configuration
    in_valid      = 1'b0;
    in_data       = '0;
    cfg_modcod    = modcod[4:0];
    cfg_short     = short_frame[0];
    cfg_threshold = threshold[15:0];
    rst_n         = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    checked  = 0;
    checking = 1'b1;

    // no unknown control output after reset
    @(negedge clk);
    if ($isunknown({out_valid, out_hdr_end, out_freq_valid, out_freq, status_lock, status_frames})) begin
      $display("case %s: control output unknown after reset", name);
      errors++;
    end

    // stimulus
    for (int k = 0; k < input_count; k++) begin
      if ($fscanf(input_file, "%h %h\n", gap, word) != 2) begin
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
      in_valid = 1'b1;
      in_data  = word;
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (40) @(posedge clk);
    checking = 1'b0;
    $fclose(input_file);
    $fclose(expected_file);

    if (checked != output_count) begin
      $display("case %s: %0d outputs, want %0d", name, checked, output_count);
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
      vectors = "tests/cases/unit/frame_sync";
    end
    run_case("qpsk");
    run_case("apsk32");
    run_case("loss");
    run_case("lowsnr");
    if (errors == 0) begin
      $display("BENCH PASS frame_sync");
    end else begin
      $display("BENCH FAIL frame_sync (%0d errors)", errors);
      $error("frame_sync mismatches");
    end
    $finish;
  end

endmodule
