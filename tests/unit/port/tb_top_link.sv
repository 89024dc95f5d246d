// =============================================================================
// tb_top_link.sv - top link stream, stall patterns and reset
// =============================================================================

module tb_top_link;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #470 clk = !clk;

  // ---------------------------------------------------------------------------
  // Two link ends, partition and top
  // ---------------------------------------------------------------------------

  logic [31:0] up_data;
  logic        up_valid;
  logic        up_ready;
  logic [31:0] down_data;
  logic        down_valid;
  logic        down_ready;

  logic [31:0] port_send_data;
  logic        port_send_valid;
  logic        port_send_ready;
  logic [31:0] port_receive_data;
  logic        port_receive_valid;
  logic        port_receive_ready;

  logic [31:0] top_send_data;
  logic        top_send_valid;
  logic        top_send_ready;
  logic [31:0] top_receive_data;
  logic        top_receive_valid;
  logic        top_receive_ready;

  rtmr_top_link u_port_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .send_data     (port_send_data),
    .send_valid    (port_send_valid),
    .send_ready    (port_send_ready),
    .receive_data  (port_receive_data),
    .receive_valid (port_receive_valid),
    .receive_ready (port_receive_ready),
    .out_data      (up_data),
    .out_valid     (up_valid),
    .out_ready     (up_ready),
    .in_data       (down_data),
    .in_valid      (down_valid),
    .in_ready      (down_ready)
  );

  rtmr_top_link u_top_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .send_data     (top_send_data),
    .send_valid    (top_send_valid),
    .send_ready    (top_send_ready),
    .receive_data  (top_receive_data),
    .receive_valid (top_receive_valid),
    .receive_ready (top_receive_ready),
    .out_data      (down_data),
    .out_valid     (down_valid),
    .out_ready     (down_ready),
    .in_data       (up_data),
    .in_valid      (up_valid),
    .in_ready      (up_ready)
  );

  // ---------------------------------------------------------------------------
  // Producers and consumers
  // ---------------------------------------------------------------------------

  // Each direction sends an incrementing sequence whenever its producer is on
  int unsigned up_sent;
  int unsigned up_received;
  int unsigned down_sent;
  int unsigned down_received;
  int unsigned errors;
  logic        up_produce;
  logic        down_produce;
  logic        up_consume;
  logic        down_consume;

  assign port_send_data     = 32'hA000_0000 + up_sent;
  assign port_send_valid    = up_produce;
  assign top_send_data      = 32'h5000_0000 + down_sent;
  assign top_send_valid     = down_produce;
  assign top_receive_ready  = up_consume;
  assign port_receive_ready = down_consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_sent       <= 0;
      up_received   <= 0;
      down_sent     <= 0;
      down_received <= 0;
    end else begin
      if (port_send_valid && port_send_ready) begin
        up_sent <= up_sent + 1;
      end
      if (top_send_valid && top_send_ready) begin
        down_sent <= down_sent + 1;
      end
      if (top_receive_valid && top_receive_ready) begin
        if (top_receive_data != 32'hA000_0000 + up_received) begin
          $display("ERROR up word %0d: got %08x", up_received, top_receive_data);
          errors <= errors + 1;
        end
        up_received <= up_received + 1;
      end
      if (port_receive_valid && port_receive_ready) begin
        if (port_receive_data != 32'h5000_0000 + down_received) begin
          $display("ERROR down word %0d: got %08x", down_received, port_receive_data);
          errors <= errors + 1;
        end
        down_received <= down_received + 1;
      end
    end
  end

  // Deepest FIFO fill seen at either receiver
  int unsigned max_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_fill <= max_fill;
    end else begin
      if (u_top_end.u_link_rx.count_q > max_fill) begin
        max_fill <= u_top_end.u_link_rx.count_q;
      end
      if (u_port_end.u_link_rx.count_q > max_fill) begin
        max_fill <= u_port_end.u_link_rx.count_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  int unsigned checks;
  int unsigned failures;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic drain();
    up_produce   = 1'b0;
    down_produce = 1'b0;
    up_consume   = 1'b1;
    down_consume = 1'b1;
    repeat (30) @(posedge clk);
    check(up_sent == up_received && down_sent == down_received, "stream drained without loss");
  endtask

  int unsigned ready_low_cycles;
  int unsigned stream_cycles;
  int unsigned start_count;

  initial begin
    errors       = 0;
    max_fill     = 0;
    up_produce   = 1'b0;
    down_produce = 1'b0;
    up_consume   = 1'b0;
    down_consume = 1'b0;

    // In reset, neither end offers or accepts a word
    repeat (5) @(posedge clk);
    #1;
    check(!up_valid && !down_valid && !up_ready && !down_ready, "valid and ready low in reset");
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Full rate with the consumers always ready
    up_produce       = 1'b1;
    down_produce     = 1'b1;
    up_consume       = 1'b1;
    down_consume     = 1'b1;
    ready_low_cycles = 0;
    repeat (10) @(posedge clk);
    #1;
    start_count = up_received;
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(posedge clk);
      #1;
      if (!port_send_ready || !top_send_ready) begin
        ready_low_cycles++;
      end
    end
    check(up_received - start_count == 1000, $sformatf("full rate up: %0d words in 1000 cycles", up_received - start_count));
    check(ready_low_cycles == 0, $sformatf("no stall at full rate: ready low %0d cycles", ready_low_cycles));
    drain();

    // Every stall pattern of eight cycles, repeated, on both consumers
    for (int pattern = 0; pattern < 256; pattern++) begin
      up_produce   = 1'b1;
      down_produce = 1'b1;
      for (int cycle = 0; cycle < 64; cycle++) begin
        up_consume   = pattern[cycle % 8];
        down_consume = pattern[(cycle + 3) % 8];
        @(posedge clk);
        #1;
      end
    end
    drain();

    // Long stalls and random producers and consumers
    for (int cycle = 0; cycle < 20000; cycle++) begin
      up_produce   = ($urandom_range(0, 3) != 0);
      down_produce = ($urandom_range(0, 1) != 0);
      if (cycle % 500 < 40) begin
        up_consume   = 1'b0;
        down_consume = 1'b0;
      end else begin
        up_consume   = ($urandom_range(0, 2) != 0);
        down_consume = ($urandom_range(0, 4) == 0);
      end
      @(posedge clk);
      #1;
    end
    drain();

    // Reset in mid-stream, then a word in the first cycle after release
    up_produce   = 1'b1;
    down_produce = 1'b1;
    up_consume   = 1'b0;
    down_consume = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(!up_valid && !down_valid && !up_ready && !down_ready, "valid and ready low in reset after traffic");
    check(!port_receive_valid && !top_receive_valid, "FIFOs empty in reset");
    repeat (3) @(posedge clk);
    #1;
    rst_n        = 1'b1;
    up_consume   = 1'b1;
    down_consume = 1'b1;
    repeat (30) @(posedge clk);
    drain();
    check(up_sent > 0 && down_sent > 0, "traffic resumed after reset");
    check(errors == 0, $sformatf("%0d data errors", errors));
    check(max_fill == 7, $sformatf("deepest FIFO fill %0d of 8", max_fill));

    $display("%0d checks, %0d failures, %0d words up, %0d words down", checks, failures, up_received, down_received);
    if (failures == 0) begin
      $display("PASS tb_top_link");
    end else begin
      $display("FAIL tb_top_link");
    end
    $finish;
  end

endmodule
