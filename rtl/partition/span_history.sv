module span_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        abort,

  input  logic        span_write,
  input  logic [63:0] span_data,

  input  logic [31:0] pick_cycle,
  input  logic        pick_current,
  input  logic [31:0] event_cycle,
  input  logic        search_start,
  input  logic [4:0]  window_count,
  input  logic        refill_issue,
  input  logic [4:0]  refill_age,
  input  logic [4:0]  advance,

  output logic [8:0]  ring_count,
  output logic [8:0]  held_count,
  output logic        overwrite,
  output logic [31:0] newest_start,
  output logic [1:0]  newest_kind,
  output logic        pick_far,
  output logic        pick_ready,
  output logic        search_busy,
  output logic        restart,
  output logic        restart_known,
  output logic [31:0] read_start,
  output logic [31:0] read_body
);

  // sign of cycle - bound, with the carry into bit 31 from a lookahead tree rather than a ripple chain
  function automatic logic cycle_earlier(input logic [31:0] cycle, input logic [31:0] bound);
    logic [31:0] carry;
    logic [31:0] propagate;
    carry = {cycle[30:0] & ~bound[30:0], 1'b1};
    propagate = {cycle[30:0] | ~bound[30:0], 1'b0};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int j = 2 * width - 1; j < 32; j = j + 2 * width) begin
        carry[j] = carry[j] | (propagate[j] & carry[j - width]);
        propagate[j] = propagate[j] & propagate[j - width];
      end
    end
    return cycle[31] ^ ~bound[31] ^ carry[31];
  endfunction

  // ring pointers
  logic [7:0] head;
  logic [7:0] base;
  logic [8:0] count;

  // coarse index
  // verilator lint_off MULTIDRIVEN
  logic [31:0] coarse [16];
  // verilator lint_on MULTIDRIVEN
  logic        pick_found;
  logic        pick_bounded;
  logic [3:0]  pick_index;

  // binary search
  logic       active;
  logic [1:0] step;
  logic [7:0] search_base;
  logic [3:0] low_offset;
  logic [3:0] offset_kept;
  logic [3:0] offset_taken;
  logic       decided_before;
  logic [4:0] limit;
  logic       restart_pending;
  logic       bounded;
  logic [7:0] result;
  logic [7:0] result_before;
  logic [7:0] result_after;

  // restart frame
  logic [7:0] restart_distance;
  logic [7:0] frame_base;
  logic [8:0] frame_count;

  // the sign of each step is registered alone and resolved in the next cycle, so that it drives only
  // the address select in the loop
  assign low_offset = decided_before ? offset_kept : offset_taken;
  assign result = decided_before ? result_before : result_after;
  assign restart_distance = result - base;
  assign restart = restart_pending
                   && ({1'b0, restart_distance} < count)
                   && !(restart_distance == 8'd0 && span_write && count == 9'd256);
  assign restart_known = (low_offset == 4'd15) ? bounded : ({1'b0, low_offset} + 5'd1 < limit);
  assign frame_base = restart ? result : base;
  assign frame_count = restart ? count - {1'b0, restart_distance} : count;
  assign overwrite = span_write && frame_count == 9'd256;
  assign ring_count = frame_count;
  assign held_count = count;
  assign search_busy = active || restart_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      base <= '0;
      count <= '0;
    end else if (clear) begin
      head <= {7'd0, span_write};
      base <= '0;
      count <= {8'd0, span_write};
    end else begin
      head <= head + {7'd0, span_write};
      base <= frame_base + {3'd0, advance};
      count <= frame_count - {4'd0, advance} + {8'd0, span_write};
    end
  end

  // newest span
  logic [7:0] write_address;

  assign write_address = clear ? 8'd0 : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_start <= '0;
      newest_kind <= '0;
    end else if (clear && !span_write) begin
      newest_start <= '0;
      newest_kind <= '0;
    end else if (span_write) begin
      newest_start <= span_data[63:32];
      newest_kind <= span_data[1:0];
    end
  end

  // coarse entries, each written with the first span of its 16
  for (genvar b = 0; b < 16; b++) begin : coarse_entry
    logic write;
    logic entry_clk;

    assign write = span_write && write_address == {4'(b), 4'd0};

    clock_gate u_gate_coarse (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        coarse[b] <= '0;
      end else begin
        coarse[b] <= span_data[63:32];
      end
    end
  end

  // coarse pick, one cycle ahead of the decision
  logic [15:0] coarse_held;
  logic [15:0] coarse_after;
  logic [15:0] coarse_closed;
  logic [15:0] coarse_pick;
  logic [3:0]  oldest_coarse;
  logic [3:0]  pick_encoded;

  logic [15:0] coarse_earlier;

  for (genvar b = 0; b < 16; b++) begin : coarse_compare
    assign coarse_earlier[b] = cycle_earlier(pick_cycle, coarse[b]);
  end

  // a pick whose next coarse entry is held and later than the event bounds the search to its own 16 entries
  always_comb begin
    logic [7:0] coarse_age;
    oldest_coarse = base[7:4] + {3'd0, |base[3:0]};
    for (int b = 0; b < 16; b++) begin
      coarse_age = {4'(b), 4'd0} - base;
      coarse_held[b] = ({1'b0, coarse_age} < count);
      coarse_after[b] = coarse_held[b] && !coarse_earlier[b];
    end
    for (int b = 0; b < 16; b++) begin
      coarse_closed[b] = coarse_held[(b + 1) % 16] && 4'((b + 1) % 16) != oldest_coarse;
      coarse_pick[b] = coarse_after[b] && !(coarse_after[(b + 1) % 16] && coarse_closed[b]);
    end
    pick_encoded = '0;
    for (int b = 0; b < 16; b++) begin
      if (coarse_pick[b]) begin
        pick_encoded = 4'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_found <= 1'b0;
      pick_bounded <= 1'b0;
      pick_index <= '0;
      pick_ready <= 1'b0;
    end else begin
      pick_ready <= pick_current;
      pick_found <= |coarse_pick && !clear;
      pick_bounded <= |(coarse_pick & coarse_closed);
      pick_index <= pick_encoded;
    end
  end

  // search range
  logic [7:0] pick_address;
  logic [7:0] pick_age;
  logic [7:0] last_age;
  logic [7:0] range_age;
  logic [7:0] range_base;
  logic [8:0] range_room;
  logic [4:0] range_limit;

  assign pick_address = {pick_index, 4'd0};
  assign pick_age = pick_address - base;
  assign pick_far = pick_found && ({1'b0, pick_age} < count) && (pick_age >= {3'd0, window_count});
  assign last_age = {3'd0, window_count} - 8'd1;
  assign range_age = pick_far ? pick_age : last_age;
  assign range_base = base + range_age;
  assign range_room = count - {1'b0, range_age};
  assign range_limit = (range_room >= 9'd16) ? 5'd16 : range_room[4:0];

  // probe addresses
  logic [4:0]  probe_offset;
  logic [4:0]  half_step;
  logic        forced;
  logic [3:0]  offset_after;
  (* keep *) logic [7:0] address_after;
  (* keep *) logic [7:0] address_before;
  logic [7:0]  refill_address;
  (* keep *) logic probe_before;
  logic [7:0]  read_address;

  assign probe_offset = {1'b0, low_offset} + (5'd1 << step);
  assign half_step = (step == 2'd0) ? 5'd0 : (5'd1 << (step - 2'd1));
  assign forced = probe_offset >= limit;
  assign offset_after = forced ? low_offset : probe_offset[3:0];
  assign refill_address = frame_base + {3'd0, refill_age};

  always_comb begin
    if (active) begin
      address_before = search_base + {4'd0, low_offset} + {3'd0, half_step};
      address_after = forced ? address_before : search_base + {3'd0, probe_offset} + {3'd0, half_step};
    end else if (search_start) begin
      address_before = range_base + 8'd8;
      address_after = range_base + 8'd8;
    end else begin
      address_before = refill_address;
      address_after = refill_address;
    end
  end

  // the step loop: start-cycle SRAM output, the sign of one subtraction, one select into the address
  // pins. The mapper sees the SRAM output as arriving at the clock edge and would trade this tree for a
  // smaller chain, so every level is kept as a cut point. Levels alternate in polarity so that each maps
  // to one inverting gate.
  (* keep *) logic [31:0] probe_generate;
  (* keep *) logic [31:1] probe_propagate;
  (* keep *) logic [15:0] level1_generate_n;
  (* keep *) logic [15:1] level1_propagate_n;
  (* keep *) logic [7:0]  level2_generate;
  (* keep *) logic [7:1]  level2_propagate;
  (* keep *) logic [3:0]  level3_generate_n;
  (* keep *) logic [3:1]  level3_propagate_n;
  (* keep *) logic [1:0]  level4_generate;
  (* keep *) logic        level4_propagate;
  (* keep *) logic        probe_carry_n;
  (* keep *) logic        probe_sign_base;

  assign probe_generate = {event_cycle[30:0] & ~read_start[30:0], 1'b1};
  assign probe_propagate = event_cycle[30:0] | ~read_start[30:0];

  for (genvar j = 0; j < 16; j++) begin : level1
    assign level1_generate_n[j] = !(probe_generate[2 * j + 1] || (probe_propagate[2 * j + 1] && probe_generate[2 * j]));
    if (j > 0) begin : upper
      assign level1_propagate_n[j] = !(probe_propagate[2 * j + 1] && probe_propagate[2 * j]);
    end
  end

  for (genvar j = 0; j < 8; j++) begin : level2
    assign level2_generate[j] = !(level1_generate_n[2 * j + 1] && (level1_propagate_n[2 * j + 1] || level1_generate_n[2 * j]));
    if (j > 0) begin : upper
      assign level2_propagate[j] = !(level1_propagate_n[2 * j + 1] || level1_propagate_n[2 * j]);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : level3
    assign level3_generate_n[j] = !(level2_generate[2 * j + 1] || (level2_propagate[2 * j + 1] && level2_generate[2 * j]));
    if (j > 0) begin : upper
      assign level3_propagate_n[j] = !(level2_propagate[2 * j + 1] && level2_propagate[2 * j]);
    end
  end

  assign level4_generate[0] = !(level3_generate_n[1] && (level3_propagate_n[1] || level3_generate_n[0]));
  assign level4_generate[1] = !(level3_generate_n[3] && (level3_propagate_n[3] || level3_generate_n[2]));
  assign level4_propagate = !(level3_propagate_n[3] || level3_propagate_n[2]);
  assign probe_carry_n = !(level4_generate[1] || (level4_propagate && level4_generate[0]));
  assign probe_sign_base = event_cycle[31] ^ read_start[31];
  assign probe_before = probe_sign_base ^ probe_carry_n;

  assign read_address = probe_before ? address_before : address_after;

  // search control
  logic search_stop;
  logic range_load;
  logic step_load;
  logic result_load;

  assign search_stop = clear || abort;
  assign range_load = !search_stop && !active && search_start;
  assign step_load = !search_stop && (active || search_start);
  assign result_load = !search_stop && active && step == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      decided_before <= 1'b0;
      restart_pending <= 1'b0;
    end else if (search_stop) begin
      active <= 1'b0;
      restart_pending <= 1'b0;
    end else if (active) begin
      decided_before <= probe_before;
      if (step == 2'd0) begin
        active <= 1'b0;
        restart_pending <= 1'b1;
      end
    end else if (search_start) begin
      active <= 1'b1;
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= 1'b0;
    end
  end

  // search bounds
  logic range_clk;

  clock_gate u_gate_range (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_base <= '0;
      limit <= '0;
      bounded <= 1'b0;
    end else begin
      search_base <= range_base;
      limit <= range_limit;
      bounded <= pick_found && pick_bounded && ({1'b0, pick_age} < count);
    end
  end

  // search steps
  logic step_clk;

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      offset_kept <= '0;
      offset_taken <= '0;
    end else if (active) begin
      step <= step - 2'd1;
      offset_kept <= low_offset;
      offset_taken <= offset_after;
    end else begin
      step <= 2'd3;
      offset_kept <= '0;
      offset_taken <= '0;
    end
  end

  // search result
  logic result_clk;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_before <= '0;
      result_after <= '0;
    end else begin
      result_before <= address_before;
      result_after <= address_after;
    end
  end

  // ring memories
  logic start_read;
  logic body_read;

  logic [7:0] body_address;

  // the body SRAM reads the search result a cycle after the start-cycle SRAM, from a register, so that
  // its address pins stay out of the step loop
  assign start_read = active || search_start || refill_issue;
  assign body_read = refill_issue || restart_pending;
  assign body_address = restart_pending ? result : refill_address;

  sram_2p_256x32 u_start_ram (
    .write_clk     (clk),
    .write_enable  (span_write),
    .write_address (write_address),
    .write_data    (span_data[63:32]),
    .read_clk      (clk),
    .read_enable   (start_read),
    .read_address  (read_address),
    .read_data     (read_start)
  );

  sram_2p_256x32 u_body_ram (
    .write_clk     (clk),
    .write_enable  (span_write),
    .write_address (write_address),
    .write_data    (span_data[31:0]),
    .read_clk      (clk),
    .read_enable   (body_read),
    .read_address  (body_address),
    .read_data     (read_body)
  );

endmodule
