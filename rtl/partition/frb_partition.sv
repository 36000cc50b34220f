module frb_partition #(
  parameter int WINDOW_DEPTH = 5
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,

  input  logic [1:0]  part_id,
  input  logic        port_enable,
  input  logic        port_reset,

  input  logic        event_valid,
  input  logic [31:0] event_cycle,
  input  logic [15:0] event_mask,
  input  logic        event_dropped,
  output logic        event_ready,
  input  logic        stream_empty,

  input  logic        span_valid,
  input  logic [63:0] span_data,
  input  logic        run_start,
  input  logic [31:0] tester_horizon,
  input  logic [31:0] lag,
  output logic        span_ready,
  output logic        span_wait,
  output logic        stream_idle,
  output logic [31:0] port_horizon,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,
  output logic [3:0]  nocontext_count
);

  localparam logic [1:0] KIND_END = 2'd3;

  // the chain is stitched by the flow
  assign scan_out = 1'b0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = test_mode ^ scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // input registers
  logic        event_valid_q;
  logic [31:0] event_cycle_q;
  logic [15:0] event_mask_q;
  logic        event_dropped_q;
  logic        event_offered_ready;
  logic        stream_empty_q;
  logic        span_valid_q;
  logic [63:0] span_data_q;
  logic        run_start_q;
  logic [31:0] tester_horizon_q;
  logic [31:0] lag_q;
  logic [1:0]  part_id_q;
  logic        port_enable_q;
  logic        port_reset_q;
  logic        record_ready_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      event_cycle_q <= '0;
      event_mask_q <= '0;
      event_dropped_q <= 1'b0;
      event_offered_ready <= 1'b0;
      stream_empty_q <= 1'b1;
      span_valid_q <= 1'b0;
      span_data_q <= '0;
      run_start_q <= 1'b0;
      tester_horizon_q <= '0;
      lag_q <= '0;
      part_id_q <= '0;
      port_enable_q <= 1'b0;
      port_reset_q <= 1'b1;
      record_ready_q <= 1'b0;
    end else begin
      event_valid_q <= event_valid;
      event_cycle_q <= event_cycle;
      event_mask_q <= event_mask;
      event_dropped_q <= event_dropped;
      event_offered_ready <= event_ready;
      stream_empty_q <= stream_empty;
      span_valid_q <= span_valid;
      span_data_q <= span_data;
      run_start_q <= run_start;
      tester_horizon_q <= tester_horizon;
      lag_q <= lag;
      part_id_q <= part_id;
      port_enable_q <= port_enable;
      port_reset_q <= port_reset;
      record_ready_q <= record_ready;
    end
  end

  // event queue: one waiting entry and the head
  logic        take;
  logic        idle_now;
  logic        pending_valid;
  logic [31:0] pending_cycle;
  logic [15:0] pending_mask;
  logic        pending_dropped;
  logic        head_valid;
  logic [31:0] head_cycle;
  logic [15:0] head_mask;
  logic        head_dropped;
  logic        head_marker;
  logic        head_retire;
  logic        head_free;
  logic        head_load;
  logic [31:0] next_cycle;
  logic [15:0] next_mask;
  logic        next_dropped;
  logic        head_valid_next;
  logic        pending_valid_next;

  assign take = event_valid_q && event_offered_ready && !port_reset_q;
  assign idle_now = port_reset_q || (stream_empty_q && !take && !pending_valid && !head_valid);
  assign head_marker = (head_mask == 16'd0);
  assign head_free = !head_valid || head_retire;
  assign head_load = head_free && (pending_valid || take) && !port_reset_q;
  assign next_cycle = pending_valid ? pending_cycle : event_cycle_q;
  assign next_mask = pending_valid ? pending_mask : event_mask_q;
  assign next_dropped = pending_valid ? pending_dropped : event_dropped_q;

  always_comb begin
    if (port_reset_q) begin
      head_valid_next = 1'b0;
      pending_valid_next = 1'b0;
    end else if (head_free) begin
      head_valid_next = pending_valid || take;
      pending_valid_next = pending_valid && take;
    end else begin
      head_valid_next = 1'b1;
      pending_valid_next = pending_valid || take;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      pending_valid <= 1'b0;
      event_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      pending_valid <= pending_valid_next;
      // room for the event now in flight and one more
      event_ready <= !port_reset_q
                     && ({1'b0, head_valid_next} + {1'b0, pending_valid_next} + {1'b0, event_ready} <= 2'd1);
    end
  end

  // head event
  logic head_clk;

  clock_gate u_gate_head (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_cycle <= '0;
      head_mask <= '0;
      head_dropped <= 1'b0;
    end else begin
      head_cycle <= next_cycle;
      head_mask <= next_mask;
      head_dropped <= next_dropped;
    end
  end

  // waiting event
  logic pending_load;
  logic pending_clk;

  assign pending_load = take && (pending_valid || !head_free);

  clock_gate u_gate_pending (
    .clk         (core_clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_cycle <= '0;
      pending_mask <= '0;
      pending_dropped <= 1'b0;
    end else begin
      pending_cycle <= event_cycle_q;
      pending_mask <= event_mask_q;
      pending_dropped <= event_dropped_q;
    end
  end

  // window and history
  logic        decide;
  logic        head_at_newest;
  logic        room;
  logic        retire;
  logic        retire_nocontext;
  logic [19:0] retire_start;
  logic [31:0] retire_body;
  logic        search_start;
  logic        refill_issue;
  logic [4:0]  refill_age;
  logic [4:0]  advance;
  logic [4:0]  window_count;
  logic        base_loaded;
  logic [31:0] base_start;
  logic [8:0]  ring_count;
  logic [8:0]  held_count;
  logic        overwrite;
  logic [31:0] newest_start;
  logic [1:0]  newest_kind;
  logic        pick_far;
  logic        search_busy;
  logic        restart;
  logic        restart_known;
  logic [31:0] read_start;
  logic [31:0] read_body;
  logic [31:0] pick_cycle;
  logic        pick_current;
  logic        pick_ready;

  // positions against the newest span
  // Markers that arrive faster than the spans can take the horizon and the head event more than 2^31
  // cycles past every held span, where a serial comparison gives the wrong sign. Their distance to the
  // newest span is therefore kept exactly and decides those cases.
  localparam int LEAD_BITS = 35;

  logic [31:0]                 newest_before;
  logic [31:0]                 span_step;
  logic [31:0]                 event_step;
  logic signed [LEAD_BITS-1:0] head_lead;
  logic signed [LEAD_BITS-1:0] head_lead_kept;
  logic signed [LEAD_BITS-1:0] head_lead_moved;
  logic signed [LEAD_BITS-1:0] head_lead_next;
  logic                        head_beyond;
  logic                        head_far_behind;
  logic [31:0]                 horizon;
  logic signed [LEAD_BITS-1:0] horizon_lead;
  logic [31:0]                 horizon_before;
  logic signed [LEAD_BITS-1:0] horizon_lead_before;

  // a new head event is placed from the horizon rather than from the previous event, because a port that
  // stayed silent while the tester moved on by more than 2^31 cycles was carried along by the tester horizon
  assign newest_before = run_start_q ? 32'd0 : newest_start;
  assign horizon_before = run_start_q ? 32'd0 : horizon;
  assign horizon_lead_before = run_start_q ? '0 : horizon_lead;
  assign span_step = span_valid_q ? span_data_q[63:32] - newest_before : 32'd0;
  assign event_step = next_cycle - horizon_before;

  // both sums are formed ahead of the late head_load select
  assign head_lead_kept = head_lead - LEAD_BITS'(span_step);
  assign head_lead_moved = horizon_lead_before - LEAD_BITS'(span_step) + LEAD_BITS'($signed(event_step));
  assign head_lead_next = head_load ? head_lead_moved : head_lead_kept;
  assign head_beyond = (head_lead > 0);

  // held spans cover a little more than 2^30 cycles once the spans in flight have arrived, so an event
  // 1.5 * 2^30 cycles before the newest span is older than the ring, and one nearer lies within 2^31 of
  // every held span
  assign head_far_behind = (head_lead < -(LEAD_BITS'(3) <<< 29));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lead <= '0;
    end else begin
      head_lead <= head_lead_next;
    end
  end

  // horizon
  logic [31:0]                 tester_floor;
  logic [31:0]                 floor_margin;
  logic signed [LEAD_BITS-1:0] floor_lead;
  logic signed [LEAD_BITS-1:0] horizon_lead_raised;
  logic                        raise_head;
  logic                        raise_floor;
  logic [31:0]                 free_horizon;

  // the tester horizon raises the horizon only while the stream is idle, and a tester horizon formed
  // from port horizons of the previous run is still in flight for some cycles after run_start, so it
  // is ignored until the guard has run out
  logic [3:0] floor_guard;
  logic       guard_done;
  logic       floor_usable;

  assign guard_done = (floor_guard == 4'd0);
  assign floor_usable = guard_done && idle_now;
  assign floor_margin = tester_floor - horizon;
  assign floor_lead = horizon_lead + LEAD_BITS'($signed(floor_margin));
  assign raise_head = head_valid && (head_lead > horizon_lead);
  assign raise_floor = !head_valid && floor_usable && !floor_margin[31] && floor_margin != 32'd0;

  always_comb begin
    if (run_start_q) begin
      horizon_lead_raised = '0;
    end else if (raise_head) begin
      horizon_lead_raised = head_lead;
    end else if (raise_floor) begin
      horizon_lead_raised = floor_lead;
    end else begin
      horizon_lead_raised = horizon_lead;
    end
  end

  // spans up to the newest are freed alike whether the horizon is at the newest span or beyond it
  assign free_horizon = (horizon_lead > 0) ? newest_start : horizon;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tester_floor <= '0;
      floor_guard <= '0;
      horizon <= '0;
      horizon_lead <= '0;
    end else begin
      tester_floor <= tester_horizon_q - lag_q;
      if (run_start_q) begin
        floor_guard <= 4'd15;
      end else if (!guard_done) begin
        floor_guard <= floor_guard - 4'd1;
      end
      if (run_start_q) begin
        horizon <= '0;
      end else if (raise_head) begin
        horizon <= head_cycle;
      end else if (raise_floor) begin
        horizon <= tester_floor;
      end
      horizon_lead <= horizon_lead_raised - LEAD_BITS'(span_step);
    end
  end

  assign head_at_newest = (head_cycle == newest_start);
  assign decide = head_valid && !head_marker && !search_busy && room && !port_reset_q
                  && !(head_beyond && newest_kind != KIND_END);

  // the coarse pick is taken one cycle ahead, so a head replaced on retirement gets a stale pick for a cycle
  assign pick_cycle = head_valid ? head_cycle : next_cycle;
  assign pick_current = !(head_valid && head_retire);

  span_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .clear            (run_start_q),
    .decide           (decide),
    .event_cycle      (head_cycle),
    .horizon          (free_horizon),
    .force_older      (head_far_behind),
    .at_newest        (head_at_newest),
    .ring_count       (ring_count),
    .held_count       (held_count),
    .overwrite        (overwrite),
    .span_write       (span_valid_q),
    .span_data        (span_data_q),
    .search_busy      (search_busy),
    .pick_far         (pick_far),
    .pick_ready       (pick_ready),
    .restart          (restart),
    .restart_known    (restart_known),
    .read_start       (read_start),
    .read_body        (read_body),
    .retire           (retire),
    .retire_nocontext (retire_nocontext),
    .retire_start     (retire_start),
    .retire_body      (retire_body),
    .search_start     (search_start),
    .refill_issue     (refill_issue),
    .refill_age       (refill_age),
    .advance          (advance),
    .window_count     (window_count),
    .base_loaded      (base_loaded),
    .base_start       (base_start)
  );

  span_history u_history (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (run_start_q),
    .abort         (port_reset_q),
    .span_write    (span_valid_q),
    .span_data     (span_data_q),
    .pick_cycle    (pick_cycle),
    .pick_current  (pick_current),
    .event_cycle   (head_cycle),
    .search_start  (search_start),
    .window_count  (window_count),
    .refill_issue  (refill_issue),
    .refill_age    (refill_age),
    .advance       (advance),
    .ring_count    (ring_count),
    .held_count    (held_count),
    .overwrite     (overwrite),
    .newest_start  (newest_start),
    .newest_kind   (newest_kind),
    .pick_far      (pick_far),
    .pick_ready    (pick_ready),
    .search_busy   (search_busy),
    .restart       (restart),
    .restart_known (restart_known),
    .read_start    (read_start),
    .read_body     (read_body)
  );

  assign head_retire = (head_valid && head_marker) || retire;

  // dropped flag waiting for the next record
  logic dropped_waiting;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_waiting <= 1'b0;
    end else if (port_reset_q) begin
      dropped_waiting <= 1'b0;
    end else if (head_valid && head_marker) begin
      dropped_waiting <= dropped_waiting || head_dropped;
    end else if (retire) begin
      dropped_waiting <= 1'b0;
    end
  end

  // selected span
  logic        selected_valid;
  logic        selected_nocontext;
  logic        selected_dropped;
  logic [31:0] selected_cycle;
  logic [19:0] selected_start;
  logic [31:0] selected_body;
  logic [15:0] selected_mask;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= retire;
    end
  end

  logic selected_clk;

  clock_gate u_gate_selected (
    .clk         (core_clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_nocontext <= 1'b0;
      selected_dropped <= 1'b0;
      selected_cycle <= '0;
      selected_start <= '0;
      selected_body <= '0;
      selected_mask <= '0;
    end else begin
      selected_nocontext <= retire_nocontext;
      selected_dropped <= head_dropped || dropped_waiting;
      selected_cycle <= head_cycle;
      selected_start <= retire_start;
      selected_body <= retire_body;
      selected_mask <= head_mask;
    end
  end

  // context and record
  logic        context_valid;
  logic        context_nocontext;
  logic        context_dropped;
  logic [15:0] context_mask;
  logic [41:0] context_field;
  logic [2:0]  record_room;

  context_unit u_context (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .in_valid      (selected_valid),
    .in_nocontext  (selected_nocontext),
    .in_dropped    (selected_dropped),
    .in_cycle      (selected_cycle),
    .in_start      (selected_start),
    .in_body       (selected_body),
    .in_mask       (selected_mask),
    .out_valid     (context_valid),
    .out_nocontext (context_nocontext),
    .out_dropped   (context_dropped),
    .out_mask      (context_mask),
    .out_context   (context_field)
  );

  assign room = record_room > ({2'd0, selected_valid} + {2'd0, context_valid});

  record_packer u_packer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .port                (part_id_q),
    .in_valid            (context_valid),
    .in_nocontext        (context_nocontext),
    .in_dropped          (context_dropped),
    .in_mask             (context_mask),
    .in_context          (context_field),
    .free                (record_room),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_taken_sample (record_ready_q),
    .nocontext_count     (nocontext_count)
  );

  // flow control
  logic [31:0] held_cover;
  logic        cover_short;

  assign held_cover = newest_start - base_start;
  assign cover_short = (held_cover < 32'h4000_0000);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
      span_wait <= 1'b0;
      stream_idle <= 1'b1;
    end else begin
      span_ready <= !port_enable_q
                    || (held_count <= 9'd252
                        && (held_count == 9'd0 || (base_loaded && cover_short)));
      span_wait <= port_enable_q && head_valid && !head_marker && !port_reset_q
                   && (held_count == 9'd0 || (head_beyond && newest_kind != KIND_END));
      stream_idle <= idle_now;
    end
  end

  assign port_horizon = horizon;

endmodule
