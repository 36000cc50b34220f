module shadow_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        program_write,
  input  logic [8:0]  program_address,
  input  logic [63:0] program_data,

  input  logic        run_start,
  input  logic [8:0]  start_address,
  input  logic        run_stop,

  input  logic [3:0]  port_enable,
  input  logic [3:0]  span_ready,
  input  logic [3:0]  span_wait,
  input  logic [3:0]  stream_idle,

  output logic        span_valid,
  output logic [63:0] span_data,
  output logic        running,
  output logic        program_error
);

  localparam logic [3:0] VEC       = 4'd0;
  localparam logic [3:0] RPT       = 4'd1;
  localparam logic [3:0] SCAN      = 4'd2;
  localparam logic [3:0] LOOP      = 4'd3;
  localparam logic [3:0] ENDLOOP   = 4'd4;
  localparam logic [3:0] REPEAT    = 4'd5;
  localparam logic [3:0] ENDREPEAT = 4'd6;
  localparam logic [3:0] CALL      = 4'd7;
  localparam logic [3:0] RET       = 4'd8;
  localparam logic [3:0] JUMP      = 4'd9;
  localparam logic [3:0] HALT      = 4'd15;

  localparam logic [1:0] KIND_END = 2'd3;

  logic [56:0] instruction;
  logic [63:0] read_data;
  logic [6:0]  reserved_unused;
  logic        loading;
  logic        stop_pending;
  logic [8:0]  pc;
  logic [8:0]  pc_next;
  logic [31:0] cycle_counter;

  logic [3:0]  opcode;
  logic [19:0] vector_address;
  logic [23:0] count;
  logic [8:0]  target;

  logic        executing;
  logic        gives_span;
  logic        illegal;
  logic        stack_fault;
  logic        halting;
  logic        any_wait;
  logic        broadcast_ok;
  logic        end_ok;
  logic        advance;
  logic [8:0]  next_address;

  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;

  logic        loop_push;
  logic        loop_pop;
  logic        loop_next;
  logic [42:0] loop_top;
  logic        loop_empty;
  logic        loop_full;
  logic [8:0]  loop_start;
  logic [23:0] loop_remaining;
  logic [9:0]  loop_iteration;
  logic        loop_more;

  logic        repeat_push;
  logic        repeat_pop;
  logic        repeat_next;
  logic [32:0] repeat_top;
  logic        repeat_empty;
  logic        repeat_full;
  logic [8:0]  repeat_start;
  logic [23:0] repeat_remaining;
  logic        repeat_more;

  logic        call_push;
  logic        call_pop;
  logic [8:0]  call_top;
  logic        call_empty;
  logic        call_full;

  // flow program memory
  sram_1p_512x64 u_sram (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (program_data),
    .read_data    (read_data)
  );

  // the memory output holds between reads, so the instruction register loads it every cycle
  // and nothing sits between the two (the reserved bits are not kept)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= '0;
    end else begin
      instruction <= {read_data[63:16], read_data[8:0]};
    end
  end

  assign reserved_unused = read_data[15:9];

  assign opcode         = instruction[56:53];
  assign vector_address = instruction[52:33];
  assign count          = instruction[32:9] == '0 ? 24'd1 : instruction[32:9];
  assign target         = instruction[8:0];

  // decode
  assign executing   = running && !loading;
  assign gives_span  = opcode == VEC || opcode == RPT || opcode == SCAN;
  assign illegal     = opcode >= 4'd10 && opcode <= 4'd14;
  assign stack_fault = (opcode == LOOP && loop_full)
                       || (opcode == ENDLOOP && loop_empty)
                       || (opcode == REPEAT && repeat_full)
                       || (opcode == ENDREPEAT && repeat_empty)
                       || (opcode == CALL && call_full)
                       || (opcode == RET && call_empty);
  assign halting     = stop_pending || opcode == HALT || illegal || stack_fault;

  // broadcast rule
  assign any_wait     = |(span_wait & port_enable);
  assign broadcast_ok = &(~port_enable | span_ready | (stream_idle & {4{any_wait}}));

  // an end span may overwrite the oldest span of every idle ring, or a STOP with full rings
  // and idle streams would never leave
  assign end_ok       = &(~port_enable | span_ready | stream_idle);
  assign advance      = executing && (halting ? end_ok : gives_span ? broadcast_ok : 1'b1);

  // next address, from the registered instruction and the stack tops
  assign {loop_start, loop_remaining, loop_iteration} = loop_top;
  assign {repeat_start, repeat_remaining}             = repeat_top;
  assign loop_more   = loop_remaining != 24'd1;
  assign repeat_more = repeat_remaining != 24'd1;
  assign pc_next     = pc + 9'd1;

  always_comb begin
    case (opcode)
      CALL,
      JUMP:      next_address = target;
      RET:       next_address = call_top;
      ENDLOOP:   next_address = loop_more ? loop_start : pc_next;
      ENDREPEAT: next_address = repeat_more ? repeat_start : pc_next;
      default:   next_address = pc_next;
    endcase
  end

  // memory port: program writes and the start fetch while stopped, instruction fetch while running
  assign memory_enable  = running ? advance && !halting : program_write || run_start;
  assign memory_write   = !running && !run_start && program_write;
  assign memory_address = running ? next_address : run_start ? start_address : program_address;

  // stacks
  assign loop_push   = advance && !halting && opcode == LOOP;
  assign loop_pop    = advance && !halting && opcode == ENDLOOP && !loop_more;
  assign loop_next   = advance && !halting && opcode == ENDLOOP && loop_more;
  assign repeat_push = advance && !halting && opcode == REPEAT;
  assign repeat_pop  = advance && !halting && opcode == ENDREPEAT && !repeat_more;
  assign repeat_next = advance && !halting && opcode == ENDREPEAT && repeat_more;
  assign call_push   = advance && !halting && opcode == CALL;
  assign call_pop    = advance && !halting && opcode == RET;

  flow_stack #(
    .WIDTH (43)
  ) u_loop_stack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (run_start),
    .push        (loop_push),
    .pop         (loop_pop),
    .update      (loop_next),
    .push_data   ({pc_next, count, 10'd0}),
    .update_data ({loop_start, loop_remaining - 24'd1, loop_iteration + 10'd1}),
    .top         (loop_top),
    .empty       (loop_empty),
    .full        (loop_full)
  );

  flow_stack #(
    .WIDTH (33)
  ) u_repeat_stack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (run_start),
    .push        (repeat_push),
    .pop         (repeat_pop),
    .update      (repeat_next),
    .push_data   ({pc_next, count}),
    .update_data ({repeat_start, repeat_remaining - 24'd1}),
    .top         (repeat_top),
    .empty       (repeat_empty),
    .full        (repeat_full)
  );

  flow_stack #(
    .WIDTH (9)
  ) u_call_stack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (run_start),
    .push        (call_push),
    .pop         (call_pop),
    .update      (1'b0),
    .push_data   (pc_next),
    .update_data (9'd0),
    .top         (call_top),
    .empty       (call_empty),
    .full        (call_full)
  );

  // run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      loading      <= 1'b0;
      stop_pending <= 1'b0;
      pc           <= '0;
    end else if (!running) begin
      stop_pending <= 1'b0;
      if (run_start) begin
        running <= 1'b1;
        loading <= 1'b1;
        pc      <= start_address;
      end
    end else begin
      if (run_stop) begin
        stop_pending <= 1'b1;
      end
      if (loading) begin
        loading <= 1'b0;
      end else if (advance) begin
        if (halting) begin
          running <= 1'b0;
        end else begin
          loading <= 1'b1;
          pc      <= next_address;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_error <= 1'b0;
    end else if (advance && !stop_pending && (illegal || stack_fault)) begin
      program_error <= 1'b1;
    end
  end

  // spans and the cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_counter <= '0;
      span_valid    <= 1'b0;
      span_data     <= '0;
    end else begin
      span_valid <= advance && (gives_span || halting);
      if (run_start && !running) begin
        cycle_counter <= '0;
      end else if (advance && halting) begin
        span_data <= {cycle_counter, 20'd0, 10'd0, KIND_END};
      end else if (advance && gives_span) begin
        span_data     <= {cycle_counter, vector_address, loop_empty ? 10'd0 : loop_iteration, opcode[1:0]};
        cycle_counter <= cycle_counter + {8'd0, count};
      end
    end
  end

endmodule
