// =============================================================================
// rtmr_lane.sv - one lane datapath, receive pins to transmit pins
// =============================================================================

module rtmr_lane
  import rtmr_pkg::*;
#(
  parameter int TX_REALIGN_DEPTH = 4
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  input  logic        rx_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  slot_ahead,
  input  logic [1:0]  rate,
  input  logic [1:0]  tx_source,
  input  logic        tx_enable,
  input  logic        compliance,
  input  logic        compliance_restart,
  input  logic [1:0]  prbs_pattern,
  input  logic [5:0]  eb_start,
  input  logic [1:0]  adjust,
  input  logic        adjust_arm,
  input  logic        prbs_clear,
  input  logic        lane_second,
  input  logic        partner_running,
  input  logic [6:0]  partner_fill,
  input  logic [6:0]  partner_symbol,
  input  logic [6:0]  partner_tx_head,
  input  logic [3:0]  partner_tx_head_dibit,
  input  logic        partner_steady,
  input  logic        withhold_removal,
  input  logic        insert_instead,
  input  logic        min_count_clear,
  output logic [19:0] tx_data,
  output logic        tx_valid,
  output logic        lane_reset,
  output logic        locked,
  output logic        read_running,
  output logic [6:0]  fill,
  output logic        os_pass,
  output logic [1:0]  os_pass_action,
  output logic        ts1_event,
  output logic        ts2_event,
  output logic        slos_event,
  output logic [7:0]  skip_count,
  output logic        overflow_event,
  output logic        underrun_event,
  output logic [31:0] prbs_errors,
  output logic [6:0]  symbol,
  output logic [6:0]  tx_head,
  output logic [3:0]  tx_head_dibit,
  output logic        steady,
  output logic        minimum,
  output logic        armed_remove,
  output logic        min_count
);

  logic        rx_lane_rst_n;
  logic        lane_rst_n;
  logic        core_only_rst_n;

  logic        slot_now_q;
  logic        framing_132_q;
  logic [1:0]  prbs_pattern_q;
  logic [1:0]  compliance_q;
  logic        prbs_seed;
  logic        prbs_seed_q;
  logic        read_compliance;
  logic        read_enable;

  logic [5:0]  read_pointer_gray;
  logic [6:0]  write_pointer_gray;
  logic        ram_wen;
  logic [4:0]  ram_waddr;
  logic [45:0] ram_wdata;
  logic        ram_ren;
  logic [4:0]  ram_raddr;
  logic [45:0] ram_rdata;

  logic        rx_locked;
  logic        rx_ts1;
  logic        rx_ts2;
  logic        rx_slos;
  logic        rx_skip;
  logic [7:0]  rx_skip_count;
  logic        rx_overflow;
  logic        rx_rate_epoch;
  logic        rate_epoch;
  logic [6:0]  status_sync;
  logic [4:0]  toggles_q;
  logic [4:0]  toggle_edges;

  logic        primed;
  logic        pop;
  logic        underrun;
  logic        flush;
  logic        align_valid;
  logic        align_generated;
  logic [4:0]  align_start;
  logic [6:0]  align_position;
  logic [4:0]  align_length;
  logic        check_valid;
  logic        check_high;
  logic [19:0] head;

  logic        prbs_clk;
  logic [19:0] prbs_word;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both ends of the elastic buffer restart together, so each domain's lane reset
  // is held while either pin is low.
  rtmr_reset_sync u_rx_reset_sync (
    .clk    (rx_clk),
    .arst_n (rx_rst_n & core_rst_n),
    .rst_n  (rx_lane_rst_n)
  );

  rtmr_reset_sync u_lane_reset_sync (
    .clk    (core_clk),
    .arst_n (rx_rst_n & core_rst_n),
    .rst_n  (lane_rst_n)
  );

  // The output register runs on the core reset alone, so a lane reset still
  // sends IDLE blocks on the cadence.
  rtmr_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_only_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core-side control registers
  // ---------------------------------------------------------------------------

  // The cadence is shared with the other lane of the direction. Its bit 1 is
  // registered here, which keeps the meaning of the current slot. The PRBS
  // pattern is taken one cycle late, in step with the compliance level and
  // the source, so that a new pattern never runs on the old one's history.
  always_ff @(posedge core_clk) begin
    if (!core_only_rst_n) begin
      slot_now_q     <= 1'b0;
      framing_132_q  <= 1'b0;
      prbs_pattern_q <= PRBS7;
    end else begin
      slot_now_q     <= slot_ahead[1];
      framing_132_q  <= rate == RATE_GEN3_20G;
      prbs_pattern_q <= prbs_pattern;
    end
  end

  // Compliance entry
  assign prbs_seed = !compliance || compliance_restart;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      compliance_q <= '0;
      prbs_seed_q  <= 1'b1;
    end else begin
      compliance_q <= {compliance_q[0], compliance};
      prbs_seed_q  <= prbs_seed;
    end
  end

  // A restart in compliance shows the read side one cycle of a disabled
  // link, which starts its 48-cycle wait again without starting a read.
  assign read_compliance = compliance && !compliance_restart;
  assign read_enable     = tx_enable && !compliance_restart;

  // ---------------------------------------------------------------------------
  // Receive domain and elastic buffer
  // ---------------------------------------------------------------------------

  rtmr_lane_rx u_lane_rx (
    .clk                (rx_clk),
    .rst_n              (rx_lane_rst_n),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .framing_132        (framing_132_q),
    .rate_epoch         (rate_epoch),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .ram_wen            (ram_wen),
    .ram_waddr          (ram_waddr),
    .ram_wdata          (ram_wdata),
    .locked             (rx_locked),
    .rate_epoch_seen    (rx_rate_epoch),
    .ts1_toggle         (rx_ts1),
    .ts2_toggle         (rx_ts2),
    .slos_toggle        (rx_slos),
    .skip_toggle        (rx_skip),
    .skip_count         (rx_skip_count),
    .overflow_toggle    (rx_overflow)
  );

  rtmr_eb_ram u_eb_ram (
    .wclk  (rx_clk),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (core_clk),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read side and realignment
  // ---------------------------------------------------------------------------

  rtmr_eb_read u_eb_read (
    .clk                   (core_clk),
    .rst_n                 (lane_rst_n),
    .rate                  (rate),
    .tx_enable             (read_enable),
    .compliance            (read_compliance),
    .eb_start              (eb_start),
    .adjust                (adjust),
    .adjust_arm            (adjust_arm),
    .withhold_removal      (withhold_removal),
    .insert_instead        (insert_instead),
    .slot_now              (slot_now_q),
    .slot_ahead            (slot_ahead[7:1]),
    .locked                (status_sync[5]),
    .rate_epoch            (rate_epoch),
    .rate_epoch_seen       (status_sync[6]),
    .overflow              (toggle_edges[0]),
    .lane_second           (lane_second),
    .partner_running       (partner_running),
    .partner_fill          (partner_fill),
    .partner_symbol        (partner_symbol),
    .partner_tx_head       (partner_tx_head),
    .partner_tx_head_dibit (partner_tx_head_dibit),
    .partner_steady        (partner_steady),
    .write_pointer_gray    (write_pointer_gray),
    .read_pointer_gray     (read_pointer_gray),
    .ram_ren               (ram_ren),
    .ram_raddr             (ram_raddr),
    .ram_tag               (ram_rdata[45:40]),
    .primed                (primed),
    .pop                   (pop),
    .underrun              (underrun),
    .flush                 (flush),
    .align_valid           (align_valid),
    .align_generated       (align_generated),
    .align_start           (align_start),
    .align_position        (align_position),
    .align_length          (align_length),
    .check_valid           (check_valid),
    .check_high            (check_high),
    .read_running          (read_running),
    .fill                  (fill),
    .os_pass               (os_pass),
    .os_pass_action        (os_pass_action),
    .armed_remove          (armed_remove),
    .symbol                (symbol),
    .tx_head               (tx_head),
    .tx_head_dibit         (tx_head_dibit),
    .steady                (steady)
  );

  rtmr_tx_realign #(
    .TX_REALIGN_DEPTH (TX_REALIGN_DEPTH)
  ) u_tx_realign (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .framing_132     (framing_132_q),
    .flush           (flush),
    .ram_data        (ram_rdata[39:0]),
    .align_valid     (align_valid),
    .align_generated (align_generated),
    .align_start     (align_start),
    .align_position  (align_position),
    .align_length    (align_length),
    .slot_now        (slot_now_q),
    .primed          (primed),
    .pop             (pop),
    .underrun        (underrun),
    .head            (head)
  );

  // ---------------------------------------------------------------------------
  // PRBS generator and checker
  // ---------------------------------------------------------------------------

  // The gate stays open for two cycles after compliance ends, so that both
  // units return to their seed state and the checker's last mismatch count
  // reaches the error counter while their clock still runs.
  rtmr_clock_gate u_prbs_gate (
    .clk         (core_clk),
    .enable      (compliance | (|compliance_q) | prbs_clear),
    .test_enable (scan_en),
    .in_reset    (!lane_rst_n),
    .gclk        (prbs_clk)
  );

  rtmr_prbs_gen u_prbs_gen (
    .clk     (prbs_clk),
    .rst_n   (lane_rst_n),
    .seed    (prbs_seed),
    .advance (slot_now_q && tx_source == SRC_PRBS),
    .pattern (prbs_pattern_q),
    .word    (prbs_word)
  );

  // The checker restarts for one more cycle, so that the second symbol of a
  // word read before the entry does not seed it.
  rtmr_prbs_check u_prbs_check (
    .clk        (prbs_clk),
    .rst_n      (lane_rst_n),
    .restart    (prbs_seed || prbs_seed_q),
    .clear      (prbs_clear),
    .pattern    (prbs_pattern_q),
    .data_valid (check_valid),
    .data       (check_high ? ram_rdata[39:20] : ram_rdata[19:0]),
    .errors     (prbs_errors)
  );

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------

  rtmr_lane_tx u_lane_tx (
    .clk           (core_clk),
    .rst_n         (core_only_rst_n),
    .framing_132   (framing_132_q),
    .slot_now      (slot_now_q),
    .tx_enable     (tx_enable),
    .tx_source     (tx_source),
    .forward_ready (pop),
    .forward_word  (head),
    .prbs_word     (prbs_word),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid)
  );

  // ---------------------------------------------------------------------------
  // Receive status toward the core
  // ---------------------------------------------------------------------------

  logic [7:0] skip_count_q;

  rtmr_sync #(.WIDTH(7)) u_status_sync (
    .clk   (core_clk),
    .rst_n (lane_rst_n),
    .d     ({rx_rate_epoch, rx_locked, rx_ts1, rx_ts2, rx_slos, rx_skip, rx_overflow}),
    .q     (status_sync)
  );

  assign toggle_edges = status_sync[4:0] ^ toggles_q;

  // The SKIP count is held in the receive domain until the next ordered set, so
  // it is stable when its toggle arrives here.
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      toggles_q    <= '0;
      skip_count_q <= '0;
    end else begin
      toggles_q <= status_sync[4:0];
      if (toggle_edges[1])
        skip_count_q <= rx_skip_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Minimum-count flag and sticky bit
  // ---------------------------------------------------------------------------

  logic count_minimum;
  logic new_count_q;
  logic minimum_q;
  logic min_count_q;

  assign count_minimum = skip_count_q <= 8'(SKIP_MIN_COUNT);

  // Neither register has a reset of its own. A reset stops the read side,
  // which clears the strobe after one cycle and the flag after two.
  always_ff @(posedge core_clk) begin
    new_count_q <= toggle_edges[1] && read_running;
    if (new_count_q)
      minimum_q <= count_minimum;
    else if (os_pass || !read_running)
      minimum_q <= 1'b0;
  end

  // A minimum-count pass wins over a clearing write and over the core reset
  always_ff @(posedge core_clk) begin
    if (os_pass && minimum_q)
      min_count_q <= 1'b1;
    else if (!core_only_rst_n || min_count_clear)
      min_count_q <= 1'b0;
  end

  assign lane_reset     = !lane_rst_n;
  assign locked         = status_sync[5];
  assign ts1_event      = toggle_edges[4];
  assign ts2_event      = toggle_edges[3];
  assign slos_event     = toggle_edges[2];
  assign overflow_event = toggle_edges[0];
  assign skip_count     = skip_count_q;
  assign underrun_event = underrun;
  assign minimum        = minimum_q;
  assign min_count      = min_count_q;

endmodule
