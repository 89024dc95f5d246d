// =============================================================================
// four_state_top.sv - unknown outputs of rtmr_top after reset
// =============================================================================

`timescale 1ns / 1fs

module four_state_top;

  localparam int  LANES            = 16;
  localparam real CORE_PERIOD      = 0.9411;
  localparam real RX_PERIOD        = 0.9697;
  localparam real RING_PERIOD      = 8.0;

  // Minimum reset lengths of the specification, section 3.5
  localparam real CORE_RESET_MIN   = 8 * RING_PERIOD;
  localparam real RING_RESET_MIN   = 8 * RING_PERIOD;
  localparam int  LANE_RESET_EDGES = 16;

  localparam real IDLE_AFTER_RESET = 2000.0;
  localparam real RESET_SPACING    = 300.0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Every receive clock is slower than the fastest rate by its own offset of
  // 0 to 750 ppm and starts at its own phase, so no two of them stay aligned.
  logic [LANES-1:0] rx_clk = '0;
  real              rx_period [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      rx_period[lane] = RX_PERIOD * (1.0 + 50.0e-6 * lane);
      #(0.061 * (lane + 1));
      forever #(rx_period[lane] / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                   core_rst_n     = 1'b1;
  logic                   ring_rst_n     = 1'b1;
  logic [LANES-1:0]       rx_rst_n       = '1;
  logic [LANES-1:0][19:0] rx_data        = '0;
  logic [LANES-1:0]       rx_valid       = '0;
  logic [LANES-1:0][19:0] tx_data;
  logic [LANES-1:0]       tx_valid;
  logic [3:0]             sbh_rx         = '1;
  logic [3:0]             sbd_rx         = '1;
  logic [3:0]             sbh_tx;
  logic [3:0]             sbd_tx;
  logic [7:0]             ring_in_data   = '0;
  logic                   ring_in_valid  = 1'b0;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic                   scan_en        = 1'b0;
  logic [38:0]            scan_in        = '0;
  logic [38:0]            scan_out;

  // Lane index 4N + 2S + L, with S = 0 for the host side
`define FOUR_STATE_LANE(N, S, L, I) \
    .p``N``_``S``L``_rx_clk   (rx_clk[I]), \
    .p``N``_``S``L``_rx_rst_n (rx_rst_n[I]), \
    .p``N``_``S``L``_rx_data  (rx_data[I]), \
    .p``N``_``S``L``_rx_valid (rx_valid[I]), \
    .p``N``_``S``L``_tx_data  (tx_data[I]), \
    .p``N``_``S``L``_tx_valid (tx_valid[I]),

  rtmr_top dut (
    `FOUR_STATE_LANE(0, h, 0, 0)
    `FOUR_STATE_LANE(0, h, 1, 1)
    `FOUR_STATE_LANE(0, d, 0, 2)
    `FOUR_STATE_LANE(0, d, 1, 3)
    `FOUR_STATE_LANE(1, h, 0, 4)
    `FOUR_STATE_LANE(1, h, 1, 5)
    `FOUR_STATE_LANE(1, d, 0, 6)
    `FOUR_STATE_LANE(1, d, 1, 7)
    `FOUR_STATE_LANE(2, h, 0, 8)
    `FOUR_STATE_LANE(2, h, 1, 9)
    `FOUR_STATE_LANE(2, d, 0, 10)
    `FOUR_STATE_LANE(2, d, 1, 11)
    `FOUR_STATE_LANE(3, h, 0, 12)
    `FOUR_STATE_LANE(3, h, 1, 13)
    `FOUR_STATE_LANE(3, d, 0, 14)
    `FOUR_STATE_LANE(3, d, 1, 15)
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .p0_sbh_rx      (sbh_rx[0]),
    .p0_sbh_tx      (sbh_tx[0]),
    .p0_sbd_rx      (sbd_rx[0]),
    .p0_sbd_tx      (sbd_tx[0]),
    .p1_sbh_rx      (sbh_rx[1]),
    .p1_sbh_tx      (sbh_tx[1]),
    .p1_sbd_rx      (sbd_rx[1]),
    .p1_sbd_tx      (sbd_tx[1]),
    .p2_sbh_rx      (sbh_rx[2]),
    .p2_sbh_tx      (sbh_tx[2]),
    .p2_sbd_rx      (sbd_rx[2]),
    .p2_sbd_tx      (sbd_tx[2]),
    .p3_sbh_rx      (sbh_rx[3]),
    .p3_sbh_tx      (sbh_tx[3]),
    .p3_sbd_rx      (sbd_rx[3]),
    .p3_sbd_tx      (sbd_tx[3]),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef FOUR_STATE_LANE

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  // The links and the ring hops between the partitions and the top are
  // checked too, since they are ports of the hardened partition.
  localparam int MONITORS = 15;

  logic                checking    = 1'b0;
  int                  report_slot = -1;
  logic [MONITORS-1:0] is_control;
  wire  [31:0]         width [MONITORS];
  wire  [31:0]         ever  [MONITORS];
  wire  [31:0]         now   [MONITORS];

`define FOUR_STATE_MONITOR(INDEX, SIGNAL, BITS, KIND) \
  four_state_monitor #(.NAME(`"SIGNAL`"), .WIDTH(BITS), .CONTROL(KIND)) u_monitor_``INDEX ( \
    .clk (core_clk), .enable (checking), .report (report_slot == INDEX), .value (SIGNAL), \
    .ever (ever[INDEX]), .now (now[INDEX])); \
  assign width[INDEX] = BITS; \
  assign is_control[INDEX] = KIND;

  `FOUR_STATE_MONITOR(0,  tx_valid,           16, 1)
  `FOUR_STATE_MONITOR(1,  sbh_tx,             4,  1)
  `FOUR_STATE_MONITOR(2,  sbd_tx,             4,  1)
  `FOUR_STATE_MONITOR(3,  ring_out_valid,     1,  1)
  `FOUR_STATE_MONITOR(4,  scan_out,           39, 1)
  `FOUR_STATE_MONITOR(5,  dut.link_up_valid,  4,  1)
  `FOUR_STATE_MONITOR(6,  dut.link_up_ready,  4,  1)
  `FOUR_STATE_MONITOR(7,  dut.link_dn_valid,  4,  1)
  `FOUR_STATE_MONITOR(8,  dut.link_dn_ready,  4,  1)
  `FOUR_STATE_MONITOR(9,  dut.ring_valid,     5,  1)
  `FOUR_STATE_MONITOR(10, tx_data,            320, 0)
  `FOUR_STATE_MONITOR(11, ring_out_data,      8,  0)
  `FOUR_STATE_MONITOR(12, dut.link_up_data,   128, 0)
  `FOUR_STATE_MONITOR(13, dut.link_dn_data,   128, 0)
  `FOUR_STATE_MONITOR(14, dut.ring_data,      40, 0)

`undef FOUR_STATE_MONITOR

  task automatic report_unknowns(input string level);
    int control_ever = 0;
    int control_bits = 0;
    int data_ever = 0;
    int data_now = 0;
    int data_bits = 0;

    checking = 1'b0;
    $display("  %-22s %-8s %6s %8s %8s", "output", "kind", "bits", "unknown", "at end");
    for (int index = 0; index < MONITORS; index++) begin
      report_slot = index;
      #1;
      if (is_control[index]) begin
        control_ever += ever[index];
        control_bits += width[index];
      end else begin
        data_ever += ever[index];
        data_now  += now[index];
        data_bits += width[index];
      end
    end
    $display("control outputs unknown after reset  %0d of %0d bits", control_ever, control_bits);
    $display("data outputs unknown after reset     %0d of %0d bits, %0d at the end", data_ever, data_bits, data_now);
    if (control_ever == 0)
      $display("four-state %0s: pass", level);
    else
      $display("four-state %0s: FAIL", level);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------

  task automatic lane_reset(input int lane);
    real length;
    length = LANE_RESET_EDGES * ((rx_period[lane] > CORE_PERIOD) ? rx_period[lane] : CORE_PERIOD);
    rx_rst_n[lane] = 1'b0;
    #(length);
    rx_rst_n[lane] = 1'b1;
  endtask

  event all_lanes_reset;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    always @(all_lanes_reset) lane_reset(lane);
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Power-up with every pin released, so that the design runs from unknown
    // state before the first reset
    #10.3;

    fork
      begin
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN);
        core_rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
      end
      -> all_lanes_reset;
    join
    wait (rx_rst_n == '1);
    checking = 1'b1;
    #(IDLE_AFTER_RESET);

    // Each reset alone, at its minimum length
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    #(RESET_SPACING);

    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
    #(RESET_SPACING);

    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset(lane);
      #(RESET_SPACING);
    end

    report_unknowns("rtmr_top");
    $finish;
  end

`ifdef FOUR_STATE_CASE
  `include `FOUR_STATE_CASE
`endif

endmodule
