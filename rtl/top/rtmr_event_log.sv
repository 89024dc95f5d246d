// =============================================================================
// rtmr_event_log.sv - timestamped event log of links and sideband
// =============================================================================

module rtmr_event_log
  import rtmr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Sources 0 to 3 are the port links, 4 to 7 the sideband engines
  input  logic [7:0]       source_valid,
  input  logic [7:0][7:0]  source_code,
  input  logic [7:0][11:0] source_data,

  // Readback
  input  logic             read_request,
  input  logic [7:0]       read_address,
  output logic             read_done,
  output logic [63:0]      read_data,

  output logic [15:0]      log_count,
  output logic [15:0]      log_dropped,
  output logic [39:0]      timestamp
);

  localparam int SOURCES = 8;

  // ---------------------------------------------------------------------------
  // Timestamp
  // ---------------------------------------------------------------------------

  // Queued events keep only the low six bits of their timestamp. An event is
  // written at most about 40 cycles after it arrives, so the high part is
  // either the present one or the one before the last carry.
  logic [5:0]  now_low_q;
  logic [33:0] now_high_q;
  logic [33:0] previous_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_low_q       <= '0;
      now_high_q      <= '0;
      previous_high_q <= '0;
    end else begin
      now_low_q <= now_low_q + 6'd1;
      if (now_low_q == 6'h3F) begin
        now_high_q      <= now_high_q + 34'd1;
        previous_high_q <= now_high_q;
      end
    end
  end

  assign timestamp = {now_high_q, now_low_q};

  // ---------------------------------------------------------------------------
  // Source queues
  // ---------------------------------------------------------------------------

  logic [SOURCES-1:0]       full;
  logic [SOURCES-1:0]       pop;
  logic [SOURCES-1:0][2:0]  count;
  logic [SOURCES-1:0][5:0]  head_tag;
  logic [SOURCES-1:0][7:0]  head_code;
  logic [SOURCES-1:0][11:0] head_data;
  logic [SOURCES-1:0][5:0]  next_tag;

  for (genvar s = 0; s < 4; s++) begin : g_link_queue
    logic [25:0] head;
    logic [25:0] next;

    rtmr_event_queue #(
      .WIDTH (26)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (source_valid[s]),
      .push_data ({now_low_q, source_code[s], source_data[s]}),
      .pop       (pop[s]),
      .count     (count[s]),
      .head_data (head),
      .next_data (next),
      .full      (full[s])
    );

    assign head_tag[s]  = head[25:20];
    assign head_code[s] = head[19:12];
    assign head_data[s] = head[11:0];
    assign next_tag[s]  = next[25:20];
  end

  // Sideband codes are EV_SB_LOCAL to EV_SB_DROP, so only their low two bits are kept
  for (genvar s = 4; s < SOURCES; s++) begin : g_sideband_queue
    logic [19:0] head;
    logic [19:0] next;

    rtmr_event_queue #(
      .WIDTH (20)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (source_valid[s]),
      .push_data ({now_low_q, source_code[s][1:0], source_data[s]}),
      .pop       (pop[s]),
      .count     (count[s]),
      .head_data (head),
      .next_data (next),
      .full      (full[s])
    );

    assign head_tag[s]  = head[19:14];
    assign head_code[s] = EV_SB_LOCAL | {6'd0, head[13:12]};
    assign head_data[s] = head[11:0];
    assign next_tag[s]  = next[19:14];
  end

  // ---------------------------------------------------------------------------
  // Oldest pending event
  // ---------------------------------------------------------------------------

  // The search runs one cycle ahead of the pop. The head already chosen is left
  // out, so a queue offers its second entry, and the pop stays off the long path.
  logic                    select_valid_q;
  logic [2:0]              select_source_q;
  logic [SOURCES-1:0]      candidate_valid;
  logic [SOURCES-1:0][5:0] age;
  logic [3:0]              pair_valid;
  logic [3:0][5:0]         pair_age;
  logic [3:0][2:0]         pair_source;
  logic [1:0]              quad_valid;
  logic [1:0][5:0]         quad_age;
  logic [1:0][2:0]         quad_source;
  logic                    oldest_valid;
  logic [2:0]              oldest_source;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (select_valid_q && (select_source_q == 3'(s))) begin
        candidate_valid[s] = (count[s] > 3'd1);
        age[s]             = now_low_q - next_tag[s];
      end else begin
        candidate_valid[s] = (count[s] != 3'd0);
        age[s]             = now_low_q - head_tag[s];
      end
    end
  end

  // Equal ages arrived in one cycle, so the lower source goes first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_valid[p] = candidate_valid[2*p] || candidate_valid[2*p + 1];
      if (candidate_valid[2*p] && (!candidate_valid[2*p + 1] || (age[2*p] >= age[2*p + 1]))) begin
        pair_age[p]    = age[2*p];
        pair_source[p] = 3'(2*p);
      end else begin
        pair_age[p]    = age[2*p + 1];
        pair_source[p] = 3'(2*p + 1);
      end
    end

    for (int q = 0; q < 2; q++) begin
      quad_valid[q] = pair_valid[2*q] || pair_valid[2*q + 1];
      if (pair_valid[2*q] && (!pair_valid[2*q + 1] || (pair_age[2*q] >= pair_age[2*q + 1]))) begin
        quad_age[q]    = pair_age[2*q];
        quad_source[q] = pair_source[2*q];
      end else begin
        quad_age[q]    = pair_age[2*q + 1];
        quad_source[q] = pair_source[2*q + 1];
      end
    end

    oldest_valid = quad_valid[0] || quad_valid[1];
    if (quad_valid[0] && (!quad_valid[1] || (quad_age[0] >= quad_age[1])))
      oldest_source = quad_source[0];
    else
      oldest_source = quad_source[1];
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic        write_valid_q;
  logic [2:0]  write_source_q;
  logic [7:0]  write_code_q;
  logic [11:0] write_data_q;
  logic [5:0]  write_tag_q;
  logic        write_now;
  logic        move;
  logic [15:0] count_q;
  logic [15:0] dropped_q;
  logic [3:0]  drop_total;
  logic [33:0] write_high;

  // A readback takes the SRAM first and holds the pending write for a cycle
  assign write_now = write_valid_q && !read_request;
  assign move      = select_valid_q && (!write_valid_q || write_now);

  always_comb begin
    pop = '0;
    if (move)
      pop[select_source_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      write_valid_q  <= 1'b0;
    end else begin
      if (move || !select_valid_q)
        select_valid_q <= oldest_valid;
      if (move)
        write_valid_q <= 1'b1;
      else if (write_now)
        write_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move || !select_valid_q)
      select_source_q <= oldest_source;
    if (move) begin
      write_source_q <= select_source_q;
      write_code_q   <= head_code[select_source_q];
      write_data_q   <= head_data[select_source_q];
      write_tag_q    <= head_tag[select_source_q];
    end
  end

  assign write_high = (write_tag_q <= now_low_q) ? now_high_q : previous_high_q;

  // Counters
  always_comb begin
    drop_total = '0;
    for (int s = 0; s < SOURCES; s++)
      drop_total = drop_total + 4'(source_valid[s] && full[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q   <= '0;
      dropped_q <= '0;
      read_done <= 1'b0;
    end else begin
      dropped_q <= dropped_q + 16'(drop_total);
      read_done <= read_request;
      if (write_now)
        count_q <= count_q + 16'd1;
    end
  end

  assign log_count   = count_q;
  assign log_dropped = dropped_q;

  // The checks start once the reset has been seen on two edges in a row. A run
  // from a random state can show a random synchronizer output on the first two
  // edges, and the logic behind it is settled only after a real reset. Only
  // the assertions read these flags, so synthesis removes them.
  logic reset_seen_q   = 1'b0;
  logic checks_armed_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen_q <= !rst_n;
    if (!rst_n && reset_seen_q)
      checks_armed_q <= 1'b1;
  end

  // The age bound that the timestamp rebuild relies on
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q && write_valid_q) begin
      assert (6'(now_low_q - write_tag_q) < 6'd56)
        else $error("rtmr_event_log: event waited too long for its timestamp");
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------

  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;

  assign sram_address    = read_request ? read_address : count_q[7:0];
  assign sram_write_data = {write_high, write_tag_q, 1'b0, write_source_q, write_code_q, write_data_q};

  // The macro holds its read data until the next read, so it serves as LOG_RDATA
  rtmr_eventlog_ram u_ram (
    .clk        (clk),
    .enable     (read_request || write_valid_q),
    .write      (!read_request),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

endmodule
