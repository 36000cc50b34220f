module config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        frame_valid,
  input  logic [47:0] frame,

  input  logic        running,
  input  logic        program_error,
  input  logic [3:0]  stream_idle,
  input  logic [31:0] dropped_counts,
  input  logic [15:0] nocontext_counts,
  input  logic        backpressure,

  output logic [3:0]  port_enable,
  output logic [31:0] lag,

  output logic        program_write,
  output logic [8:0]  program_address,
  output logic [63:0] program_data,

  output logic        run_start,
  output logic [8:0]  start_address,
  output logic        run_stop,

  output logic [3:0]  port_soft_reset,
  output logic        link_soft_reset,

  output logic        status_valid,
  output logic [63:0] status_record,
  input  logic        status_taken
);

  localparam logic [3:0] WRITE_REGISTER = 4'd1;
  localparam logic [3:0] PROGRAM_LOW    = 4'd2;
  localparam logic [3:0] PROGRAM_HIGH   = 4'd3;
  localparam logic [3:0] START          = 4'd4;
  localparam logic [3:0] STOP           = 4'd5;
  localparam logic [3:0] SOFT_RESET     = 4'd6;
  localparam logic [3:0] STATUS         = 4'd7;

  localparam logic [11:0] PORT_ENABLE_ADDRESS = 12'h000;
  localparam logic [11:0] LAG_ADDRESS         = 12'h001;

  logic [3:0]  opcode;
  logic [11:0] address;
  logic [31:0] data;
  logic        run_active;
  logic        streams_idle;
  logic        start_accepted;
  logic        error_now;
  logic [3:0]  stream_idle_q;
  logic [31:0] program_low;
  logic        config_error;
  logic        status_load;
  logic        backpressure_seen;
  logic        register_write;
  logic        lag_write;
  logic        program_low_write;
  logic        program_high_seen;
  logic        lag_clk;
  logic        program_low_clk;
  logic        program_clk;
  logic        start_address_clk;
  logic        status_record_clk;

  assign opcode  = frame[47:44];
  assign address = frame[43:32];
  assign data    = frame[31:0];

  // run_start covers the cycle before the sequencer reports the run
  assign run_active     = running || run_start;
  assign streams_idle   = &(stream_idle_q | ~port_enable);
  assign start_accepted = frame_valid && opcode == START && !run_active && streams_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_idle_q <= '1;
    end else begin
      stream_idle_q <= stream_idle;
    end
  end

  // registers
  assign register_write = frame_valid && opcode == WRITE_REGISTER && !run_active;
  assign lag_write      = register_write && address == LAG_ADDRESS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 4'hf;
    end else if (register_write && address == PORT_ENABLE_ADDRESS) begin
      port_enable <= data[3:0];
    end
  end

  clock_gate u_gate_lag (
    .clk         (clk),
    .enable      (lag_write),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 32'd64;
    end else begin
      lag <= data;
    end
  end

  // flow program writes
  assign program_low_write = frame_valid && opcode == PROGRAM_LOW && !run_active;
  assign program_high_seen = frame_valid && opcode == PROGRAM_HIGH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_write <= 1'b0;
    end else begin
      program_write <= program_high_seen && !run_active;
    end
  end

  clock_gate u_gate_program_low (
    .clk         (clk),
    .enable      (program_low_write),
    .test_enable (scan_en),
    .gated_clk   (program_low_clk)
  );

  always_ff @(posedge program_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_low <= '0;
    end else begin
      program_low <= data;
    end
  end

  // address and data load on every PROGRAM_HIGH, while program_write alone is held off in a run
  clock_gate u_gate_program (
    .clk         (clk),
    .enable      (program_high_seen),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge program_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_address <= '0;
      program_data    <= '0;
    end else begin
      program_address <= address[8:0];
      program_data    <= {data, program_low};
    end
  end

  // run control and soft resets
  clock_gate u_gate_start_address (
    .clk         (clk),
    .enable      (start_accepted),
    .test_enable (scan_en),
    .gated_clk   (start_address_clk)
  );

  always_ff @(posedge start_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_address <= '0;
    end else begin
      start_address <= address[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start       <= 1'b0;
      run_stop        <= 1'b0;
      port_soft_reset <= '0;
      link_soft_reset <= 1'b0;
    end else begin
      run_start <= start_accepted;
      run_stop  <= frame_valid && opcode == STOP && running;
      // soft resets stay off in test mode, where every reset follows the pin
      port_soft_reset <= (frame_valid && opcode == SOFT_RESET && !test_mode) ? data[3:0] : 4'd0;
      link_soft_reset <= frame_valid && opcode == SOFT_RESET && !test_mode && data[4];
    end
  end

  // configuration error flag, held until the chip reset
  always_comb begin
    error_now = 1'b0;
    if (frame_valid) begin
      case (opcode)
        WRITE_REGISTER: error_now = run_active
                                    || (address != PORT_ENABLE_ADDRESS && address != LAG_ADDRESS);
        PROGRAM_LOW,
        PROGRAM_HIGH:   error_now = run_active;
        START:          error_now = !start_accepted;
        STOP,
        SOFT_RESET,
        STATUS:         error_now = 1'b0;
        default:        error_now = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
    end else if (error_now) begin
      config_error <= 1'b1;
    end
  end

  // status record
  // a request while one is still waiting for the arbiter is merged into it
  assign status_load = frame_valid && opcode == STATUS && (!status_valid || status_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end else if (status_taken) begin
      status_valid <= 1'b0;
    end
  end

  clock_gate u_gate_status_record (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_record_clk)
  );

  always_ff @(posedge status_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_record <= '0;
    end else begin
      status_record <= {2'd2, 4'd0, stream_idle_q, running, program_error, config_error,
                        backpressure_seen, 2'd0, dropped_counts, nocontext_counts};
    end
  end

  // link back-pressure since the last status load
  // Back-pressure in the cycle of a load is kept for the next record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backpressure_seen <= 1'b0;
    end else if (status_load) begin
      backpressure_seen <= backpressure;
    end else if (backpressure) begin
      backpressure_seen <= 1'b1;
    end
  end

endmodule
