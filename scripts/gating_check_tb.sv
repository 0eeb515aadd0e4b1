`timescale 1ns/1ps

// Project testbench with a monitor of the keyer's clock gates and memory enables
module gating_check_tb;

  keyer_tb bench ();

  `define GATING_PIPE bench.dut.u_pipe
  `define GATING_CONTROL bench.dut.u_pipe.u_control

  // busy reaches the keyer gate through one register after the valids, the
  // port-register load and the error pulses, so the gate may pass three more
  // edges once every generated valid has cleared.
  localparam integer DRAIN_CYCLES = 3;

  // Gated clock edges
  integer keyer_edges = 0;
  integer line_edges = 0;
  integer vertical_count_edges = 0;
  integer erode_count_edges = 0;
  integer shadow_count_edges = 0;

  always @(posedge `GATING_PIPE.clk_keyer) keyer_edges = keyer_edges + 1;
  always @(posedge `GATING_PIPE.clk_line) line_edges = line_edges + 1;
  always @(posedge `GATING_CONTROL.u_vertical.count_clk) vertical_count_edges = vertical_count_edges + 1;
  always @(posedge `GATING_CONTROL.u_erode.count_clk) erode_count_edges = erode_count_edges + 1;
  always @(posedge `GATING_CONTROL.u_shadow.count_clk) shadow_count_edges = shadow_count_edges + 1;

  // Controller registers behind load gates
  wire [82:0] line_registers = {
    `GATING_CONTROL.width, `GATING_CONTROL.period, `GATING_CONTROL.line_count,
    `GATING_CONTROL.line_vertical_select, `GATING_CONTROL.line_vertical_read, `GATING_CONTROL.line_vertical_write,
    `GATING_CONTROL.line_erode_select, `GATING_CONTROL.line_erode_read, `GATING_CONTROL.line_erode_write,
    `GATING_CONTROL.line_shadow_read, `GATING_CONTROL.line_shadow_write, `GATING_CONTROL.line_source,
    `GATING_CONTROL.line_from_memory, `GATING_CONTROL.line_output, `GATING_CONTROL.line_first,
    `GATING_CONTROL.line_last
  };
  wire [22:0] vertical_registers = {`GATING_CONTROL.vertical_select, `GATING_CONTROL.vertical_read,
                                    `GATING_CONTROL.vertical_write};
  wire [9:0] erode_registers = {`GATING_CONTROL.erode_select, `GATING_CONTROL.erode_read,
                                `GATING_CONTROL.erode_write_mask};
  wire [6:0] shadow_registers = {`GATING_CONTROL.shadow_read, `GATING_CONTROL.shadow_write_mask,
                                 `GATING_CONTROL.shadow_source, `GATING_CONTROL.shadow_from_memory,
                                 `GATING_CONTROL.shadow_read_select};
  wire [2:0] output_registers = {`GATING_CONTROL.output_line, `GATING_CONTROL.output_first,
                                 `GATING_CONTROL.output_last};

  wire line_start = `GATING_CONTROL.pixel_sof | `GATING_CONTROL.first_end | `GATING_CONTROL.take_line
                  | `GATING_CONTROL.issue_line;

  // Memory pins
  wire [3:0] vertical_ce = {`GATING_PIPE.u_ram_v3.u_mem.ce_in, `GATING_PIPE.u_ram_v2.u_mem.ce_in,
                            `GATING_PIPE.u_ram_v1.u_mem.ce_in, `GATING_PIPE.u_ram_v0.u_mem.ce_in};
  wire [3:0] vertical_we = {`GATING_PIPE.u_ram_v3.u_mem.we_in, `GATING_PIPE.u_ram_v2.u_mem.we_in,
                            `GATING_PIPE.u_ram_v1.u_mem.we_in, `GATING_PIPE.u_ram_v0.u_mem.we_in};
  wire [1:0] erode_ce = {`GATING_PIPE.u_ram_e1.u_mem.ce_in, `GATING_PIPE.u_ram_e0.u_mem.ce_in};
  wire [1:0] erode_we = {`GATING_PIPE.u_ram_e1.u_mem.we_in, `GATING_PIPE.u_ram_e0.u_mem.we_in};
  wire [1:0] shadow_ce = {`GATING_PIPE.u_ram_s1.u_mem.ce_in, `GATING_PIPE.u_ram_s0.u_mem.ce_in};
  wire [1:0] shadow_we = {`GATING_PIPE.u_ram_s1.u_mem.we_in, `GATING_PIPE.u_ram_s0.u_mem.we_in};

  // Counts of each rule
  integer stopped_cycles = 0;
  integer keyer_violations = 0;
  integer loads_seen = 0;
  integer load_violations = 0;
  integer count_edges_seen = 0;
  integer count_violations = 0;
  integer accesses_seen = 0;
  integer access_violations = 0;

  // State of the cycle before
  integer keyer_seen = 0;
  integer line_seen = 0;
  integer vertical_count_seen = 0;
  integer erode_count_seen = 0;
  integer shadow_count_seen = 0;
  integer quiet_cycles = 0;
  reg in_reset = 1'b1;
  reg line_start_before = 1'b0;
  reg vertical_copy_before = 1'b0;
  reg erode_copy_before = 1'b0;
  reg shadow_copy_before = 1'b0;
  reg output_copy_before = 1'b0;
  reg [82:0] line_registers_before = 0;
  reg [22:0] vertical_registers_before = 0;
  reg [9:0] erode_registers_before = 0;
  reg [6:0] shadow_registers_before = 0;
  reg [2:0] output_registers_before = 0;
  reg vertical_count_window = 1'b0;
  reg erode_count_window = 1'b0;
  reg shadow_count_window = 1'b0;
  reg [7:0] reads_before = 8'd0;
  reg [7:0] writes_before = 8'd0;
  reg [7:0] read_windows_before = 8'd0;
  reg [7:0] write_windows_before = 8'd0;

  task automatic judge(input reg happened, input reg allowed, inout integer seen, inout integer violations);
    begin
      if (happened) begin
        seen = seen + 1;
        if (!allowed)
          violations = violations + 1;
      end
    end
  endtask

  // Gated clocks and registers are judged half a cycle after each rising edge
  // of clk_pix, against the enables that the gates latched before that edge.
  always @(negedge bench.clk_pix) begin

    // Keyer gate closed once drained (Clocks and gating)
    if (quiet_cycles >= DRAIN_CYCLES) begin
      stopped_cycles = stopped_cycles + 1;
      if (keyer_edges != keyer_seen)
        keyer_violations = keyer_violations + 1;
    end

    // Controller load gates (Clocks and gating)
    if (!in_reset) begin
      judge(line_registers != line_registers_before, line_start_before, loads_seen, load_violations);
      judge(vertical_registers != vertical_registers_before, vertical_copy_before, loads_seen, load_violations);
      judge(erode_registers != erode_registers_before, erode_copy_before, loads_seen, load_violations);
      judge(shadow_registers != shadow_registers_before, shadow_copy_before, loads_seen, load_violations);
      judge(output_registers != output_registers_before, output_copy_before, loads_seen, load_violations);
    end

    // Address counter gates (Clocks and gating)
    judge(vertical_count_edges != vertical_count_seen, vertical_count_window || in_reset, count_edges_seen,
          count_violations);
    judge(erode_count_edges != erode_count_seen, erode_count_window || in_reset, count_edges_seen, count_violations);
    judge(shadow_count_edges != shadow_count_seen, shadow_count_window || in_reset, count_edges_seen,
          count_violations);

    // No access without work (Line memories)
    if (line_edges != line_seen) begin
      accesses_seen = accesses_seen + $countones(reads_before) + $countones(writes_before);
      access_violations = access_violations + $countones(reads_before & ~read_windows_before)
                        + $countones(writes_before & ~write_windows_before);
    end

    // Enables for the next edge
    keyer_seen = keyer_edges;
    line_seen = line_edges;
    vertical_count_seen = vertical_count_edges;
    erode_count_seen = erode_count_edges;
    shadow_count_seen = shadow_count_edges;

    in_reset = !`GATING_PIPE.rst_n || `GATING_PIPE.reset_seen;
    if (!`GATING_PIPE.set_enable && !in_reset && `GATING_CONTROL.stage_valid == 0)
      quiet_cycles = quiet_cycles + 1;
    else
      quiet_cycles = 0;

    line_start_before = line_start;
    vertical_copy_before = `GATING_CONTROL.vertical_copy;
    erode_copy_before = `GATING_CONTROL.erode_copy;
    shadow_copy_before = `GATING_CONTROL.shadow_copy;
    output_copy_before = `GATING_CONTROL.output_copy;
    line_registers_before = line_registers;
    vertical_registers_before = vertical_registers;
    erode_registers_before = erode_registers;
    shadow_registers_before = shadow_registers;
    output_registers_before = output_registers;

    vertical_count_window = `GATING_CONTROL.u_vertical.read_window | `GATING_CONTROL.u_vertical.write_window
                          | `GATING_CONTROL.u_vertical.cut;
    erode_count_window = `GATING_CONTROL.u_erode.read_window | `GATING_CONTROL.u_erode.write_window
                       | `GATING_CONTROL.u_erode.cut;
    shadow_count_window = `GATING_CONTROL.u_shadow.read_window | `GATING_CONTROL.u_shadow.write_window
                        | `GATING_CONTROL.u_shadow.cut;

    reads_before = {shadow_ce & ~shadow_we, erode_ce & ~erode_we, vertical_ce & ~vertical_we};
    writes_before = {shadow_ce & shadow_we, erode_ce & erode_we, vertical_ce & vertical_we};
    read_windows_before = {{2{`GATING_CONTROL.u_shadow.read_window_now}}, {2{`GATING_CONTROL.u_erode.read_window_now}},
                           {4{`GATING_CONTROL.u_vertical.read_window_now}}};
    write_windows_before = {{2{`GATING_CONTROL.u_shadow.write_window_now}}, {2{`GATING_CONTROL.u_erode.write_window_now}},
                            {4{`GATING_CONTROL.u_vertical.write_window_now}}};
  end

  // Counts for scripts/check_gating.sh, printed when the bench ends
  final begin
    $display("GATING keyer_clock %0d %0d", keyer_violations, stopped_cycles);
    $display("GATING controller_loads %0d %0d", load_violations, loads_seen);
    $display("GATING count_gates %0d %0d", count_violations, count_edges_seen);
    $display("GATING memory_access %0d %0d", access_violations, accesses_seen);
  end

endmodule
