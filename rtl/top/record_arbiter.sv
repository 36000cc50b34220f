module record_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  record_valid,
  input  logic [63:0] record_data_a,
  input  logic [63:0] record_data_b,
  input  logic [63:0] record_data_c,
  input  logic [63:0] record_data_d,
  output logic [3:0]  record_ready,

  input  logic        status_valid,
  input  logic [63:0] status_record,
  output logic        status_taken,

  input  logic        fifo_room,
  output logic        backpressure,
  output logic        fifo_reserve,
  output logic        fifo_write,
  output logic [63:0] fifo_data
);

  localparam int SOURCES = 5;

  logic [63:0]        incoming [4];
  logic [SOURCES-1:0] request;
  logic [63:0]        candidate [SOURCES];
  logic [SOURCES-1:0] grant;
  logic [2:0]         last;
  logic [2:0]         chosen;
  logic               found;
  logic [2:0]         index;

  assign incoming[0] = record_data_a;
  assign incoming[1] = record_data_b;
  assign incoming[2] = record_data_c;
  assign incoming[3] = record_data_d;

  // spine registers, one queue per partition
  for (genvar p = 0; p < 4; p++) begin : g_queue
    record_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (record_valid[p]),
      .in_data   (incoming[p]),
      .in_ready  (record_ready[p]),
      .out_valid (request[p]),
      .out_data  (candidate[p]),
      .out_take  (grant[p])
    );
  end

  assign request[4]   = status_valid;
  assign candidate[4] = status_record;
  assign status_taken = grant[4];

  // round robin from the source after the last one served
  always_comb begin
    found  = 1'b0;
    chosen = last;
    index  = last;
    for (int k = 0; k < SOURCES; k++) begin
      index = index == 3'(SOURCES - 1) ? 3'd0 : index + 3'd1;
      if (!found && request[index]) begin
        found  = 1'b1;
        chosen = index;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (found && fifo_room) begin
      grant[chosen] = 1'b1;
    end
  end

  assign fifo_reserve = |grant;

  // a record waits on a full record FIFO
  assign backpressure = |request && !fifo_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last       <= 3'd0;
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= |grant;
      if (|grant) begin
        last      <= chosen;
        fifo_data <= candidate[chosen];
      end
    end
  end

endmodule
