// =============================================================================
// tb_rtmr_event_log.sv - unit testbench of the event log
// =============================================================================

`timescale 1ns / 1ps

module tb_rtmr_event_log;

  import rtmr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Log under test
  // ---------------------------------------------------------------------------

  logic [7:0]       source_valid = '0;
  logic [7:0][7:0]  source_code = '0;
  logic [7:0][11:0] source_data = '0;
  logic             read_request = 1'b0;
  logic [7:0]       read_address = '0;
  logic             read_done;
  logic [63:0]      read_data;
  logic [15:0]      log_count;
  logic [15:0]      log_dropped;
  logic [39:0]      timestamp;

  rtmr_event_log u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .source_valid (source_valid),
    .source_code  (source_code),
    .source_data  (source_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_done    (read_done),
    .read_data    (read_data),
    .log_count    (log_count),
    .log_dropped  (log_dropped),
    .timestamp    (timestamp)
  );

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference model, evaluated at the rising edge on the inputs of the cycle
  // ---------------------------------------------------------------------------

  logic [63:0] model_queue[8][$];
  logic [63:0] model_written[$];
  logic        model_select_valid = 1'b0;
  int          model_select;
  logic        model_stage_valid = 1'b0;
  logic [63:0] model_stage;
  int          model_dropped = 0;
  logic [39:0] last_timestamp;

  function automatic logic [63:0] entry(input logic [39:0] time_value, input int source,
                                        input logic [7:0] code, input logic [11:0] data);
    return {time_value, 4'(source), code, data};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      bit write_now;
      bit advance;
      int oldest;
      int oldest_skip;
      int skip;
      int sizes[8];

      check(timestamp == last_timestamp + 40'd1, "timestamp counts every cycle");
      last_timestamp = timestamp;

      foreach (sizes[s])
        sizes[s] = model_queue[s].size();

      write_now = model_stage_valid && !read_request;
      advance   = model_select_valid && (!model_stage_valid || write_now);
      oldest    = -1;
      for (int s = 0; s < 8; s++) begin
        skip = (model_select_valid && model_select == s) ? 1 : 0;
        if (sizes[s] > skip) begin
          if (oldest < 0 || model_queue[s][skip][63:24] < model_queue[oldest][oldest_skip][63:24]) begin
            oldest      = s;
            oldest_skip = skip;
          end
        end
      end

      if (write_now) begin
        model_written.push_back(model_stage);
        model_stage_valid = 1'b0;
      end
      if (advance) begin
        model_stage       = model_queue[model_select].pop_front();
        model_stage_valid = 1'b1;
      end
      if (advance || !model_select_valid) begin
        model_select_valid = (oldest >= 0);
        model_select       = oldest;
      end

      for (int s = 0; s < 8; s++) begin
        if (source_valid[s]) begin
          if (sizes[s] < 4)
            model_queue[s].push_back(entry(timestamp, s, source_code[s], source_data[s]));
          else
            model_dropped++;
        end
      end
    end else begin
      last_timestamp = timestamp - 40'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers, driven at the falling edge
  // ---------------------------------------------------------------------------

  task automatic post(input logic [7:0] valid);
    @(negedge clk);
    source_valid = valid;
    for (int s = 0; s < 8; s++) begin
      source_code[s] = (s < 4) ? 8'($urandom_range(1, 5)) : EV_SB_LOCAL + 8'($urandom_range(0, 3));
      source_data[s] = 12'($urandom);
    end
    @(negedge clk);
    source_valid = '0;
  endtask

  task automatic read_entry(input logic [7:0] index, output logic [63:0] value);
    @(negedge clk);
    read_request = 1'b1;
    read_address = index;
    @(negedge clk);
    read_request = 1'b0;
    check(read_done === 1'b1, "read_done one cycle after the request");
    value = read_data;
  endtask

  task automatic drain();
    repeat (40) @(negedge clk);
  endtask

  // Every model entry must be in the SRAM at its place in the circular log
  task automatic compare_log(input string what);
    logic [63:0] value;
    int          first;
    drain();
    check(log_count == 16'(model_written.size()), $sformatf("%s: LOG_COUNT %0d, model %0d", what, log_count, model_written.size()));
    check(log_dropped == 16'(model_dropped), $sformatf("%s: dropped %0d, model %0d", what, log_dropped, model_dropped));
    first = (model_written.size() > 256) ? model_written.size() - 256 : 0;
    for (int k = first; k < model_written.size(); k++) begin
      read_entry(8'(k), value);
      check(value === model_written[k], $sformatf("%s: entry %0d is %016h, model %016h", what, k, value, model_written[k]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [63:0] value;
  logic [39:0] posted_at;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // One event carries the timestamp of the cycle it was accepted in
    @(negedge clk);
    source_valid    = 8'b0000_1000;
    source_code[3]  = EV_LOCK;
    source_data[3]  = 12'h201;
    posted_at       = timestamp;
    @(negedge clk);
    source_valid = '0;
    drain();
    read_entry(8'd0, value);
    check(value === {posted_at, 4'd3, EV_LOCK, 12'h201}, $sformatf("single entry %016h", value));

    // Several sources in one cycle are written in source order with one timestamp
    @(negedge clk);
    source_valid   = 8'b1010_0101;
    source_code[0] = EV_STATE;
    source_code[2] = EV_OVERFLOW;
    source_code[5] = EV_SB_DROP;
    source_code[7] = EV_SB_RELAY_UP;
    posted_at      = timestamp;
    @(negedge clk);
    source_valid = '0;
    drain();
    read_entry(8'd1, value);
    check(value[63:12] === {posted_at, 4'd0, EV_STATE}, "same cycle, source 0 first");
    read_entry(8'd2, value);
    check(value[63:12] === {posted_at, 4'd2, EV_OVERFLOW}, "same cycle, source 2 second");
    read_entry(8'd3, value);
    check(value[63:12] === {posted_at, 4'd5, EV_SB_DROP}, "same cycle, source 5 third");
    read_entry(8'd4, value);
    check(value[63:12] === {posted_at, 4'd7, EV_SB_RELAY_UP}, "same cycle, source 7 fourth");
    compare_log("same cycle");

    // An older event of a higher source goes before a newer one of a lower source
    post(8'b0100_0000);
    post(8'b0000_0010);
    compare_log("older first");
    check(model_written[5][23:20] == 4'd6 && model_written[6][23:20] == 4'd1, "older source 6 written before source 1");

    // All sources for six cycles overflow their queues
    for (int c = 0; c < 6; c++) begin
      @(negedge clk);
      source_valid = 8'hFF;
      for (int s = 0; s < 8; s++) begin
        source_code[s] = (s < 4) ? EV_LOCK : EV_SB_LOCAL;
        source_data[s] = 12'(c * 16 + s);
      end
    end
    @(negedge clk);
    source_valid = '0;
    compare_log("burst");
    check(log_dropped != 16'd0, "burst dropped events");

    // Random traffic with readbacks that hold the write stage, past a wrap of the log
    for (int c = 0; c < 3000; c++) begin
      @(negedge clk);
      source_valid = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'd0;
      for (int s = 0; s < 8; s++) begin
        source_code[s] = (s < 4) ? 8'($urandom_range(1, 5)) : EV_SB_LOCAL + 8'($urandom_range(0, 3));
        source_data[s] = 12'($urandom);
      end
      read_request = ($urandom_range(0, 63) == 0);
      read_address = 8'($urandom);
    end
    @(negedge clk);
    source_valid = '0;
    read_request = 1'b0;
    compare_log("random");
    check(model_written.size() > 256, "log wrapped");

    $display("tb_rtmr_event_log: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_rtmr_event_log FAILED");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_rtmr_event_log: timeout");
  end

endmodule
