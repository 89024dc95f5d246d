// =============================================================================
// tb_lane_align.sv - lane alignment against two modeled lanes
// =============================================================================

module tb_lane_align;

  import rtmr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #470 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic            enable;
  logic [1:0]      rate;
  logic [1:0]      lane_reset;
  logic [1:0]      locked;
  logic [1:0]      read_running;
  logic [1:0][6:0] fill;
  logic [1:0]      os_pass;
  logic [1:0][1:0] adjust;
  logic [1:0]      adjust_arm;
  logic            paired;

  rtmr_lane_align u_lane_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .rate         (rate),
    .eb_low       (EB_LOW_DEFAULT),
    .eb_high      (EB_HIGH_DEFAULT),
    .lane_reset   (lane_reset),
    .locked       (locked),
    .read_running (read_running),
    .fill         (fill),
    .os_pass      (os_pass),
    .adjust       (adjust),
    .adjust_arm   (adjust_arm),
    .paired       (paired)
  );

  // ---------------------------------------------------------------------------
  // Lane models
  // ---------------------------------------------------------------------------

  // Each lane holds its latency in bits. Ordered sets arrive every SET_INTERVAL
  // cycles and each lane passes one at its own skew. An armed action changes the
  // latency by one SKIP block at the pass. Both lanes drift alike, as two lanes
  // from one partner do, and the fill reads with up to two symbols of jitter.
  localparam int SET_INTERVAL = 200;

  int          latency [2];
  int          skew [2];
  logic [1:0]  armed [2];
  int          drift_period;
  int          drift_step;
  int          set_number;
  int          cycle;
  bit          miss [2];
  int unsigned applied [2][3];
  int          block_bits;

  assign block_bits = (rate == RATE_GEN3_20G) ? 132 : 66;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if ((cycle + 1) % SET_INTERVAL == 0) begin
      set_number <= set_number + 1;
    end
  end

  int         pending_change [2];
  int         delay [2];
  bit         load_latency;
  int         new_latency [2];

  // One process owns every model variable; the scenario asks for a new latency
  // through load_latency
  always_ff @(posedge clk) begin
    os_pass <= 2'b00;
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst_n || lane_reset[lane]) begin
        armed[lane] <= ADJUST_NONE;
      end else if (adjust_arm[lane]) begin
        armed[lane] <= adjust[lane];
      end
      if (load_latency) begin
        latency[lane] <= new_latency[lane];
      end else if (delay[lane] == 1) begin
        latency[lane] <= latency[lane] + pending_change[lane];
      end else if (drift_period != 0 && cycle % drift_period == 0) begin
        latency[lane] <= latency[lane] + drift_step;
      end
      if (cycle % SET_INTERVAL == skew[lane] && read_running[lane] && locked[lane] && !lane_reset[lane]) begin
        if (!miss[lane]) begin
          os_pass[lane] <= 1'b1;
          applied[lane][armed[lane]] <= applied[lane][armed[lane]] + 1;
          if (armed[lane] == ADJUST_REMOVE) begin
            pending_change[lane] <= -block_bits;
          end else if (armed[lane] == ADJUST_INSERT) begin
            pending_change[lane] <= block_bits;
          end else begin
            pending_change[lane] <= 0;
          end
          delay[lane] <= 2;
          if (!adjust_arm[lane]) begin
            armed[lane] <= ADJUST_NONE;
          end
        end
      end else if (delay[lane] != 0) begin
        delay[lane] <= delay[lane] - 1;
      end
      fill[lane] <= 7'((latency[lane] + $urandom_range(0, 39)) / 20);
    end
  end

  task automatic set_latency(input int lane0, input int lane1);
    @(negedge clk);
    new_latency  = '{lane0, lane1};
    load_latency = 1'b1;
    @(negedge clk);
    load_latency = 1'b0;
  endtask

  task automatic request_miss(input int lane);
    miss[lane] = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int unsigned checks;
  int unsigned failures;
  int unsigned split_arms;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // Arms reach both lanes in one cycle while both lanes are up
  always_ff @(posedge clk) begin
    if (rst_n && enable && (locked & read_running & ~lane_reset) == 2'b11 && adjust_arm[0] != adjust_arm[1]) begin
      split_arms <= split_arms + 1;
    end
  end

  function automatic int difference();
    return latency[0] - latency[1];
  endfunction

  task automatic run_sets(input int sets);
    repeat (sets * SET_INTERVAL) @(negedge clk);
  endtask

  task automatic reset_counts();
    wait (cycle % SET_INTERVAL == SET_INTERVAL / 2);
    for (int lane = 0; lane < 2; lane++) begin
      for (int action = 0; action < 3; action++) begin
        applied[lane][action] = 0;
      end
    end
  endtask

  int minimum_latency;
  int maximum_latency;
  int margin;

  // Watch that a lane's latency stays inside the thresholds plus one block
  task automatic run_and_watch(input int sets, input int lane, input string what);
    minimum_latency = 1 << 30;
    maximum_latency = 0;
    repeat (sets * SET_INTERVAL) begin
      @(negedge clk);
      if (latency[lane] < minimum_latency) minimum_latency = latency[lane];
      if (latency[lane] > maximum_latency) maximum_latency = latency[lane];
    end
    // A decision takes effect one set later, so the drift of two sets and the
    // fill jitter come on top of one block
    margin = block_bits + 2 * (SET_INTERVAL / drift_period + 1) + 40;
    check(minimum_latency >= 20 * EB_LOW_DEFAULT - margin && maximum_latency <= 20 * (EB_HIGH_DEFAULT + 1) + margin,
          $sformatf("%s: lane %0d latency %0d..%0d bits", what, lane, minimum_latency, maximum_latency));
  endtask

  task automatic restart_case(input logic [1:0] rate_code, input int offset_bits, input string what);
    int first_difference;
    @(negedge clk);
    rate          = rate_code;
    drift_period  = 0;
    set_latency(640, 640);
    run_sets(3);
    check(paired && difference() == 0, $sformatf("%s: paired before the restart", what));

    // Lane 1 restarts and comes back with a different latency
    lane_reset[1] = 1'b1;
    locked[1]     = 1'b0;
    run_sets(2);
    lane_reset[1] = 1'b0;
    run_sets(1);
    set_latency(latency[0], latency[0] + offset_bits);
    locked[1]       = 1'b1;
    first_difference = difference();
    run_sets(16);
    check(paired, $sformatf("%s: paired again", what));
    check(difference() <= block_bits && difference() >= -block_bits,
          $sformatf("%s: skew %0d bits after re-pairing, from %0d", what, difference(), first_difference));
    first_difference = difference();
    run_sets(20);
    check(difference() == first_difference, $sformatf("%s: skew held at %0d bits, now %0d", what, first_difference, difference()));
  endtask

  initial begin
    enable       = 1'b1;
    rate         = RATE_TB3_20G;
    lane_reset   = 2'b00;
    locked       = 2'b11;
    read_running = 2'b11;
    load_latency = 1'b1;
    new_latency  = '{640, 640};
    pending_change = '{0, 0};
    delay        = '{0, 0};
    skew         = '{3, 17};
    miss         = '{1'b0, 1'b0};
    drift_period = 0;
    drift_step   = 0;
    cycle        = 0;
    set_number   = 0;
    checks       = 0;
    failures     = 0;
    split_arms   = 0;
    repeat (5) @(negedge clk);
    load_latency = 1'b0;
    rst_n = 1'b1;

    // Paired: both lanes adjust the same sets, so the skew never moves
    run_sets(2);
    check(paired, "paired after the first sets");
    reset_counts();
    drift_period = 7;
    drift_step   = 1;
    run_and_watch(60, 0, "paired, fast partner");
    check(difference() == 0, $sformatf("paired, fast partner: skew %0d bits", difference()));
    check(applied[0][ADJUST_REMOVE] > 5 && applied[0][ADJUST_REMOVE] == applied[1][ADJUST_REMOVE] &&
          applied[1][ADJUST_INSERT] == 0,
          $sformatf("paired removals %0d and %0d", applied[0][ADJUST_REMOVE], applied[1][ADJUST_REMOVE]));
    reset_counts();
    drift_step = -1;
    run_and_watch(60, 1, "paired, slow partner");
    check(difference() == 0, $sformatf("paired, slow partner: skew %0d bits", difference()));
    check(applied[0][ADJUST_INSERT] > 5 && applied[0][ADJUST_INSERT] == applied[1][ADJUST_INSERT],
          $sformatf("paired insertions %0d and %0d", applied[0][ADJUST_INSERT], applied[1][ADJUST_INSERT]));

    // Unpaired: lane 1 misses a set that lane 0 adjusts. Lane 1 must not apply
    // the same action one set later, and the lanes pair again on the next set.
    @(negedge clk);
    drift_period = 0;
    set_latency(20 * 44, 20 * 44);
    run_sets(2);
    wait (cycle % SET_INTERVAL == 100);
    check(armed[0] == ADJUST_REMOVE && armed[1] == ADJUST_REMOVE, "both armed to remove before the miss");
    request_miss(1);
    reset_counts();
    wait (cycle % SET_INTERVAL == 99);
    miss[1] = 1'b0;
    check(!paired, "pair dropped after the unpaired pass");
    check(armed[1] == ADJUST_NONE, "lane 1 disarmed after the unpaired pass");
    check(applied[0][ADJUST_REMOVE] == 1 && applied[1][ADJUST_REMOVE] == 0, "only lane 0 removed at the missed set");
    run_sets(1);
    check(paired, "paired again on the next set");
    check(applied[1][ADJUST_REMOVE] == 0, "lane 1 made no late removal");
    check(difference() == -66, $sformatf("one block of skew left after the miss: %0d bits", difference()));
    run_sets(20);
    check(difference() >= -66 && difference() <= 66, $sformatf("skew within one block: %0d bits", difference()));

    // Single lane: lane 1 loses lock, lane 0 keeps its own fill in range
    @(negedge clk);
    locked[1]    = 1'b0;
    set_latency(640, 640);
    drift_period = 5;
    drift_step   = 1;
    reset_counts();
    run_sets(1);
    check(!paired, "not paired while lane 1 is unlocked");
    run_and_watch(60, 0, "single lane 0, fast partner");
    check(applied[0][ADJUST_REMOVE] > 5 && applied[1][ADJUST_REMOVE] == 0,
          $sformatf("single lane removals %0d", applied[0][ADJUST_REMOVE]));
    drift_step = -1;
    reset_counts();
    run_and_watch(60, 0, "single lane 0, slow partner");
    check(applied[0][ADJUST_INSERT] > 5, $sformatf("single lane insertions %0d", applied[0][ADJUST_INSERT]));
    locked[1]    = 1'b1;
    drift_period = 0;
    read_running[0] = 1'b0;
    set_latency(640, 640);
    reset_counts();
    drift_period = 5;
    drift_step   = 1;
    run_and_watch(60, 1, "single lane 1 while lane 0 is not reading");
    check(applied[1][ADJUST_REMOVE] > 5 && applied[0][ADJUST_REMOVE] == 0, "single lane 1 removals");
    read_running[0] = 1'b1;
    drift_period = 0;

    // Re-pairing after a lane restart matches the fills
    restart_case(RATE_TB3_20G, 240, "restart 64b/66b, 12 symbols fuller");
    restart_case(RATE_TB3_20G, -240, "restart 64b/66b, 12 symbols emptier");
    restart_case(RATE_TB3_20G, 100, "restart 64b/66b, 5 symbols fuller");
    restart_case(RATE_GEN3_20G, 300, "restart 128b/132b, 15 symbols fuller");
    restart_case(RATE_GEN3_20G, -300, "restart 128b/132b, 15 symbols emptier");

    // Alignment disabled: each lane adjusts from its own fill
    @(negedge clk);
    rate         = RATE_TB3_20G;
    enable       = 1'b0;
    set_latency(20 * 45, 20 * 30);
    reset_counts();
    run_sets(4);
    check(!paired, "not paired while disabled");
    check(applied[0][ADJUST_REMOVE] >= 2 && applied[1][ADJUST_REMOVE] == 0 && applied[1][ADJUST_INSERT] == 0,
          "independent lanes while disabled");
    enable = 1'b1;

    check(split_arms == 0, $sformatf("%0d cycles with one lane armed alone while paired", split_arms));
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS tb_lane_align");
    end else begin
      $display("FAIL tb_lane_align");
    end
    $finish;
  end

endmodule
