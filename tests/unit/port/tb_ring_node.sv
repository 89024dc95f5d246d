// =============================================================================
// tb_ring_node.sv - ring nodes, register map and reset crossings
// =============================================================================

module tb_ring_node;

  import rtmr_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] core_rst_n = 2'b00;

  always #470 core_clk = !core_clk;
  always #4000 ring_clk = !ring_clk;

  // ---------------------------------------------------------------------------
  // Two nodes in series, each with its own core reset
  // ---------------------------------------------------------------------------

  logic [7:0]       ring_in_data;
  logic             ring_in_valid;
  logic [2:0][7:0]  ring_data;
  logic [2:0]       ring_valid;
  logic [1:0]       link_state;
  logic [1:0]       link_rate;
  logic [1:0]       link_prbs_pattern;
  logic [3:0]       lane_locked;
  logic [3:0]       lane_paired;
  logic [3:0][6:0]  lane_fill;
  logic [3:0][7:0]  lane_skip_count;
  logic [3:0]       lane_overflow_event;
  logic [3:0]       lane_underrun_event;
  logic [3:0]       lane_os_pass;
  logic [3:0][1:0]  lane_os_pass_action;
  logic [3:0][31:0] lane_prbs_errors;
  logic [1:0]       lane_align_enable;
  logic [1:0][5:0]  eb_low;
  logic [1:0][5:0]  eb_high;
  logic [1:0][5:0]  eb_start;
  logic [1:0][3:0]  lane_prbs_clear;

  assign ring_data[0]  = ring_in_data;
  assign ring_valid[0] = ring_in_valid;

  for (genvar node = 0; node < 2; node++) begin : g_node
    rtmr_ring_node u_node (
      .ring_clk            (ring_clk),
      .ring_rst_n          (ring_rst_n),
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n[node]),
      .ring_in_data        (ring_data[node]),
      .ring_in_valid       (ring_valid[node]),
      .ring_out_data       (ring_data[node + 1]),
      .ring_out_valid      (ring_valid[node + 1]),
      .lane_align_enable   (lane_align_enable[node]),
      .eb_low              (eb_low[node]),
      .eb_high             (eb_high[node]),
      .eb_start            (eb_start[node]),
      .link_state          (link_state),
      .link_rate           (link_rate),
      .link_prbs_pattern   (link_prbs_pattern),
      .lane_locked         (lane_locked),
      .lane_paired         (lane_paired),
      .lane_fill           (lane_fill),
      .lane_skip_count     (lane_skip_count),
      .lane_overflow_event (lane_overflow_event),
      .lane_underrun_event (lane_underrun_event),
      .lane_os_pass        (lane_os_pass),
      .lane_os_pass_action (lane_os_pass_action),
      .lane_prbs_errors    (lane_prbs_errors),
      .lane_prbs_clear     (lane_prbs_clear[node])
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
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

  // ---------------------------------------------------------------------------
  // Register accesses seen on the core side of node 0
  // ---------------------------------------------------------------------------

  logic [31:0] access_log [$];
  int unsigned prbs_clear_count [4];

  always @(posedge core_clk) begin
    if (g_node[0].u_node.reg_request) begin
      access_log.push_back(g_node[0].u_node.reg_write_data);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_prbs_clear[0][lane]) begin
        prbs_clear_count[lane]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames out of the last node
  // ---------------------------------------------------------------------------

  typedef logic [7:0][7:0] frame_t;

  frame_t      received [$];
  frame_t      assembling;
  int unsigned assembled;
  int unsigned gap_errors;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      assembled = 0;
    end else if (ring_valid[2]) begin
      assembling[assembled] = ring_data[2];
      assembled++;
      if (assembled == 8) begin
        received.push_back(assembling);
        assembled = 0;
      end
    end else if (assembled != 0) begin
      gap_errors++;
      assembled = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame driver
  // ---------------------------------------------------------------------------

  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                            input logic [31:0] data, input int gap = 0);
    frame_t frame;
    frame = {8'h00, data, address, command, hop};
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_data  = frame[index];
      ring_in_valid = 1'b1;
      if (gap != 0 && index != 7) begin
        repeat (gap) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_frame(output frame_t frame, output bit timed_out);
    timed_out = 1'b0;
    for (int cycle = 0; cycle < 100 && received.size() == 0; cycle++) begin
      @(posedge ring_clk);
    end
    if (received.size() == 0) begin
      timed_out = 1'b1;
    end else begin
      frame = received.pop_front();
    end
  endtask

  logic [31:0] next_tag = 32'h5C00_0000;

  function automatic logic [31:0] new_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic int log_count(input logic [31:0] tag);
    int count = 0;
    foreach (access_log[index]) begin
      if (access_log[index] == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every logged access must come from a frame that was sent, in order, once
  logic [31:0] sent_tags [$];

  task automatic access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                        input logic [31:0] data, output logic [7:0] status, output logic [31:0] result);
    frame_t frame;
    bit     timed_out;
    send_frame(hop, command, address, data);
    wait_frame(frame, timed_out);
    if (timed_out) begin
      status = 8'hEE;
      result = '0;
    end else begin
      status = frame[7];
      result = {frame[6], frame[5], frame[4], frame[3]};
      check(frame[0] == ((hop < 2 || hop == 8'hFF) ? 8'hFF : hop - 8'd2), $sformatf("hop byte %02x for hop %02x", frame[0], hop));
    end
  endtask

  task automatic expect_read(input logic [7:0] hop, input logic [7:0] address, input logic [31:0] expected,
                             input string what);
    logic [7:0]  status;
    logic [31:0] result;
    logic [31:0] tag;
    tag = new_tag();
    if (hop == 8'h00) begin
      sent_tags.push_back(tag);
    end
    access(hop, RING_CMD_READ, address, tag, status, result);
    check(status == RING_OK && result == expected,
          $sformatf("%s: status %02x data %08x, expected %08x", what, status, result, expected));
  endtask

  task automatic expect_write(input logic [7:0] hop, input logic [7:0] address, input logic [31:0] data,
                              input string what);
    logic [7:0]  status;
    logic [31:0] result;
    access(hop, RING_CMD_WRITE, address, data, status, result);
    check(status == RING_OK && result == data, $sformatf("%s: status %02x data %08x", what, status, result));
  endtask

  task automatic expect_status(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                               input logic [7:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] result;
    access(hop, command, address, 32'h1234_5678, status, result);
    check(status == expected, $sformatf("%s: status %02x, expected %02x", what, status, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Reset helpers
  // ---------------------------------------------------------------------------

  localparam int MIN_RESET_PS = 64000;

  task automatic check_log(input string what);
    int position = 0;
    bit ordered = 1'b1;
    foreach (access_log[index]) begin
      while (position < sent_tags.size() && sent_tags[position] != access_log[index]) begin
        position++;
      end
      if (position == sent_tags.size()) begin
        ordered = 1'b0;
        $display("  unexpected access with data %08x", access_log[index]);
      end else begin
        position++;
      end
    end
    check(ordered, $sformatf("%s: no replayed or phantom access", what));
  endtask

  task automatic tagged_write(output logic [31:0] tag, output logic [7:0] status);
    logic [31:0] result;
    tag = new_tag();
    sent_tags.push_back(tag);
    access(8'h00, RING_CMD_WRITE, PREG_SCRATCH, tag, status, result);
  endtask

  // One reset of the given kind in the middle of a write, at an offset in
  // core_clk cycles from the first byte, after the given number of accesses
  task automatic reset_case(input bit ring_kind, input int accesses, input int offset);
    logic [31:0] tag;
    logic [31:0] write_tag;
    logic [31:0] last_tag;
    logic [7:0]  status;
    logic [31:0] result;
    frame_t      frame;
    bit          timed_out;
    int          release_edges;
    string       what;

    what = $sformatf("%s reset after %0d accesses at offset %0d", ring_kind ? "ring" : "core", accesses, offset);
    last_tag = 32'h0;
    for (int index = 0; index < accesses; index++) begin
      tagged_write(tag, status);
      check(status == RING_OK, $sformatf("%s: write before reset", what));
      last_tag = tag;
    end

    write_tag = new_tag();
    sent_tags.push_back(write_tag);
    fork
      send_frame(8'h00, RING_CMD_WRITE, PREG_SCRATCH, write_tag);
      begin
        repeat (offset) @(posedge core_clk);
        #100;
        if (ring_kind) begin
          ring_rst_n = 1'b0;
        end else begin
          core_rst_n[0] = 1'b0;
        end
        #(MIN_RESET_PS);
        if (ring_kind) begin
          ring_rst_n = 1'b1;
        end else begin
          core_rst_n[0] = 1'b1;
        end
      end
    join
    wait (ring_rst_n && core_rst_n[0]);

    // First cycle after release: the byte path for a ring reset, the handshake
    // for a core reset. Both must come exactly three ring_clk edges after the pin.
    release_edges = 0;
    while (!(ring_kind ? g_node[0].u_node.u_ring_hop.ring_byte_rst_n
                       : g_node[0].u_node.u_ring_hop.ring_handshake_rst_n)) begin
      @(posedge ring_clk);
      #1;
      release_edges++;
    end
    check(release_edges == 3, $sformatf("%s: released after %0d edges", what, release_edges));

    // The write caught by the reset either happened once or not at all
    if (ring_kind) begin
      received.delete();
      check(log_count(write_tag) <= 1, $sformatf("%s: write executed at most once", what));
    end else begin
      wait_frame(frame, timed_out);
      check(!timed_out, $sformatf("%s: frame kept moving through a core reset", what));
      if (!timed_out) begin
        check(frame[7] == RING_OK || frame[7] == RING_ERR_RESET, $sformatf("%s: status %02x", what, frame[7]));
        if (frame[7] == RING_OK) begin
          check(log_count(write_tag) == 1, $sformatf("%s: acknowledged write executed once", what));
        end else begin
          check(log_count(write_tag) <= 1, $sformatf("%s: failed write executed at most once", what));
        end
      end
    end

    // Access in the first cycle after release
    tag = new_tag();
    sent_tags.push_back(tag);
    access(8'h00, RING_CMD_WRITE, PREG_SCRATCH, tag, status, result);
    check(status == RING_OK && log_count(tag) == 1, $sformatf("%s: first access after release, status %02x", what, status));
    expect_read(8'h00, PREG_SCRATCH, tag, $sformatf("%s: scratch after release", what));
    check(log_count(write_tag) <= 1 && log_count(tag) == 1, $sformatf("%s: no replay after release", what));
    check_log(what);
    if (ring_kind && log_count(write_tag) == 0 && accesses != 0) begin
      check(access_log.size() >= 2, $sformatf("%s: log", what));
    end
  endtask

  // A frame of node 0 loaded in the first ring cycle after its handshake reset ends
  logic        handshake_released_q;
  logic [31:0] first_cycle_tag;
  int unsigned first_cycle_loads;

  always @(posedge ring_clk) begin
    if (g_node[0].u_node.u_ring_hop.hold_load && g_node[0].u_node.u_ring_hop.arriving_here &&
        g_node[0].u_node.u_ring_hop.ring_handshake_rst_n && !handshake_released_q) begin
      first_cycle_tag = {g_node[0].u_node.u_ring_hop.receive_byte_q[6], g_node[0].u_node.u_ring_hop.receive_byte_q[5],
                         g_node[0].u_node.u_ring_hop.receive_byte_q[4], g_node[0].u_node.u_ring_hop.receive_byte_q[3]};
      first_cycle_loads++;
    end
    handshake_released_q = g_node[0].u_node.u_ring_hop.ring_handshake_rst_n;
  end

  // A write whose last byte arrives around the end of a core reset, k ring
  // cycles after the reset was asserted: ERR_RESET without an access, or OK
  // with exactly one access
  task automatic core_release_case(input int lead);
    logic [31:0] tag;
    frame_t      frame;
    bit          timed_out;
    string       what;

    what = $sformatf("write %0d ring cycles into a core reset", lead);
    tag  = new_tag();
    sent_tags.push_back(tag);
    @(negedge ring_clk);
    core_rst_n[0] = 1'b0;
    fork
      begin
        #(MIN_RESET_PS);
        core_rst_n[0] = 1'b1;
      end
      begin
        repeat (lead) @(negedge ring_clk);
        send_frame(8'h00, RING_CMD_WRITE, PREG_SCRATCH, tag);
      end
    join
    wait_frame(frame, timed_out);
    check(!timed_out, $sformatf("%s: answered", what));
    if (!timed_out) begin
      check((frame[7] == RING_ERR_RESET && log_count(tag) == 0) || (frame[7] == RING_OK && log_count(tag) == 1),
            $sformatf("%s: status %02x with %0d accesses", what, frame[7], log_count(tag)));
      if (tag == first_cycle_tag) begin
        check(frame[7] == RING_OK, $sformatf("%s: first cycle after release answered OK", what));
      end
    end
    expect_read(8'h00, PREG_SCRATCH, (frame[7] == RING_OK) ? tag : 32'h0, $sformatf("%s: scratch", what));
    check_log(what);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  logic [7:0]  status;
  logic [31:0] result;

  initial begin
    ring_in_data        = '0;
    ring_in_valid       = 1'b0;
    link_state          = STATE_ACTIVE;
    link_rate           = RATE_GEN3_20G;
    link_prbs_pattern   = PRBS31;
    lane_locked         = 4'b1011;
    lane_paired         = 4'b0011;
    lane_fill           = {7'd64, 7'd33, 7'd0, 7'd21};
    lane_skip_count     = {8'hFF, 8'h02, 8'h10, 8'h07};
    lane_overflow_event = '0;
    lane_underrun_event = '0;
    lane_os_pass        = '0;
    lane_os_pass_action = '0;
    lane_prbs_errors    = {32'hFFFF_FFFF, 32'h0000_0003, 32'h0, 32'h8000_0001};

    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 2'b11;
    repeat (6) @(posedge ring_clk);

    // Identity, defaults and hop counting
    expect_read(8'h00, PREG_ID, PORT_ID_VALUE, "node 0 ID");
    expect_read(8'h01, PREG_ID, PORT_ID_VALUE, "node 1 ID");
    expect_read(8'h00, PREG_CONTROL, 32'h1, "CONTROL default");
    expect_read(8'h00, PREG_EB_THRESH, 32'h0020_2818, "EB_THRESH default");
    expect_read(8'h00, PREG_SCRATCH, 32'h0, "SCRATCH default");
    access(8'h02, RING_CMD_READ, PREG_ID, 32'hCAFE_F00D, status, result);
    check(status == 8'h00 && result == 32'hCAFE_F00D, "frame past both nodes unchanged");
    access(8'hFF, RING_CMD_WRITE, PREG_SCRATCH, 32'h1111_2222, status, result);
    check(status == 8'h00 && result == 32'h1111_2222, "answered frame unchanged");
    expect_read(8'h00, PREG_SCRATCH, 32'h0, "answered frame made no access");

    // Read and write registers
    expect_write(8'h00, PREG_SCRATCH, 32'hDEAD_BEEF, "write SCRATCH");
    expect_read(8'h00, PREG_SCRATCH, 32'hDEAD_BEEF, "read SCRATCH");
    expect_read(8'h01, PREG_SCRATCH, 32'h0, "node 1 SCRATCH untouched");
    expect_write(8'h00, PREG_CONTROL, 32'hFFFF_FFFE, "write CONTROL");
    check(lane_align_enable == 2'b10, "lane align enable output");
    expect_read(8'h00, PREG_CONTROL, 32'h0, "read CONTROL");
    expect_write(8'h01, PREG_EB_THRESH, 32'h0011_2233, "write EB_THRESH");
    check(eb_low[1] == 6'h33 && eb_high[1] == 6'h22 && eb_start[1] == 6'h11, "threshold outputs");
    expect_read(8'h01, PREG_EB_THRESH, 32'h0011_2233, "read EB_THRESH");
    expect_read(8'h00, PREG_LINK_STATE, 32'h0000_0026, "LINK_STATE");
    expect_write(8'h00, PREG_ID, 32'h0, "write to ID ignored");
    expect_read(8'h00, PREG_ID, PORT_ID_VALUE, "ID read only");

    // Lane status, with the reserved byte reading 0
    expect_read(8'h00, PREG_LANE_STATUS + 0, 32'h0007_1513, "LANE_STATUS 0");
    expect_read(8'h00, PREG_LANE_STATUS + 1, 32'h0010_0013, "LANE_STATUS 1");
    expect_read(8'h00, PREG_LANE_STATUS + 2, 32'h0002_2102, "LANE_STATUS 2");
    expect_read(8'h00, PREG_LANE_STATUS + 3, 32'h00FF_4003, "LANE_STATUS 3");

    // Sticky bits set by pulses and cleared by writing ones
    @(negedge core_clk);
    lane_overflow_event = 4'b0101;
    lane_underrun_event = 4'b0100;
    @(negedge core_clk);
    lane_overflow_event <= '0;
    lane_underrun_event <= '0;
    expect_read(8'h00, PREG_LANE_STATUS + 0, 32'h0007_1517, "overflow sticky on lane 0");
    expect_read(8'h00, PREG_LANE_STATUS + 2, 32'h0002_210E, "both sticky on lane 2");
    expect_write(8'h00, PREG_LANE_STATUS + 2, 32'h0000_0008, "clear underrun lane 2");
    expect_read(8'h00, PREG_LANE_STATUS + 2, 32'h0002_2106, "underrun cleared, overflow kept");
    expect_write(8'h00, PREG_LANE_STATUS + 2, 32'hFFFF_FFFF, "clear all lane 2");
    expect_read(8'h00, PREG_LANE_STATUS + 2, 32'h0002_2102, "lane 2 clear");
    expect_read(8'h00, PREG_LANE_STATUS + 0, 32'h0007_1517, "lane 0 still sticky");

    // PRBS errors read through, a write pulses the clear of that lane only
    expect_read(8'h00, PREG_PRBS_ERRORS + 3, 32'hFFFF_FFFF, "PRBS_ERRORS 3");
    expect_read(8'h00, PREG_PRBS_ERRORS + 0, 32'h8000_0001, "PRBS_ERRORS 0");
    expect_write(8'h00, PREG_PRBS_ERRORS + 1, 32'h0, "clear PRBS_ERRORS 1");
    check(prbs_clear_count[1] == 1 && prbs_clear_count[0] == 0 && prbs_clear_count[2] == 0 &&
          prbs_clear_count[3] == 0, "one clear pulse on lane 1");

    // SKIP counters count passes by action, saturate and clear on write
    for (int pass = 0; pass < 5; pass++) begin
      @(negedge core_clk);
      lane_os_pass        = 4'b1111;
      lane_os_pass_action = {ADJUST_REMOVE, ADJUST_NONE, ADJUST_REMOVE, ADJUST_INSERT};
    end
    @(negedge core_clk);
    lane_os_pass = '0;
    expect_read(8'h00, PREG_SKIP_COUNT + 0, 32'h0000_0005, "SKIP_COUNT 0 insertions");
    expect_read(8'h00, PREG_SKIP_COUNT + 1, 32'h0005_0000, "SKIP_COUNT 1 removals");
    expect_read(8'h00, PREG_SKIP_COUNT + 2, 32'h0000_0000, "SKIP_COUNT 2 no action");
    lane_os_pass_action = {ADJUST_REMOVE, ADJUST_NONE, ADJUST_NONE, ADJUST_NONE};
    for (int pass = 0; pass < 65540; pass++) begin
      @(negedge core_clk);
      lane_os_pass = 4'b1000;
    end
    @(negedge core_clk);
    lane_os_pass = '0;
    expect_read(8'h00, PREG_SKIP_COUNT + 3, 32'hFFFF_0000, "SKIP_COUNT 3 saturated");
    expect_write(8'h00, PREG_SKIP_COUNT + 3, 32'h0, "clear SKIP_COUNT 3");
    expect_read(8'h00, PREG_SKIP_COUNT + 3, 32'h0, "SKIP_COUNT 3 cleared");
    expect_read(8'h00, PREG_SKIP_COUNT + 0, 32'h0000_0005, "SKIP_COUNT 0 kept");

    // Errors
    expect_status(8'h00, RING_CMD_READ, 8'h11, RING_ERR_ADDR, "read of 0x11");
    expect_status(8'h00, RING_CMD_WRITE, 8'h80, RING_ERR_ADDR, "write of 0x80");
    expect_status(8'h01, RING_CMD_READ, 8'hFF, RING_ERR_ADDR, "read of 0xFF on node 1");
    expect_status(8'h00, 8'h03, PREG_SCRATCH, RING_ERR_ADDR, "unknown command");
    expect_read(8'h00, PREG_SCRATCH, 32'hDEAD_BEEF, "unknown command made no access");

    // Bytes with gaps, then frames back to back
    send_frame(8'h00, RING_CMD_WRITE, PREG_SCRATCH, 32'h0BAD_CAFE, 3);
    begin
      frame_t frame;
      bit     timed_out;
      wait_frame(frame, timed_out);
      check(!timed_out && frame[7] == RING_OK, "frame with gaps");
    end
    expect_read(8'h00, PREG_SCRATCH, 32'h0BAD_CAFE, "write with gaps");
    received.delete();
    for (int index = 0; index < 24; index++) begin
      send_frame(8'(index % 3), (index % 2) ? RING_CMD_WRITE : RING_CMD_READ,
                 (index % 2) ? PREG_SCRATCH : PREG_ID, 32'h7700_0000 + index);
    end
    repeat (60) @(posedge ring_clk);
    check(received.size() == 24, $sformatf("back-to-back frames: %0d of 24 out", received.size()));
    for (int index = 0; index < 24 && received.size() != 0; index++) begin
      frame_t frame;
      frame = received.pop_front();
      if (index % 3 == 2) begin
        check(frame[0] == 8'h00 && frame[7] == 8'h00, $sformatf("back-to-back frame %0d passed", index));
      end else begin
        check(frame[0] == 8'hFF && frame[7] == RING_OK, $sformatf("back-to-back frame %0d answered", index));
      end
    end
    check(gap_errors == 0, "every output frame is eight consecutive bytes");

    // Core reset of node 0 alone: it answers ERR_RESET, node 1 still works
    core_rst_n[0] = 1'b0;
    repeat (2) @(posedge ring_clk);
    expect_status(8'h00, RING_CMD_WRITE, PREG_SCRATCH, RING_ERR_RESET, "node 0 in core reset");
    expect_read(8'h01, PREG_ID, PORT_ID_VALUE, "node 1 during node 0 core reset");
    core_rst_n[0] = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_read(8'h00, PREG_SCRATCH, 32'h0, "core reset cleared SCRATCH");
    expect_read(8'h00, PREG_CONTROL, 32'h1, "core reset restored CONTROL");

    // Ring reset keeps the registers
    expect_write(8'h00, PREG_SCRATCH, 32'h600D_0001, "write before ring reset");
    ring_rst_n = 1'b0;
    #(MIN_RESET_PS);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_read(8'h00, PREG_SCRATCH, 32'h600D_0001, "ring reset kept SCRATCH");

    // Each reset alone across every phase of a write, after odd and even counts
    access_log.delete();
    sent_tags.delete();
    for (int kind = 0; kind < 2; kind++) begin
      for (int accesses = 1; accesses <= 2; accesses++) begin
        for (int offset = 0; offset < 150; offset += 3) begin
          reset_case(kind == 1, accesses, offset);
        end
      end
    end

    // Accesses that meet the end of a core reset
    first_cycle_loads = 0;
    for (int lead = 0; lead < 12; lead++) begin
      core_release_case(lead);
    end
    check(first_cycle_loads == 1, $sformatf("%0d writes loaded in the first cycle after release", first_cycle_loads));

    // Both resets together
    core_rst_n = 2'b00;
    ring_rst_n = 1'b0;
    #(MIN_RESET_PS);
    core_rst_n = 2'b11;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_read(8'h00, PREG_SCRATCH, 32'h0, "both resets cleared SCRATCH");
    expect_read(8'h01, PREG_ID, PORT_ID_VALUE, "node 1 after both resets");

    $display("%0d checks, %0d failures, %0d logged accesses", checks, failures, access_log.size());
    if (failures == 0) begin
      $display("PASS tb_ring_node");
    end else begin
      $display("FAIL tb_ring_node");
    end
    $finish;
  end

endmodule
