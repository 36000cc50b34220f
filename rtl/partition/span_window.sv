module span_window #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        decide,
  input  logic [31:0] event_cycle,
  input  logic [31:0] horizon,
  input  logic        force_older,
  input  logic        at_newest,

  input  logic [8:0]  ring_count,
  input  logic [8:0]  held_count,
  input  logic        overwrite,
  input  logic        span_write,
  input  logic [63:0] span_data,

  input  logic        search_busy,
  input  logic        pick_far,
  input  logic        pick_ready,
  input  logic        restart,
  input  logic        restart_known,
  input  logic [31:0] read_start,
  input  logic [31:0] read_body,

  output logic        retire,
  output logic        retire_nocontext,
  output logic [19:0] retire_start,
  output logic [31:0] retire_body,
  output logic        search_start,
  output logic        refill_issue,
  output logic [4:0]  refill_age,
  output logic [4:0]  advance,
  output logic [4:0]  window_count,
  output logic        base_loaded,
  output logic [31:0] base_start
);

  localparam logic [1:0] KIND_END = 2'd3;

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


  logic [31:0] slot_start [DEPTH];
  logic [31:0] slot_body  [DEPTH];
  logic [4:0]  slot_age   [DEPTH];

  logic [4:0]       loaded;
  logic             inflight;
  logic [DEPTH-1:0] inflight_slot;
  logic             known;
  logic             body_pending;
  logic [DEPTH-1:0] body_slot;

  // per-slot compare
  logic [DEPTH-1:0] earlier;
  logic [DEPTH-1:0] at_or_after;
  logic [DEPTH-1:0] is_end;
  logic [DEPTH-1:0] is_loaded;
  logic [DEPTH-1:0] is_last;
  logic [DEPTH-1:0] is_base;
  logic [DEPTH-1:0] is_second;
  logic [DEPTH-1:0] hit_inner;
  logic [31:0]      body_now [DEPTH];

  for (genvar s = 0; s < DEPTH; s++) begin : compare
    assign earlier[s] = cycle_earlier(event_cycle, slot_start[s]);
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      at_or_after[s] = !earlier[s];
      body_now[s] = (body_pending && body_slot[s]) ? read_body : slot_body[s];
      is_end[s] = (slot_body[s][1:0] == KIND_END);
      is_loaded[s] = (slot_age[s] < loaded);
      is_last[s] = (slot_age[s] == loaded - 5'd1) && (loaded != 5'd0);
      is_base[s] = (slot_age[s] == 5'd0);
      is_second[s] = (slot_age[s] == 5'd1);
    end
    for (int s = 0; s < DEPTH; s++) begin
      hit_inner[s] = is_loaded[s] && !is_last[s] && at_or_after[s] && !at_or_after[(s + 1) % DEPTH];
    end
  end

  logic last_after;
  logic last_end;
  logic base_after;
  logic older;
  logic newest_loaded;

  assign last_after = |(is_last & at_or_after);
  assign last_end = |(is_last & is_end);
  assign base_after = |(is_base & at_or_after);
  assign older = force_older || ((loaded != 5'd0) && !base_after);
  assign newest_loaded = ({4'd0, loaded} == held_count);

  // decision
  logic take_inner;
  logic take_last;

  always_comb begin
    retire = 1'b0;
    take_inner = 1'b0;
    take_last = 1'b0;
    search_start = 1'b0;
    if (decide && held_count != 9'd0 && loaded != 5'd0) begin
      if (older) begin
        retire = 1'b1;
      end else if (|hit_inner) begin
        retire = 1'b1;
        take_inner = 1'b1;
      end else if (last_after) begin
        if (newest_loaded) begin
          if ((last_end || at_newest) && !body_pending) begin
            retire = 1'b1;
            take_last = 1'b1;
          end
        end else if (known && loaded == 5'd1) begin
          retire = 1'b1;
          take_last = 1'b1;
        end else if ((loaded == 5'(DEPTH) || pick_far) && pick_ready) begin
          search_start = 1'b1;
        end
      end
    end
  end

  logic [DEPTH-1:0] hit;
  logic [4:0]       hit_age;
  logic             hit_end;

  always_comb begin
    hit = (take_inner ? hit_inner : '0) | (take_last ? is_last : '0);
    hit_age = '0;
    hit_end = 1'b0;
    retire_start = '0;
    retire_body = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (hit[s]) begin
        hit_age = hit_age | slot_age[s];
        hit_end = hit_end | (body_now[s][1:0] == KIND_END);
        retire_start = retire_start | slot_start[s][19:0];
        retire_body = retire_body | body_now[s];
      end
    end
  end

  assign retire_nocontext = older || hit_end;

  // freeing by the horizon
  logic [31:0] second_start;
  logic        horizon_earlier;
  logic        free_one;

  always_comb begin
    second_start = '0;
    base_start = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (is_second[s]) begin
        second_start = second_start | slot_start[s];
      end
      if (is_base[s]) begin
        base_start = base_start | slot_start[s];
      end
    end
  end

  assign horizon_earlier = cycle_earlier(horizon, second_start);

  // an event past the last loaded span holds the base until the window is full, since a window that walks a
  // span per cycle towards a far event never fills and never starts the search
  logic walk_held;

  assign walk_held = decide && last_after && !newest_loaded && loaded != 5'(DEPTH);
  assign free_one = !restart && !walk_held && loaded >= 5'd2 && !horizon_earlier;

  always_comb begin
    advance = 5'd0;
    if (!restart) begin
      if (retire && (take_inner || take_last)) begin
        advance = hit_age;
      end
      if ((free_one || overwrite) && advance == 5'd0) begin
        advance = 5'd1;
      end
    end
  end

  // refill and restart frame
  logic [4:0]       frame_loaded;
  logic             frame_inflight;
  logic [DEPTH-1:0] frame_return;
  logic [4:0]       requested;
  logic             refill_want;
  logic             bypass;
  logic [DEPTH-1:0] is_fill;
  logic [4:0]       loaded_before;

  assign frame_loaded = restart ? 5'd0 : loaded;
  assign frame_inflight = restart || inflight;
  assign frame_return = restart ? is_base : inflight_slot;
  assign requested = frame_loaded + 5'(frame_inflight);
  assign refill_want = ({4'd0, requested} < ring_count) && (requested < 5'(DEPTH));
  assign refill_issue = refill_want && !search_busy && !search_start && !clear;
  assign refill_age = requested;
  assign bypass = span_write && !refill_issue && ({4'd0, requested} == ring_count) && (requested < 5'(DEPTH));
  assign loaded_before = requested + 5'(bypass);

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      is_fill[s] = (slot_age[s] == requested);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      inflight <= 1'b0;
      inflight_slot <= '0;
      known <= 1'b0;
      body_pending <= 1'b0;
      body_slot <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        slot_age[s] <= 5'(s);
      end
    end else if (clear) begin
      loaded <= '0;
      inflight <= 1'b0;
      inflight_slot <= '0;
      known <= 1'b0;
      body_pending <= 1'b0;
      body_slot <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        slot_age[s] <= 5'(s);
      end
    end else begin
      loaded <= (loaded_before > advance) ? loaded_before - advance : 5'd0;
      inflight <= refill_issue && (requested >= advance);
      inflight_slot <= is_fill;
      body_pending <= restart;
      body_slot <= is_base;
      for (int s = 0; s < DEPTH; s++) begin
        slot_age[s] <= (slot_age[s] >= advance) ? slot_age[s] - advance : slot_age[s] + 5'(DEPTH) - advance;
      end
      if (restart) begin
        known <= restart_known;
      end else if (retire || advance != 5'd0) begin
        known <= 1'b0;
      end
    end
  end

  // slot contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        slot_start[s] <= '0;
        slot_body[s] <= '0;
      end
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        if (frame_inflight && frame_return[s]) begin
          slot_start[s] <= read_start;
          if (!restart) begin
            slot_body[s] <= read_body;
          end
        end else if (bypass && is_fill[s]) begin
          slot_start[s] <= span_data[63:32];
          slot_body[s] <= span_data[31:0];
        end else if (body_pending && body_slot[s]) begin
          slot_body[s] <= read_body;
        end
      end
    end
  end

  assign window_count = loaded;
  assign base_loaded = (loaded != 5'd0);

endmodule
