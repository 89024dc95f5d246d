// =============================================================================
// tb_rtmr_regspace.sv - unit testbench of the register space arbiter
// =============================================================================

`timescale 1ns / 1ps

module tb_rtmr_regspace;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Requesters, index 0 is the ring and 1 to 4 are engines 0 to 3
  // ---------------------------------------------------------------------------

  logic [4:0]       request = '0;
  logic [4:0]       write = '0;
  logic [4:0][7:0]  address = '0;
  logic [4:0][31:0] write_data = '0;
  logic [4:0]       grant;
  logic [4:0]       read_valid;
  logic [31:0]      read_data;

  logic [3:0]       engine_request;
  logic [3:0]       engine_write;
  logic [3:0][5:0]  engine_address;
  logic [3:0][31:0] engine_write_data;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_request[e]    = request[e + 1];
      engine_write[e]      = write[e + 1];
      engine_address[e]    = address[e + 1][5:0];
      engine_write_data[e] = write_data[e + 1];
    end
  end

  rtmr_regspace u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_request      (request[0]),
    .ring_write        (write[0]),
    .ring_address      (address[0]),
    .ring_write_data   (write_data[0]),
    .ring_grant        (grant[0]),
    .ring_read_valid   (read_valid[0]),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_address    (engine_address),
    .engine_write_data (engine_write_data),
    .engine_grant      (grant[4:1]),
    .engine_read_valid (read_valid[4:1]),
    .read_data         (read_data)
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

  // One access, from the request to its grant and, for a read, its data
  task automatic access(input int who, input bit is_write, input logic [7:0] word,
                        input logic [31:0] value, output logic [31:0] result, output int granted);
    @(negedge clk);
    request[who]    = 1'b1;
    write[who]      = is_write;
    address[who]    = word;
    write_data[who] = value;
    do
      @(posedge clk);
    while (!grant[who]);
    granted = cycle;
    @(negedge clk);
    request[who] = 1'b0;
    check(read_valid[who] == !is_write, $sformatf("requester %0d read_valid after its grant", who));
    check(read_valid == ((!is_write) << who) || read_valid[who] == 1'b0, "read_valid only for the granted reader");
    result = read_data;
  endtask

  function automatic logic [31:0] word_value(input logic [7:0] word);
    return u_dut.u_ram.u_sram.mem[word];
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [31:0] result[5];
  int          granted[5];

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Every engine reaches only its own 64 words
    for (int e = 1; e <= 4; e++)
      access(e, 1'b1, 8'h3F, 32'hE000_0000 + e, result[e], granted[e]);
    for (int e = 1; e <= 4; e++)
      check(word_value(8'((e - 1) * 64 + 63)) === 32'hE000_0000 + e, $sformatf("engine %0d word 63", e - 1));

    // Ring and engine 1 write one word in one cycle, both happen and the engine's value stays
    fork
      access(0, 1'b1, 8'h45, 32'h1111_1111, result[0], granted[0]);
      access(2, 1'b1, 8'h05, 32'h2222_2222, result[2], granted[2]);
    join
    check(granted[2] == granted[0] + 1, "ring granted first, engine 1 next cycle");
    check(word_value(8'h45) === 32'h2222_2222, "later write stays");

    // Ring reads while engine 1 writes the word, so the ring sees the value before
    fork
      access(0, 1'b0, 8'h45, 32'h0, result[0], granted[0]);
      access(2, 1'b1, 8'h05, 32'h3333_3333, result[2], granted[2]);
    join
    check(result[0] === 32'h2222_2222, "ring read returns the value before the write");
    check(word_value(8'h45) === 32'h3333_3333, "engine write done");

    // Ring writes while engine 1 reads the word, so the engine sees the value after
    fork
      access(0, 1'b1, 8'h45, 32'h4444_4444, result[0], granted[0]);
      access(2, 1'b0, 8'h05, 32'h0, result[2], granted[2]);
    join
    check(result[2] === 32'h4444_4444, "engine read returns the value after the ring write");

    // All five in one cycle are served in priority order, one per cycle
    fork
      access(4, 1'b0, 8'h3F, 32'h0, result[4], granted[4]);
      access(3, 1'b1, 8'h3F, 32'h5555_5555, result[3], granted[3]);
      access(2, 1'b0, 8'h3F, 32'h0, result[2], granted[2]);
      access(1, 1'b1, 8'h00, 32'h6666_6666, result[1], granted[1]);
      access(0, 1'b0, 8'hBF, 32'h0, result[0], granted[0]);
    join
    for (int r = 1; r <= 4; r++)
      check(granted[r] == granted[0] + r, $sformatf("requester %0d granted %0d cycles after the ring", r, r));
    check(result[0] === 32'hE000_0003, "ring read of word BF before engine 2 writes it");
    check(result[2] === 32'hE000_0002, "engine 1 read of its word 63");
    check(result[4] === 32'hE000_0004, "engine 3 read of its word 63");
    check(word_value(8'hBF) === 32'h5555_5555, "engine 2 write");
    check(word_value(8'h00) === 32'h6666_6666, "engine 0 write");

    repeat (3) @(posedge clk);
    $display("tb_rtmr_regspace: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_rtmr_regspace FAILED");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "tb_rtmr_regspace: timeout");
  end

endmodule
