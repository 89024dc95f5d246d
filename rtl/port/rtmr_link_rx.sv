// =============================================================================
// rtmr_link_rx.sv - top link receiver with eight-entry skid FIFO
// =============================================================================

module rtmr_link_rx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,
  output logic [31:0] data,
  output logic        valid,
  input  logic        ready
);

  localparam int INDEX_BITS = $clog2(LINK_FIFO_DEPTH);
  localparam logic [INDEX_BITS:0] FULL_COUNT  = (INDEX_BITS + 1)'(LINK_FIFO_DEPTH);
  localparam logic [INDEX_BITS:0] READY_COUNT = (INDEX_BITS + 1)'(LINK_FIFO_DEPTH - LINK_READY_FREE);

  logic [31:0]           input_data_q;
  logic                  input_valid_q;
  logic [31:0]           entry_q [LINK_FIFO_DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS:0]   count_q;
  logic [INDEX_BITS:0]   count_next;
  logic                  link_ready_q;
  logic                  push;
  logic                  pop;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      input_data_q <= link_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  assign push = input_valid_q;
  assign pop  = valid && ready;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !push) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= input_data_q;
    end
  end

  assign data  = entry_q[read_index_q];
  assign valid = (count_q != '0);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready is registered here and again in the sender, so up to three words still
  // arrive after it falls. It falls while four or fewer entries are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready_q <= 1'b0;
    end else begin
      link_ready_q <= (count_next < READY_COUNT);
    end
  end

  assign link_ready = link_ready_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q) begin
      assert (!(push && count_q == FULL_COUNT))
        else $error("rtmr_link_rx: word arrived with the FIFO full");
    end
  end

endmodule
