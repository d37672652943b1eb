// Lockstep comparison of two releases

module rpl_lockstep_compare (
  input logic         clk_core,
  input logic         clk_trc,
  input logic         clk_dbg,

  // Outputs of release 3.1
  input logic         new_ev0_ready,
  input logic         new_ev1_ready,
  input logic         new_irq,
  input logic         new_reg_ack,
  input logic [31:0]  new_reg_rdata,
  input logic         new_trc_clk0,
  input logic [7:0]   new_trc_d0,
  input logic         new_trc_clk1,
  input logic [7:0]   new_trc_d1,
  input logic [7:0]   new_scan_out,

  // Outputs of release 3.0
  input logic         old_ev0_ready,
  input logic         old_ev1_ready,
  input logic         old_irq,
  input logic         old_reg_ack,
  input logic [31:0]  old_reg_rdata,
  input logic         old_trc_clk0,
  input logic [7:0]   old_trc_d0,
  input logic         old_trc_clk1,
  input logic [7:0]   old_trc_d1,
  input logic [7:0]   old_scan_out,

  // Core resets behind both synchronizers
  input logic         new_core_rst_n,
  input logic         old_core_rst_n,

  // Enables of the new clock gates in release 3.1
  input logic         valid0_enable,
  input logic         valid1_enable,
  input logic         done_enable,
  input logic         config_enable,

  // Release 3.0 registers behind each new gate
  input logic [255:0] valid0_bits,
  input logic [255:0] valid1_bits,
  input logic [31:0]  done_data,
  input logic [34:0]  config_bits,

  // Errors that the stimulus found on its own, and whether every gate must
  // be seen both open and closed
  input int           bench_errors,
  input bit           require_activity,

  output int          mismatches,
  output int          gate_failures
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 4;
  localparam string GATE_NAMES [GATES] = '{
    "u_channel0.u_dedup.u_valid_gate (valid_bits)",
    "u_channel1.u_dedup.u_valid_gate (valid_bits)",
    "u_registers.u_done_gate (done_data)",
    "u_registers.u_config_gate (enable, dedup_off, flush_idle, watermark, irq_enable)"
  };

  int          compares_core = 0;
  int          compares_trc = 0;
  int          compares_dbg = 0;
  int          compares_lane = 0;
  int          ports_failed = 0;
  string       first_report = "";
  bit [15:0]   port_seen_bad = '0;

  initial begin
    mismatches = 0;
    gate_failures = 0;
  end

  // Report the first difference of each port
  function automatic void compare_port(int index, string port, logic [31:0] new_value, logic [31:0] old_value,
                                       string edge_name);
    if (new_value !== old_value) begin
      mismatches++;
      if (!port_seen_bad[index]) begin
        port_seen_bad[index] = 1'b1;
        ports_failed++;
        $display("%t ERROR lockstep: %s differs at %s: release 3.1 %0h, release 3.0 %0h",
                 $realtime, port, edge_name, new_value, old_value);
        if (first_report == "") begin
          first_report = $sformatf("first mismatch at %0.3f ns on %s at %s: release 3.1 %0h, release 3.0 %0h",
                                   $realtime, port, edge_name, new_value, old_value);
        end
      end
    end
  endfunction

  function automatic void compare_all(string edge_name);
    compare_port(0, "ev0_ready", 32'(new_ev0_ready), 32'(old_ev0_ready), edge_name);
    compare_port(1, "ev1_ready", 32'(new_ev1_ready), 32'(old_ev1_ready), edge_name);
    compare_port(2, "irq", 32'(new_irq), 32'(old_irq), edge_name);
    compare_port(3, "reg_ack", 32'(new_reg_ack), 32'(old_reg_ack), edge_name);
    compare_port(4, "reg_rdata", new_reg_rdata, old_reg_rdata, edge_name);
    compare_port(5, "trc_clk0", 32'(new_trc_clk0), 32'(old_trc_clk0), edge_name);
    compare_port(6, "trc_d0", 32'(new_trc_d0), 32'(old_trc_d0), edge_name);
    compare_port(7, "trc_clk1", 32'(new_trc_clk1), 32'(old_trc_clk1), edge_name);
    compare_port(8, "trc_d1", 32'(new_trc_d1), 32'(old_trc_d1), edge_name);
    compare_port(9, "scan_out", 32'(new_scan_out), 32'(old_scan_out), edge_name);
  endfunction

  // Compare at both edges of every clock
  // Each block reads the values held up to its edge, so every output value
  // that lasts between two edges of any clock is compared at least once.
  always @(posedge clk_core or negedge clk_core) begin
    compares_core++;
    compare_all(clk_core ? "a rising clk_core edge" : "a falling clk_core edge");
  end

  always @(posedge clk_trc or negedge clk_trc) begin
    compares_trc++;
    compare_all(clk_trc ? "a rising clk_trc edge" : "a falling clk_trc edge");
  end

  always @(posedge clk_dbg or negedge clk_dbg) begin
    compares_dbg++;
    compare_all(clk_dbg ? "a rising clk_dbg edge" : "a falling clk_dbg edge");
  end

  always @(posedge old_trc_clk0 or negedge old_trc_clk0 or posedge old_trc_clk1 or negedge old_trc_clk1) begin
    compares_lane++;
    compare_all("a lane clock edge of release 3.0");
  end

  // Gate assertions
  // Each enable is sampled with the registers before a clk_core edge, and
  // the registers must read the same before the next edge whenever that
  // enable was low. A cycle in which either core domain was in reset at
  // either edge is not judged, because the reset clears the registers.
  logic [GATES-1:0] enable_before;
  logic [255:0]     held_valid0;
  logic [255:0]     held_valid1;
  logic [31:0]      held_done;
  logic [34:0]      held_config;
  bit               running_before = 1'b0;
  int               held_cycles [GATES] = '{default: 0};
  int               loaded_cycles [GATES] = '{default: 0};
  int               changed_cycles [GATES] = '{default: 0};

  function automatic void judge_gate(int gate, logic enable, bit changed);
    if (enable) begin
      loaded_cycles[gate]++;
      if (changed) begin
        changed_cycles[gate]++;
      end
    end else begin
      held_cycles[gate]++;
      gate_holds : assert (!changed) else begin
        gate_failures++;
        if (gate_failures <= 10) begin
          $display("%t ERROR lockstep: gate %s had its enable low in the cycle before the last clk_core edge, and release 3.0 changed its registers at that edge",
                   $realtime, GATE_NAMES[gate]);
        end
        if (first_report == "") begin
          first_report = $sformatf("gate assertion failed at %0.3f ns on %s", $realtime, GATE_NAMES[gate]);
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    bit running;
    running = new_core_rst_n === 1'b1 && old_core_rst_n === 1'b1;

    // Judge the edge before this one
    if (running && running_before) begin
      judge_gate(0, enable_before[0], valid0_bits !== held_valid0);
      judge_gate(1, enable_before[1], valid1_bits !== held_valid1);
      judge_gate(2, enable_before[2], done_data !== held_done);
      judge_gate(3, enable_before[3], config_bits !== held_config);
    end

    // Sample for the next edge
    running_before = running;
    enable_before = {config_enable, done_enable, valid1_enable, valid0_enable};
    held_valid0 = valid0_bits;
    held_valid1 = valid1_bits;
    held_done = done_data;
    held_config = config_bits;
  end

  // Verdict
  function automatic bit passed();
    return mismatches == 0 && gate_failures == 0 && bench_errors == 0;
  endfunction

  final begin
    $display("lockstep: compared every output at %0d clk_core, %0d clk_trc, %0d clk_dbg and %0d lane clock edges",
             compares_core, compares_trc, compares_dbg, compares_lane);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("lockstep: gate %s: enable low in %0d judged cycles, high in %0d, registers changed in %0d of those",
               GATE_NAMES[gate], held_cycles[gate], loaded_cycles[gate], changed_cycles[gate]);
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (require_activity && (held_cycles[gate] == 0 || changed_cycles[gate] == 0)) begin
        gate_failures++;
        $display("ERROR lockstep: no cycle judged both ways for gate %s (enable low, or registers changing)",
                 GATE_NAMES[gate]);
        if (first_report == "") begin
          first_report = $sformatf("gate assertion on %s judged nothing", GATE_NAMES[gate]);
        end
      end
    end
    if (passed()) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("lockstep: %s", first_report);
      $display("lockstep: %0d output differences on %0d ports, %0d gate assertion failures, %0d testbench errors",
               mismatches, ports_failed, gate_failures, bench_errors);
      $display("LOCKSTEP FAIL");
    end
  end

endmodule
