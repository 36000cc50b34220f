module record_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             push;
  logic             pop;
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_next;
  logic             tail_next;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  // two entries, so the ready can be registered and still take one record per cycle
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_take;
  assign head_load = !out_valid || pop;
  assign tail_load = push && (tail_valid || (out_valid && !pop));
  assign head_next = tail_valid || push || (out_valid && !pop);
  assign tail_next = (tail_valid && !pop) || tail_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      tail_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= head_next;
      tail_valid <= tail_next;
      in_ready   <= !tail_next;
    end
  end

  // head entry, the record bus register at the spine
  // An empty head follows in_data in every cycle, and its gate closes only while a record waits.
  clock_gate u_gate_out_data (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= tail_valid ? tail_data : in_data;
    end
  end

  // tail entry
  clock_gate u_gate_tail_data (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_data[WIDTH-2:0] <= '0;
    end else begin
      tail_data[WIDTH-2:0] <= in_data[WIDTH-2:0];
    end
  end

  // A partition drives the top bit of its records as a constant, for which its timing view has
  // no arc, so that bit keeps its hold multiplexer on the free clock and its input stays timed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_data[WIDTH-1] <= 1'b0;
    end else if (tail_load) begin
      tail_data[WIDTH-1] <= in_data[WIDTH-1];
    end
  end

endmodule
