// =============================================================================
// tb_rtmr_top_wiring.sv - integration check of the top's own wiring
// =============================================================================

`timescale 1ns / 1ps

module tb_rtmr_top_wiring;

  import rtmr_pkg::*;

  localparam int         DIVISOR          = 8;
  localparam logic [7:0] TREG_LOG_DROPPED = 8'h0A;
  localparam logic [7:0] ENABLE_TB3_20G   = {2'b00, RATE_TB3_20G, CMD_ENABLE};
  localparam logic [7:0] STATUS_TRAINING  = {6'd0, STATE_TRAINING};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #4.0 ring_clk = !ring_clk;
  always #0.485 rx_clk = !rx_clk;

  // ---------------------------------------------------------------------------
  // Top under test, every lane idle
  // ---------------------------------------------------------------------------

  logic        p0_h0_rx_clk, p0_h1_rx_clk, p0_d0_rx_clk, p0_d1_rx_clk;
  logic        p0_h0_rx_rst_n, p0_h1_rx_rst_n, p0_d0_rx_rst_n, p0_d1_rx_rst_n;
  logic [19:0] p0_h0_rx_data, p0_h1_rx_data, p0_d0_rx_data, p0_d1_rx_data;
  logic        p0_h0_rx_valid, p0_h1_rx_valid, p0_d0_rx_valid, p0_d1_rx_valid;
  logic [19:0] p0_h0_tx_data, p0_h1_tx_data, p0_d0_tx_data, p0_d1_tx_data;
  logic        p0_h0_tx_valid, p0_h1_tx_valid, p0_d0_tx_valid, p0_d1_tx_valid;
  logic        p1_h0_rx_clk, p1_h1_rx_clk, p1_d0_rx_clk, p1_d1_rx_clk;
  logic        p1_h0_rx_rst_n, p1_h1_rx_rst_n, p1_d0_rx_rst_n, p1_d1_rx_rst_n;
  logic [19:0] p1_h0_rx_data, p1_h1_rx_data, p1_d0_rx_data, p1_d1_rx_data;
  logic        p1_h0_rx_valid, p1_h1_rx_valid, p1_d0_rx_valid, p1_d1_rx_valid;
  logic [19:0] p1_h0_tx_data, p1_h1_tx_data, p1_d0_tx_data, p1_d1_tx_data;
  logic        p1_h0_tx_valid, p1_h1_tx_valid, p1_d0_tx_valid, p1_d1_tx_valid;
  logic        p2_h0_rx_clk, p2_h1_rx_clk, p2_d0_rx_clk, p2_d1_rx_clk;
  logic        p2_h0_rx_rst_n, p2_h1_rx_rst_n, p2_d0_rx_rst_n, p2_d1_rx_rst_n;
  logic [19:0] p2_h0_rx_data, p2_h1_rx_data, p2_d0_rx_data, p2_d1_rx_data;
  logic        p2_h0_rx_valid, p2_h1_rx_valid, p2_d0_rx_valid, p2_d1_rx_valid;
  logic [19:0] p2_h0_tx_data, p2_h1_tx_data, p2_d0_tx_data, p2_d1_tx_data;
  logic        p2_h0_tx_valid, p2_h1_tx_valid, p2_d0_tx_valid, p2_d1_tx_valid;
  logic        p3_h0_rx_clk, p3_h1_rx_clk, p3_d0_rx_clk, p3_d1_rx_clk;
  logic        p3_h0_rx_rst_n, p3_h1_rx_rst_n, p3_d0_rx_rst_n, p3_d1_rx_rst_n;
  logic [19:0] p3_h0_rx_data, p3_h1_rx_data, p3_d0_rx_data, p3_d1_rx_data;
  logic        p3_h0_rx_valid, p3_h1_rx_valid, p3_d0_rx_valid, p3_d1_rx_valid;
  logic [19:0] p3_h0_tx_data, p3_h1_tx_data, p3_d0_tx_data, p3_d1_tx_data;
  logic        p3_h0_tx_valid, p3_h1_tx_valid, p3_d0_tx_valid, p3_d1_tx_valid;

  assign {p0_h0_rx_clk, p0_h1_rx_clk, p0_d0_rx_clk, p0_d1_rx_clk, p1_h0_rx_clk, p1_h1_rx_clk, p1_d0_rx_clk, p1_d1_rx_clk,
          p2_h0_rx_clk, p2_h1_rx_clk, p2_d0_rx_clk, p2_d1_rx_clk, p3_h0_rx_clk, p3_h1_rx_clk, p3_d0_rx_clk, p3_d1_rx_clk} = {16{rx_clk}};
  assign {p0_h0_rx_rst_n, p0_h1_rx_rst_n, p0_d0_rx_rst_n, p0_d1_rx_rst_n, p1_h0_rx_rst_n, p1_h1_rx_rst_n, p1_d0_rx_rst_n, p1_d1_rx_rst_n,
          p2_h0_rx_rst_n, p2_h1_rx_rst_n, p2_d0_rx_rst_n, p2_d1_rx_rst_n, p3_h0_rx_rst_n, p3_h1_rx_rst_n, p3_d0_rx_rst_n, p3_d1_rx_rst_n} = {16{lane_rst_n}};
  assign {p0_h0_rx_valid, p0_h1_rx_valid, p0_d0_rx_valid, p0_d1_rx_valid, p1_h0_rx_valid, p1_h1_rx_valid, p1_d0_rx_valid, p1_d1_rx_valid,
          p2_h0_rx_valid, p2_h1_rx_valid, p2_d0_rx_valid, p2_d1_rx_valid, p3_h0_rx_valid, p3_h1_rx_valid, p3_d0_rx_valid, p3_d1_rx_valid} = '0;
  assign {p0_h0_rx_data, p0_h1_rx_data, p0_d0_rx_data, p0_d1_rx_data, p1_h0_rx_data, p1_h1_rx_data, p1_d0_rx_data, p1_d1_rx_data,
          p2_h0_rx_data, p2_h1_rx_data, p2_d0_rx_data, p2_d1_rx_data, p3_h0_rx_data, p3_h1_rx_data, p3_d0_rx_data, p3_d1_rx_data} = '0;
  logic       p0_sbh_rx = 1'b1, p1_sbh_rx = 1'b1, p2_sbh_rx = 1'b1, p3_sbh_rx = 1'b1;
  logic       p0_sbd_rx = 1'b1, p1_sbd_rx = 1'b1, p2_sbd_rx = 1'b1, p3_sbd_rx = 1'b1;
  logic       p0_sbh_tx, p1_sbh_tx, p2_sbh_tx, p3_sbh_tx;
  logic       p0_sbd_tx, p1_sbd_tx, p2_sbd_tx, p3_sbd_tx;
  logic [7:0] ring_in_data = '0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;
  logic       scan_en = 1'b0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;

  rtmr_top u_dut (.*);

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
  // Register ring
  // ---------------------------------------------------------------------------

  logic [7:0] ring_bytes[$];

  always @(posedge ring_clk) begin
    if (ring_out_valid)
      ring_bytes.push_back(ring_out_data);
  end

  task automatic ring_access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] value, output logic [31:0] result, output logic [7:0] status);
    logic [7:0] frame[8] = '{hop, command, address, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
    foreach (frame[b]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[b];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int t = 0; t < 400 && ring_bytes.size() < 8; t++)
      @(posedge ring_clk);
    check(ring_bytes.size() == 8, "ring frame came back");
    if (ring_bytes.size() == 8) begin
      check(ring_bytes[0] == RING_HOP_DONE, $sformatf("hop %0d addressed a node", hop));
      result = {ring_bytes[6], ring_bytes[5], ring_bytes[4], ring_bytes[3]};
      status = ring_bytes[7];
    end
    ring_bytes.delete();
  endtask

  task automatic top_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    logic [7:0]  status;
    ring_access(8'd0, RING_CMD_WRITE, address, value, result, status);
    check(status == RING_OK, $sformatf("top write %02h status %02h", address, status));
  endtask

  task automatic top_read(input logic [7:0] address, output logic [31:0] result);
    logic [7:0] status;
    ring_access(8'd0, RING_CMD_READ, address, 32'd0, result, status);
    check(status == RING_OK, $sformatf("top read %02h status %02h", address, status));
  endtask

  // ---------------------------------------------------------------------------
  // Sideband of port 1
  // ---------------------------------------------------------------------------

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

  function automatic void build_frame(input logic [7:0] body[$], output logic [7:0] frame[$]);
    logic [15:0] crc = crc16(body);
    frame = {8'hA5};
    foreach (body[b])
      frame.push_back(body[b]);
    frame.push_back(crc[7:0]);
    frame.push_back(crc[15:8]);
  endfunction

  task automatic host_send(input logic [7:0] frame[$]);
    foreach (frame[b]) begin
      logic [9:0] bits = {1'b1, frame[b], 1'b0};
      for (int i = 0; i < 10; i++) begin
        p1_sbh_rx = bits[i];
        repeat (DIVISOR) @(posedge core_clk);
      end
    end
  endtask

  logic [7:0] host_bytes[$];
  logic [7:0] device_bytes[$];

  initial begin
    forever begin
      logic [7:0] value;
      @(negedge p1_sbh_tx);
      repeat (DIVISOR / 2) @(posedge core_clk);
      for (int i = 0; i < 8; i++) begin
        repeat (DIVISOR) @(posedge core_clk);
        value = {p1_sbh_tx, value[7:1]};
      end
      repeat (DIVISOR) @(posedge core_clk);
      host_bytes.push_back(value);
    end
  end

  initial begin
    forever begin
      logic [7:0] value;
      @(negedge p1_sbd_tx);
      repeat (DIVISOR / 2) @(posedge core_clk);
      for (int i = 0; i < 8; i++) begin
        repeat (DIVISOR) @(posedge core_clk);
        value = {p1_sbd_tx, value[7:1]};
      end
      repeat (DIVISOR) @(posedge core_clk);
      device_bytes.push_back(value);
    end
  end

  task automatic expect_frame(ref logic [7:0] line_bytes[$], input logic [7:0] body[$], input string what);
    logic [7:0] frame[$];
    build_frame(body, frame);
    for (int t = 0; t < 20000 && line_bytes.size() < frame.size(); t++)
      @(posedge core_clk);
    check(line_bytes.size() == frame.size(), $sformatf("%s: %0d bytes", what, line_bytes.size()));
    foreach (frame[b])
      if (b < line_bytes.size())
        check(line_bytes[b] == frame[b], $sformatf("%s: byte %0d is %02h, expected %02h", what, b, line_bytes[b], frame[b]));
    line_bytes.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [31:0] result;
  logic [7:0]  status;
  logic [7:0]  frame[$];
  logic [63:0] entry;
  int          found_local;
  int          found_state;
  logic [39:0] local_time;
  logic [39:0] state_time;

  initial begin
    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    #200;

    // Top registers over the ring
    top_read(TREG_ID, result);
    check(result == TOP_ID_VALUE, $sformatf("top ID %08h", result));
    top_read(TREG_SB_DIVISOR, result);
    check(result == 32'(SB_DIVISOR_DEFAULT), $sformatf("SB_DIVISOR reset value %0d", result));
    top_write(TREG_SB_DIVISOR, DIVISOR);
    top_write(TREG_SCRATCH, 32'hCAFE_F00D);
    top_read(TREG_SCRATCH, result);
    check(result == 32'hCAFE_F00D, "SCRATCH");
    ring_access(8'd0, RING_CMD_READ, 8'h0B, 32'd0, result, status);
    check(status == RING_ERR_ADDR, "unknown top address");

    // Register space through RS_ADDR and RS_DATA, seen by the port 1 engine
    top_write(TREG_RS_ADDR, 32'h0000_0047);
    top_write(TREG_RS_DATA, 32'h1234_5678);
    top_write(TREG_RS_ADDR, 32'h0000_0047);
    top_read(TREG_RS_DATA, result);
    check(result == 32'h1234_5678, "RS_DATA read back");
    build_frame({8'h00, SB_CMD_READ, 8'h07, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h07, 8'h04, 8'h78, 8'h56, 8'h34, 8'h12}, "port 1 reads word 0x47");

    // Partition registers on hops 1 to 4
    for (int hop = 1; hop <= 4; hop++) begin
      ring_access(8'(hop), RING_CMD_READ, PREG_ID, 32'd0, result, status);
      check(status == RING_OK && result == PORT_ID_VALUE, $sformatf("hop %0d partition ID %08h status %02h", hop, result, status));
    end

    // LINK_CONTROL on port 1 starts link training, which reports its new state
    build_frame({8'h00, SB_CMD_WRITE, 8'h30, 8'h04, ENABLE_TB3_20G, 8'h00, 8'h00, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h82, 8'h30, 8'h04, ENABLE_TB3_20G, 8'h00, 8'h00, 8'h00}, "link control");
    ring_access(8'd2, RING_CMD_READ, PREG_LINK_STATE, 32'd0, result, status);
    check(result[1:0] == STATE_TRAINING, $sformatf("port 1 link state %0d", result[1:0]));
    build_frame({8'h00, SB_CMD_READ, 8'h31, 8'h00}, frame);
    host_send(frame);
    expect_frame(host_bytes, {8'h00, 8'h81, 8'h31, 8'h04, STATUS_TRAINING, 8'h00, 8'h00, 8'h00}, "link status");

    // Relay from port 1's host side to its device side
    build_frame({8'h02, SB_CMD_READ, 8'h10, 8'h00}, frame);
    host_send(frame);
    expect_frame(device_bytes, {8'h01, SB_CMD_READ, 8'h10, 8'h00}, "relay down");

    // Event log holds the sideband and link events in time order
    top_read(TREG_LOG_COUNT, result);
    check(result >= 4, $sformatf("LOG_COUNT %0d", result));
    found_local = -1;
    found_state = -1;
    for (int k = 0; k < int'(result); k++) begin
      logic [31:0] low;
      logic [31:0] high;
      top_write(TREG_LOG_RADDR, k);
      top_read(TREG_LOG_RDATA_LO, low);
      top_read(TREG_LOG_RDATA_HI, high);
      entry = {high, low};
      if (entry[23:20] == 4'd5 && entry[19:12] == EV_SB_LOCAL && entry[7:0] == 8'h30 && found_local < 0) begin
        found_local = k;
        local_time  = entry[63:24];
      end
      if (entry[23:20] == 4'd1 && entry[19:12] == EV_STATE && entry[1:0] == STATE_TRAINING && found_state < 0) begin
        found_state = k;
        state_time  = entry[63:24];
      end
    end
    check(found_local >= 0, "sideband event of port 1 logged");
    check(found_state >= 0, "link state event of port 1 logged");
    check(found_state > found_local && state_time > local_time, "link event after the sideband event");
    top_read(TREG_TIMESTAMP, result);
    check(result > state_time[31:0], "TIMESTAMP runs");
    top_read(TREG_LOG_DROPPED, result);
    check(result == 0, "no dropped events");

    check(scan_out[38:36] == 3'b000, "top chains tied low");

    $display("tb_rtmr_top_wiring: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_rtmr_top_wiring FAILED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_rtmr_top_wiring: timeout");
  end

endmodule
