// Event capture and count delta

module rpl_capture
  import rpl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Event port
  input  logic        ev_valid,
  input  logic [3:0]  ev_type,
  input  logic [31:0] ev_addr,
  input  logic [63:0] ev_value,
  input  logic [47:0] ev_icount,
  output logic        ev_ready,

  input  logic        enable,
  input  logic        log_hold,
  input  logic        room,

  // Lookup address and table clear
  output logic        lookup_enable,
  output logic [7:0]  lookup_index,
  output logic        table_clear,

  // Record at E1
  output logic        e1_valid,
  output logic        e1_sync,
  output logic        e1_start,
  output logic        e1_read,
  output logic [3:0]  e1_type,
  output logic [31:0] e1_address,
  output logic [63:0] e1_value,
  output logic [8:0]  e1_delta,

  output logic        busy,
  output logic        step_error
);

  logic        accept;
  logic        port_clock;
  logic        port_valid;
  logic        port_read;
  logic        port_sync;
  logic        port_start;
  logic [3:0]  port_type;
  logic [31:0] port_address;
  logic [63:0] port_value;

  logic [47:0] icount_sampled;
  logic [47:0] count_base;
  logic [47:0] difference;
  logic [38:0] base_high_next;
  logic [8:0]  low_difference;
  logic        low_borrow;
  logic        beyond_limit;
  logic        record_clock;
  logic        port_record;
  logic        stale;
  logic        distance_far;
  logic        oversize;

  logic        start_pending;
  logic        resync_pending;
  logic        want_sync;
  logic        allowed;
  logic        sync_take;
  logic        ready_next;

  localparam int DELTA_BOUND = STALE_LIMIT - 1 + 3 * ICOUNT_STEP_MAX;

  assign accept = ev_valid & ev_ready;

  // Register the accepted event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_read <= 1'b0;
      port_sync <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= accept;
      port_read <= accept & (ev_type == TYPE_READ);
      port_sync <= sync_take;
      port_start <= sync_take & start_pending;
    end
  end

  rpl_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_type <= ev_type;
    port_address <= ev_addr;
    port_value <= ev_value;
  end

  // Sample the count at every edge
  always_ff @(posedge clk) begin
    icount_sampled <= ev_icount;
  end

  // Subtract the count of the last record
  assign port_record = port_valid | port_sync;
  assign difference = icount_sampled - count_base;

  // Compare the upper count bits instead of subtracting them
  // The difference reaches 512 exactly when the upper bits differ by more
  // than the borrow out of the low nine bits. The base's upper bits plus one
  // are stored with the base, so only equality tests remain on this path.
  assign {low_borrow, low_difference} = {1'b0, icount_sampled[8:0]} - {1'b0, count_base[8:0]};
  assign beyond_limit = low_borrow ? (icount_sampled[47:9] != base_high_next) : (icount_sampled[47:9] != count_base[47:9]);
  assign oversize = port_valid & beyond_limit;

  // Judge the distance a cycle late
  // The 48-bit subtract ends in a flop to keep it off the ready path. The
  // flop is ignored in the cycle after a record, when it still measures
  // against the old base, and the lag adds one step to the delta bound.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_far <= 1'b0;
    end else begin
      distance_far <= beyond_limit | low_difference[8];
    end
  end

  assign stale = ~port_record & ~e1_valid & distance_far;

  // Decide the sync for the next slot
  // A sync takes a slot only while ready is low, which keeps events out of
  // it. The start sync also waits until the slot before it holds no bus
  // read, because the table clear must not meet a table write.
  assign allowed = enable & ~log_hold & room;
  assign want_sync = start_pending | resync_pending | stale;
  assign sync_take = ~ev_ready & want_sync & allowed & ~(start_pending & port_read);
  assign ready_next = allowed & ~(want_sync & ~sync_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
      start_pending <= 1'b1;
      resync_pending <= 1'b0;
      step_error <= 1'b0;
    end else begin
      ev_ready <= ready_next;
      start_pending <= ~enable | log_hold | (start_pending & ~sync_take);
      resync_pending <= (resync_pending | oversize) & ~sync_take;
      step_error <= oversize;
    end
  end

  // Register stage E1 and the count base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_read <= 1'b0;
      e1_sync <= 1'b0;
      e1_start <= 1'b0;
    end else begin
      e1_valid <= port_record;
      e1_read <= port_read;
      e1_sync <= port_sync;
      e1_start <= port_start;
    end
  end

  rpl_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (port_record),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  // Carry the sync count in the value field
  always_ff @(posedge record_clock) begin
    count_base <= icount_sampled;
    base_high_next <= icount_sampled[47:9] + 39'd1;
    e1_type <= port_type;
    e1_address <= port_address;
    e1_value[63:48] <= port_value[63:48];
    e1_value[47:0] <= port_sync ? icount_sampled : port_value[47:0];
    e1_delta <= beyond_limit ? 9'(DELTA_FULL_MAX) : low_difference;
  end

  assign lookup_enable = port_read;
  assign lookup_index = port_address[10:3];
  assign table_clear = port_start;
  assign busy = port_record | e1_valid;

  // Check the delta bound under the step limit
  // The linter counts the reset in disable iff as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  ready_follows_decision : assert property (
    @(posedge clk) disable iff (!rst_n)
    ev_ready |-> $past(~want_sync | sync_take)
  );

  delta_inside_stale_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    port_valid
      && icount_sampled - $past(icount_sampled) <= 48'(ICOUNT_STEP_MAX)
      && $past(icount_sampled) - $past(icount_sampled, 2) <= 48'(ICOUNT_STEP_MAX)
      && $past(icount_sampled, 2) - $past(icount_sampled, 3) <= 48'(ICOUNT_STEP_MAX)
      |-> difference <= 48'(DELTA_BOUND)
  );

  delta_fits_full_record : assert property (
    @(posedge clk) disable iff (!rst_n)
    port_valid
      && icount_sampled - $past(icount_sampled) <= 48'(ICOUNT_STEP_MAX)
      && $past(icount_sampled) - $past(icount_sampled, 2) <= 48'(ICOUNT_STEP_MAX)
      && $past(icount_sampled, 2) - $past(icount_sampled, 3) <= 48'(ICOUNT_STEP_MAX)
      |-> !oversize
  );

  sync_only_in_free_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(port_valid && port_sync)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
