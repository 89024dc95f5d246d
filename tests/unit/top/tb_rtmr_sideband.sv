// =============================================================================
// tb_rtmr_sideband.sv - unit testbench of one sideband engine
// =============================================================================

`timescale 1ns / 1ps

module tb_rtmr_sideband;

  import rtmr_pkg::*;

  localparam int DIVISOR = 8;
  localparam int PORT    = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Engine under test, on engine slot PORT of the register space
  // ---------------------------------------------------------------------------

  logic        sbh_rx = 1'b1;
  logic        sbh_tx;
  logic        sbd_rx = 1'b1;
  logic        sbd_tx;
  logic        rs_request;
  logic        rs_write;
  logic [5:0]  rs_address;
  logic [31:0] rs_write_data;
  logic [3:0]  engine_grant;
  logic [3:0]  engine_read_valid;
  logic [31:0] read_data;
  logic        link_send_valid;
  logic [31:0] link_send_data;
  logic        link_send_ready = 1'b1;
  logic        link_receive_valid = 1'b0;
  logic [31:0] link_receive_data = '0;
  logic        event_valid;
  logic [7:0]  event_code;
  logic [11:0] event_data;

  logic [3:0]       engine_request;
  logic [3:0]       engine_write;
  logic [3:0][5:0]  engine_address;
  logic [3:0][31:0] engine_write_data;
  logic             ring_grant;
  logic             ring_read_valid;

  always_comb begin
    engine_request          = '0;
    engine_write            = '0;
    engine_address          = '0;
    engine_write_data       = '0;
    engine_request[PORT]    = rs_request;
    engine_write[PORT]      = rs_write;
    engine_address[PORT]    = rs_address;
    engine_write_data[PORT] = rs_write_data;
  end

  rtmr_sideband u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .divisor            (16'(DIVISOR)),
    .sbh_rx             (sbh_rx),
    .sbh_tx             (sbh_tx),
    .sbd_rx             (sbd_rx),
    .sbd_tx             (sbd_tx),
    .rs_request         (rs_request),
    .rs_write           (rs_write),
    .rs_address         (rs_address),
    .rs_write_data      (rs_write_data),
    .rs_grant           (engine_grant[PORT]),
    .rs_read_valid      (engine_read_valid[PORT]),
    .rs_read_data       (read_data),
    .link_send_valid    (link_send_valid),
    .link_send_data     (link_send_data),
    .link_send_ready    (link_send_ready),
    .link_receive_valid (link_receive_valid),
    .link_receive_data  (link_receive_data),
    .event_valid        (event_valid),
    .event_code         (event_code),
    .event_data         (event_data)
  );

  rtmr_regspace u_regspace (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_request      (1'b0),
    .ring_write        (1'b0),
    .ring_address      (8'd0),
    .ring_write_data   (32'd0),
    .ring_grant        (ring_grant),
    .ring_read_valid   (ring_read_valid),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_address    (engine_address),
    .engine_write_data (engine_write_data),
    .engine_grant      (engine_grant),
    .engine_read_valid (engine_read_valid),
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

  function automatic logic [15:0] crc16(input logic [7:0] bytes[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[b]) begin
      for (int i = 7; i >= 0; i--) begin
        logic feedback = crc[15] ^ bytes[b][i];
        crc = {crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Frame bytes from DEST to the last data byte, SOF and CRC added here
  function automatic void build_frame(input logic [7:0] body[$], output logic [7:0] frame[$]);
    logic [15:0] crc = crc16(body);
    frame = {8'hA5};
    foreach (body[b])
      frame.push_back(body[b]);
    frame.push_back(crc[7:0]);
    frame.push_back(crc[15:8]);
  endfunction

  // ---------------------------------------------------------------------------
  // Line drivers
  // ---------------------------------------------------------------------------

  task automatic host_send(input logic [7:0] frame[$]);
    foreach (frame[b]) begin
      logic [9:0] bits = {1'b1, frame[b], 1'b0};
      for (int i = 0; i < 10; i++) begin
        sbh_rx = bits[i];
        repeat (DIVISOR) @(posedge clk);
      end
    end
  endtask

  task automatic device_send(input logic [7:0] frame[$]);
    foreach (frame[b]) begin
      logic [9:0] bits = {1'b1, frame[b], 1'b0};
      for (int i = 0; i < 10; i++) begin
        sbd_rx = bits[i];
        repeat (DIVISOR) @(posedge clk);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Line monitors, one byte queue per line
  // ---------------------------------------------------------------------------

  logic [7:0] host_bytes[$];
  logic [7:0] device_bytes[$];
  int         host_stop_errors = 0;
  int         device_stop_errors = 0;

  initial begin
    forever begin
      logic [7:0] value;
      @(negedge sbh_tx);
      repeat (DIVISOR / 2) @(posedge clk);
      for (int i = 0; i < 8; i++) begin
        repeat (DIVISOR) @(posedge clk);
        value = {sbh_tx, value[7:1]};
      end
      repeat (DIVISOR) @(posedge clk);
      if (sbh_tx !== 1'b1)
        host_stop_errors++;
      host_bytes.push_back(value);
    end
  end

  initial begin
    forever begin
      logic [7:0] value;
      @(negedge sbd_tx);
      repeat (DIVISOR / 2) @(posedge clk);
      for (int i = 0; i < 8; i++) begin
        repeat (DIVISOR) @(posedge clk);
        value = {sbd_tx, value[7:1]};
      end
      repeat (DIVISOR) @(posedge clk);
      if (sbd_tx !== 1'b1)
        device_stop_errors++;
      device_bytes.push_back(value);
    end
  end

  // Events and link words as they leave the engine
  logic [19:0] events[$];
  logic [31:0] link_words[$];

  always @(posedge clk) begin
    if (rst_n && event_valid)
      events.push_back({event_code, event_data});
    if (rst_n && link_send_valid && link_send_ready)
      link_words.push_back(link_send_data);
  end

  // ---------------------------------------------------------------------------
  // Frame expectations
  // ---------------------------------------------------------------------------

  task automatic wait_bytes(ref logic [7:0] line_bytes[$], input int count, input int limit);
    for (int t = 0; t < limit && line_bytes.size() < count; t++)
      @(posedge clk);
  endtask

  task automatic expect_frame(ref logic [7:0] line_bytes[$], input logic [7:0] body[$], input string what);
    logic [7:0] frame[$];
    build_frame(body, frame);
    wait_bytes(line_bytes, frame.size(), 40 * 10 * DIVISOR);
    check(line_bytes.size() >= frame.size(), $sformatf("%s: %0d bytes seen, %0d expected", what, line_bytes.size(), frame.size()));
    foreach (frame[b]) begin
      if (line_bytes.size() == 0)
        break;
      check(line_bytes[0] === frame[b], $sformatf("%s: byte %0d is %02h, expected %02h", what, b, line_bytes[0], frame[b]));
      void'(line_bytes.pop_front());
    end
  endtask

  task automatic expect_event(input logic [7:0] code, input logic [11:0] data, input string what);
    for (int t = 0; t < 100 && events.size() == 0; t++)
      @(posedge clk);
    check(events.size() > 0, {what, ": no event"});
    if (events.size() > 0) begin
      logic [19:0] seen = events.pop_front();
      check(seen === {code, data}, $sformatf("%s: event %05h, expected %05h", what, seen, {code, data}));
    end
  endtask

  task automatic quiet(input int bit_times);
    repeat (bit_times * DIVISOR) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [7:0] frame[$];

  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    quiet(30);

    // Local write and read back
    build_frame({8'h00, SB_CMD_WRITE, 8'h05, 8'h04, 8'h11, 8'h22, 8'h33, 8'h44}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h82, 8'h05, 8'h04, 8'h11, 8'h22, 8'h33, 8'h44}, "local write response");
    expect_event(EV_SB_LOCAL, 12'h205, "local write event");
    check(u_regspace.u_ram.u_sram.mem[PORT * 64 + 5] === 32'h4433_2211, "local write reached word 64N+5");

    build_frame({8'h00, SB_CMD_READ, 8'h05, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h05, 8'h04, 8'h11, 8'h22, 8'h33, 8'h44}, "local read response");
    expect_event(EV_SB_LOCAL, 12'h105, "local read event");

    // Address above LINK_STATUS gets an error response
    build_frame({8'h00, SB_CMD_READ, 8'h32, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'hC1, 8'h32, 8'h00}, "error response");
    expect_event(EV_SB_LOCAL, 12'h132, "error response event");

    // Relay toward the device with DEST decremented
    build_frame({8'h03, SB_CMD_WRITE, 8'h07, 8'h02, 8'hAB, 8'hCD}, frame);
    host_send(frame);
    expect_frame(device_bytes, {8'h02, SB_CMD_WRITE, 8'h07, 8'h02, 8'hAB, 8'hCD}, "relay down");
    expect_event(EV_SB_RELAY_DN, 12'h207, "relay down event");

    // Relay toward the host unchanged
    build_frame({8'h00, 8'h81, 8'h09, 8'h04, 8'h01, 8'h02, 8'h03, 8'h04}, frame);
    device_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h09, 8'h04, 8'h01, 8'h02, 8'h03, 8'h04}, "relay up");
    expect_event(EV_SB_RELAY_UP, 12'h909, "relay up event");

    // Bad CRC is dropped
    build_frame({8'h00, SB_CMD_WRITE, 8'h06, 8'h04, 8'h55, 8'h66, 8'h77, 8'h88}, frame);
    frame[frame.size() - 1] ^= 8'h01;
    host_send(frame);
    expect_event(EV_SB_DROP, 12'h206, "bad CRC event");
    quiet(200);
    check(host_bytes.size() == 0, "no response to a bad CRC");
    check(u_regspace.u_ram.u_sram.mem[PORT * 64 + 6] !== 32'h8877_6655, "bad CRC frame wrote nothing");

    // Bad SOF and a length above four are dropped, each with one event
    host_send({8'h5A, 8'h00, 8'h01});
    expect_event(EV_SB_DROP, 12'h05A, "bad SOF event");
    quiet(40);
    build_frame({8'h00, SB_CMD_WRITE, 8'h06, 8'h05, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05}, frame);
    host_send(frame);
    expect_event(EV_SB_DROP, 12'h206, "long frame event");
    quiet(40);
    check(host_bytes.size() == 0 && device_bytes.size() == 0, "nothing sent for dropped frames");

    // LINK_CONTROL write produces the link command word
    build_frame({8'h00, SB_CMD_WRITE, 8'h30, 8'h04, 8'h11, 8'h02, 8'h00, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h82, 8'h30, 8'h04, 8'h11, 8'h02, 8'h00, 8'h00}, "link control response");
    expect_event(EV_SB_LOCAL, 12'h230, "link control event");
    check(link_words.size() == 1, "one link word");
    if (link_words.size() > 0)
      check(link_words.pop_front() === 32'h1000_0211, "link word is LDN_CMD with data[9:0]");

    // LINK_STATUS follows the port's events
    @(negedge clk);
    link_receive_valid = 1'b1;
    link_receive_data  = {LUP_EVENT, EV_STATE, 4'hF, 16'h0006};
    @(negedge clk);
    link_receive_data  = {LUP_EVENT, EV_LOCK, 4'h0, 16'h0001};
    @(negedge clk);
    link_receive_data  = {LUP_EVENT, EV_LOCK, 4'h2, 16'h0001};
    @(negedge clk);
    link_receive_data  = {LUP_PONG, 28'h0000_001};
    @(negedge clk);
    link_receive_valid = 1'b0;
    build_frame({8'h00, SB_CMD_READ, 8'h31, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h31, 8'h04, 8'h56, 8'h00, 8'h00, 8'h00}, "link status");
    expect_event(EV_SB_LOCAL, 12'h131, "link status event");

    // Relay and local response finishing in one cycle, local response first
    fork
      begin
        build_frame({8'h00, SB_CMD_READ, 8'h31, 8'h00}, frame);
        host_send(frame);
      end
      begin
        logic [7:0] up_frame[$];
        build_frame({8'h04, 8'h01, 8'h12, 8'h00}, up_frame);
        device_send(up_frame);
      end
    join
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h31, 8'h04, 8'h56, 8'h00, 8'h00, 8'h00}, "tie, local first");
    expect_frame(host_bytes, {8'h04, 8'h01, 8'h12, 8'h00}, "tie, relay second");
    expect_event(EV_SB_LOCAL, 12'h131, "tie, local event");
    expect_event(EV_SB_RELAY_UP, 12'h112, "tie, relay event");

    // Relay finishing first is sent first, then the local response
    fork
      begin
        logic [7:0] up_frame[$];
        build_frame({8'h01, 8'h02, 8'h13, 8'h01, 8'h99}, up_frame);
        device_send(up_frame);
      end
      begin
        quiet(30);
        build_frame({8'h00, SB_CMD_READ, 8'h05, 8'h00}, frame);
        host_send(frame);
      end
    join
    expect_frame(host_bytes, {8'h01, 8'h02, 8'h13, 8'h01, 8'h99}, "relay first");
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h05, 8'h04, 8'h11, 8'h22, 8'h33, 8'h44}, "local second");
    expect_event(EV_SB_RELAY_UP, 12'h213, "relay first event");
    expect_event(EV_SB_LOCAL, 12'h105, "local second event");

    // Local response finishing first holds the relay until it is sent
    fork
      begin
        build_frame({8'h00, SB_CMD_READ, 8'h05, 8'h00}, frame);
        host_send(frame);
      end
      begin
        logic [7:0] up_frame[$];
        build_frame({8'h02, 8'h82, 8'h14, 8'h04, 8'hA0, 8'hA1, 8'hA2, 8'hA3}, up_frame);
        device_send(up_frame);
      end
    join
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h05, 8'h04, 8'h11, 8'h22, 8'h33, 8'h44}, "local first");
    expect_frame(host_bytes, {8'h02, 8'h82, 8'h14, 8'h04, 8'hA0, 8'hA1, 8'hA2, 8'hA3}, "relay second");
    expect_event(EV_SB_LOCAL, 12'h105, "local first event");
    expect_event(EV_SB_RELAY_UP, 12'hA14, "relay second event");

    quiet(100);
    check(host_bytes.size() == 0 && device_bytes.size() == 0, "no stray bytes");
    check(events.size() == 0, "no stray events");
    check(host_stop_errors == 0 && device_stop_errors == 0, "stop bits");

    $display("tb_rtmr_sideband: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_rtmr_sideband FAILED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_rtmr_sideband: timeout");
  end

endmodule
